module cfg_bus
  import polecat_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         access_valid,
  input  logic                         access_write,
  input  logic [15:0]                  access_addr,
  input  logic [31:0]                  access_wdata,
  output logic                         access_done,
  output logic [31:0]                  access_rdata,
  output logic                         top_req,
  input  logic                         top_ack,
  input  logic [31:0]                  top_rdata,
  output logic [NUM_TILES-1:0]         cfg_req,
  output logic                         cfg_write,
  output logic [11:0]                  cfg_addr,
  output logic [31:0]                  cfg_wdata,
  input  logic [NUM_TILES-1:0]         cfg_ack,
  input  logic [NUM_TILES-1:0][31:0]   cfg_rdata
);

  localparam logic [3:0] REGION_LAST_TILE = 4'(NUM_TILES);

  logic [3:0]                  region;
  logic                        top_wait;
  logic                        tile_wait;
  logic                        broadcast;
  logic [NUM_TILES-1:0]        expected;
  logic [NUM_TILES-1:0]        answered;
  logic [NUM_TILES-1:0]        ack_in;
  logic [NUM_TILES-1:0][31:0]  rdata_in;
  logic [31:0]                 tile_rdata;
  logic [NUM_TILES-1:0]        answered_next;

  assign region = access_addr[15:12];

  // tile answers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_in <= '0;
    end else begin
      ack_in <= cfg_ack;
    end
  end

  always_ff @(posedge clk) begin
    rdata_in <= cfg_rdata;
  end

  always_comb begin
    tile_rdata = '0;
    for (int tile = 0; tile < NUM_TILES; tile++) begin
      if (ack_in[tile] && expected[tile]) begin
        tile_rdata = tile_rdata | rdata_in[tile];
      end
    end
  end

  assign answered_next = answered | (ack_in & expected);

  // access sequencing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      top_req <= 1'b0;
      top_wait <= 1'b0;
      tile_wait <= 1'b0;
      cfg_req <= '0;
      access_done <= 1'b0;
    end else begin
      top_req <= 1'b0;
      cfg_req <= '0;
      access_done <= 1'b0;
      if (access_valid) begin
        if (region == REGION_TOP) begin
          top_req <= 1'b1;
          top_wait <= 1'b1;
        end else if (region <= REGION_LAST_TILE) begin
          cfg_req <= NUM_TILES'(1) << (region - 4'd1);
          tile_wait <= 1'b1;
        end else if (region == REGION_BROADCAST && access_write) begin
          cfg_req <= '1;
          tile_wait <= 1'b1;
        end else begin
          access_done <= 1'b1;
        end
      end
      if (top_wait && top_ack) begin
        top_wait <= 1'b0;
        access_done <= 1'b1;
      end
      if (tile_wait && answered_next == expected) begin
        tile_wait <= 1'b0;
        access_done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (access_valid) begin
      cfg_write <= access_write;
      cfg_addr <= access_addr[11:0];
      cfg_wdata <= access_wdata;
      broadcast <= region == REGION_BROADCAST;
      answered <= '0;
      if (region == REGION_BROADCAST) begin
        expected <= '1;
      end else begin
        expected <= NUM_TILES'(1) << (region - 4'd1);
      end
    end else if (tile_wait) begin
      answered <= answered_next;
    end
  end

  // read data
  always_ff @(posedge clk) begin
    if (access_valid) begin
      access_rdata <= '0;
    end else if (top_wait && top_ack) begin
      access_rdata <= top_rdata;
    end else if (tile_wait && !broadcast) begin
      access_rdata <= access_rdata | tile_rdata;
    end
  end

endmodule
