module tile_regs
  import polecat_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic                       cfg_req,
  input  logic                       cfg_write,
  input  logic [11:0]                cfg_addr,
  input  logic [CHI2_W-1:0]          cfg_wdata,
  input  logic                       cfg_run,
  output logic                       cfg_ack,
  output logic [31:0]                cfg_rdata,

  input  logic                       busy,
  input  logic                       record_event,
  input  logic                       dropped_event,
  input  logic                       no_last_event,
  input  logic                       extra_segment_event,
  input  logic                       saturation_event,

  output logic [CHI2_W-1:0]          cut,
  output logic [15:0]                fraction,
  output logic [15:0]                slope_scale,
  output logic [15:0]                momentum_scale,
  output logic [3*16-1:0]            curvature,
  output logic [3*16*WEIGHT_W-1:0]   weight_table
);

  localparam int TABLE_ENTRIES = 48;
  localparam int COUNTERS = 4;

  // decode
  logic       write_request;
  logic       table_address;
  logic [5:0] table_index;
  logic       constant_address;
  logic       apply;
  logic       refuse;
  logic       clear_error;
  logic       clear_saturated;

  assign write_request = cfg_req & cfg_write;
  assign table_address = (cfg_addr[11:6] == TILE_TABLE_BASE[11:6]) & (cfg_addr[5:0] < 6'(TABLE_ENTRIES));
  assign table_index = cfg_addr[5:0];
  assign constant_address = table_address | (cfg_addr <= TILE_CURVATURE_2);
  assign apply = write_request & constant_address & !cfg_run & !busy;
  assign refuse = write_request & constant_address & (cfg_run | busy);
  assign clear_error = write_request & (cfg_addr == TILE_STATUS) & cfg_wdata[0];
  assign clear_saturated = write_request & (cfg_addr == TILE_STATUS) & cfg_wdata[2];

  // constants
  logic [15:0] curvature_value [3];

  constant_register #(
    .WIDTH         (CHI2_W),
    .DEFAULT_VALUE (DEFAULT_CUT)
  ) u_cut (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .write   (apply & (cfg_addr == TILE_CUT)),
    .data    (cfg_wdata[CHI2_W-1:0]),
    .value   (cut)
  );

  constant_register #(
    .WIDTH         (16),
    .DEFAULT_VALUE (DEFAULT_FRACTION)
  ) u_fraction (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .write   (apply & (cfg_addr == TILE_FRACTION)),
    .data    (cfg_wdata[15:0]),
    .value   (fraction)
  );

  constant_register #(
    .WIDTH         (16),
    .DEFAULT_VALUE (DEFAULT_SLOPE_SCALE)
  ) u_slope_scale (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .write   (apply & (cfg_addr == TILE_SLOPE_SCALE)),
    .data    (cfg_wdata[15:0]),
    .value   (slope_scale)
  );

  constant_register #(
    .WIDTH         (16),
    .DEFAULT_VALUE (DEFAULT_MOMENTUM_SCALE)
  ) u_momentum_scale (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .write   (apply & (cfg_addr == TILE_MOMENTUM_SCALE)),
    .data    (cfg_wdata[15:0]),
    .value   (momentum_scale)
  );

  for (genvar j = 0; j < 3; j++) begin : g_curvature
    constant_register #(
      .WIDTH         (16),
      .DEFAULT_VALUE (16'd0)
    ) u_curvature (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .write   (apply & (cfg_addr == TILE_CURVATURE_0 + 12'(j))),
      .data    (cfg_wdata[15:0]),
      .value   (curvature_value[j])
    );

    assign curvature[16*j +: 16] = curvature_value[j];
  end

  // inverse-variance table
  logic [WEIGHT_W-1:0] weight [TABLE_ENTRIES];

  for (genvar k = 0; k < TABLE_ENTRIES; k++) begin : g_table
    constant_register #(
      .WIDTH         (WEIGHT_W),
      .DEFAULT_VALUE (DEFAULT_WEIGHT)
    ) u_weight (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .write   (apply & table_address & (table_index == 6'(k))),
      .data    (cfg_wdata[WEIGHT_W-1:0]),
      .value   (weight[k])
    );

    assign weight_table[WEIGHT_W*k +: WEIGHT_W] = weight[k];
  end

  // status
  logic error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error <= 1'b0;
    end else begin
      error <= refuse | (error & !clear_error);
    end
  end

  // a set on the cycle of a clear wins, so no saturation is lost
  logic saturated;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      saturated <= 1'b0;
    end else begin
      saturated <= saturation_event | (saturated & !clear_saturated);
    end
  end

  // counters
  logic [COUNTERS-1:0] counter_event;
  logic [15:0]         counter [COUNTERS];

  assign counter_event = {extra_segment_event, no_last_event, dropped_event, record_event};

  logic counter_clk;

  clock_gate u_counter_gate (
    .clk         (clk),
    .enable      (!rst_n | (|counter_event)),
    .test_enable (scan_en),
    .gated_clk   (counter_clk)
  );

  always_ff @(posedge counter_clk) begin
    for (int n = 0; n < COUNTERS; n++) begin
      if (!rst_n) begin
        counter[n] <= 16'd0;
      end else if (counter_event[n] && counter[n] != 16'hFFFF) begin
        counter[n] <= counter[n] + 16'd1;
      end
    end
  end

  // read data, taken before this cycle's updates
  logic [WEIGHT_W-1:0] table_value;
  logic [31:0]         read_value;

  always_comb begin
    table_value = '0;
    for (int k = 0; k < TABLE_ENTRIES; k++) begin
      if (table_index == 6'(k)) begin
        table_value = weight[k];
      end
    end
  end

  always_comb begin
    read_value = 32'd0;
    case (cfg_addr)
      TILE_CUT: read_value = 32'(cut);
      TILE_FRACTION: read_value = 32'(fraction);
      TILE_SLOPE_SCALE: read_value = 32'(slope_scale);
      TILE_MOMENTUM_SCALE: read_value = 32'(momentum_scale);
      TILE_CURVATURE_0: read_value = 32'(curvature_value[0]);
      TILE_CURVATURE_1: read_value = 32'(curvature_value[1]);
      TILE_CURVATURE_2: read_value = 32'(curvature_value[2]);
      TILE_STATUS: read_value = {29'd0, saturated, busy, error};
      TILE_EVENTS: read_value = 32'(counter[0]);
      TILE_DROPPED_CROSSINGS: read_value = 32'(counter[1]);
      TILE_NO_LAST: read_value = 32'(counter[2]);
      TILE_EXTRA_SEGMENTS: read_value = 32'(counter[3]);
      default: begin
        if (table_address) begin
          read_value = 32'(table_value);
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
    end else begin
      cfg_ack <= cfg_req;
    end
  end

  logic rdata_clk;

  clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (cfg_req),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    cfg_rdata <= cfg_write ? 32'd0 : read_value;
  end

endmodule
