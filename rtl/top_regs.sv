module top_regs
  import polecat_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        req,
  input  logic        write,
  input  logic [11:0] offset,
  input  logic [15:0] wdata,
  output logic        ack,
  output logic [31:0] rdata,
  input  logic        in_flight,
  input  logic        crossing_sent,
  input  logic [3:0]  late_records,
  input  logic [3:0]  absent_records,
  input  logic [5:0]  duplicates,
  input  logic [3:0]  flagged_records,
  output logic        run,
  output logic [1:0]  chip_number,
  output logic [7:0]  position_window,
  output logic [7:0]  momentum_window
);

  logic        write_access;
  logic        constant_access;
  logic        constant_open;
  logic        refused;
  logic        chip_load;
  logic        window_load;
  logic        chip_clk;
  logic        window_clk;
  logic        refusal;
  logic [31:0] status;
  logic [31:0] read_value;

  logic [15:0] crossings_count;
  logic [15:0] late_count;
  logic [15:0] absent_count;
  logic [15:0] duplicates_count;
  logic [15:0] flagged_count;

  assign write_access = req & write;
  assign constant_access = write_access & (offset == TOP_CHIP_NUMBER || offset == TOP_DUPLICATE_WINDOW);
  assign constant_open = !run && !in_flight;
  assign refused = constant_access & ~constant_open;

  // run bit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run <= 1'b0;
    end else if (write_access && offset == TOP_CONTROL) begin
      run <= wdata[0];
    end
  end

  // constants, on gated clocks
  assign chip_load = !rst_n || (write_access && constant_open && offset == TOP_CHIP_NUMBER);
  assign window_load = !rst_n || (write_access && constant_open && offset == TOP_DUPLICATE_WINDOW);

  clock_gate u_chip_gate (
    .clk(clk),
    .enable(chip_load),
    .test_enable(scan_en),
    .gated_clk(chip_clk)
  );

  clock_gate u_window_gate (
    .clk(clk),
    .enable(window_load),
    .test_enable(scan_en),
    .gated_clk(window_clk)
  );

  always_ff @(posedge chip_clk) begin
    if (!rst_n) begin
      chip_number <= '0;
    end else begin
      chip_number <= wdata[1:0];
    end
  end

  always_ff @(posedge window_clk) begin
    if (!rst_n) begin
      position_window <= DEFAULT_POSITION_WINDOW;
      momentum_window <= DEFAULT_MOMENTUM_WINDOW;
    end else begin
      position_window <= wdata[7:0];
      momentum_window <= wdata[15:8];
    end
  end

  // refusal flag, a set on the cycle of a clear wins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refusal <= 1'b0;
    end else if (refused) begin
      refusal <= 1'b1;
    end else if (write_access && offset == TOP_STATUS && wdata[0]) begin
      refusal <= 1'b0;
    end
  end

  assign status = {29'd0, in_flight, run, refusal};

  // counters
  event_counter #(.STEP_W(1)) u_crossings (
    .clk(clk),
    .rst_n(rst_n),
    .step(crossing_sent),
    .count(crossings_count)
  );

  event_counter #(.STEP_W(4)) u_late (
    .clk(clk),
    .rst_n(rst_n),
    .step(late_records),
    .count(late_count)
  );

  event_counter #(.STEP_W(4)) u_absent (
    .clk(clk),
    .rst_n(rst_n),
    .step(absent_records),
    .count(absent_count)
  );

  event_counter #(.STEP_W(6)) u_duplicates (
    .clk(clk),
    .rst_n(rst_n),
    .step(duplicates),
    .count(duplicates_count)
  );

  event_counter #(.STEP_W(4)) u_flagged (
    .clk(clk),
    .rst_n(rst_n),
    .step(flagged_records),
    .count(flagged_count)
  );

  // read
  always_comb begin
    case (offset)
      TOP_CONTROL:          read_value = {31'd0, run};
      TOP_CHIP_NUMBER:      read_value = {30'd0, chip_number};
      TOP_DUPLICATE_WINDOW: read_value = {16'd0, momentum_window, position_window};
      TOP_STATUS:           read_value = status;
      TOP_CROSSINGS:        read_value = {16'd0, crossings_count};
      TOP_LATE_RECORDS:     read_value = {16'd0, late_count};
      TOP_ABSENT_RECORDS:   read_value = {16'd0, absent_count};
      TOP_DUPLICATES:       read_value = {16'd0, duplicates_count};
      TOP_FLAGGED_RECORDS:  read_value = {16'd0, flagged_count};
      TOP_IDENTITY:         read_value = IDENTITY_VALUE;
      default:              read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack <= 1'b0;
    end else begin
      ack <= req;
    end
  end

  // a write returns zero read data
  always_ff @(posedge clk) begin
    if (req) begin
      rdata <= write ? 32'd0 : read_value;
    end
  end

endmodule
