module record_queue
  import polecat_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    bank_open,
  input  logic                    crossing_dropped,
  input  logic [CROSSING_W-1:0]   dropped_crossing,

  input  logic                    event_start,
  input  logic [CROSSING_W-1:0]   event_crossing,
  input  logic                    event_no_last,
  input  logic                    event_extra_segment,
  input  logic [8:0]              event_slot_valid,
  input  logic [3*8-1:0]          event_middle_position,
  input  logic [3*3-1:0]          event_middle_quality,

  input  logic                    results_valid,
  input  logic                    rank_idle,
  input  logic                    rank_dropped,

  output logic                    record_start,
  output logic                    record_dropped,
  output logic [CROSSING_W-1:0]   record_crossing,
  output logic [2:0]              record_flags,
  output logic [8:0]              record_slot_valid,
  output logic [3*8-1:0]          record_middle_position,
  output logic [3*3-1:0]          record_middle_quality,
  output logic                    busy
);

  localparam int DEPTH = 2;

  // events between fitter start and results
  logic [CROSSING_W-1:0] context_crossing [DEPTH];
  logic                  context_no_last [DEPTH];
  logic                  context_extra [DEPTH];
  logic [8:0]            context_slot_valid [DEPTH];
  logic [3*8-1:0]        context_middle_position [DEPTH];
  logic [3*3-1:0]        context_middle_quality [DEPTH];
  logic                  write_index;
  logic                  read_index;
  logic [1:0]            context_count;

  // banks opened whose results have not yet arrived
  logic [2:0] pending;

  // dropped crossing waiting for its turn
  logic                  dropped_valid;
  logic [CROSSING_W-1:0] dropped_number;
  logic [2:0]            dropped_ahead;
  logic                  dropped_push;
  logic                  dropped_go;

  // a dropped crossing gets a record only while no other dropped record is waiting or being sent,
  // because only one such record fits between two fitted events without delaying the second
  assign dropped_push = crossing_dropped & !dropped_valid & !rank_dropped;
  assign dropped_go = dropped_valid & (dropped_ahead == 3'd0) & rank_idle & !results_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= 1'b0;
      read_index <= 1'b0;
      context_count <= 2'd0;
      pending <= 3'd0;
      dropped_valid <= 1'b0;
      dropped_ahead <= 3'd0;
    end else begin
      if (event_start) begin
        write_index <= !write_index;
      end

      if (results_valid) begin
        read_index <= !read_index;
      end

      context_count <= context_count + 2'(event_start) - 2'(results_valid);
      pending <= pending + 3'(bank_open) - 3'(results_valid);

      if (dropped_push) begin
        dropped_valid <= 1'b1;
        dropped_ahead <= pending - 3'(results_valid);
      end else begin
        if (dropped_go) begin
          dropped_valid <= 1'b0;
        end
        if (results_valid && dropped_ahead != 3'd0) begin
          dropped_ahead <= dropped_ahead - 3'd1;
        end
      end
    end
  end

  logic dropped_clk;

  clock_gate u_dropped_gate (
    .clk         (clk),
    .enable      (dropped_push),
    .test_enable (scan_en),
    .gated_clk   (dropped_clk)
  );

  always_ff @(posedge dropped_clk) begin
    dropped_number <= dropped_crossing;
  end

  for (genvar e = 0; e < DEPTH; e++) begin : g_context
    logic                  entry_clk;
    logic [CROSSING_W-1:0] crossing_q;
    logic                  no_last_q;
    logic                  extra_q;
    logic [8:0]            slot_valid_q;
    logic [3*8-1:0]        middle_position_q;
    logic [3*3-1:0]        middle_quality_q;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (event_start & (write_index == 1'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      crossing_q <= event_crossing;
      no_last_q <= event_no_last;
      extra_q <= event_extra_segment;
      slot_valid_q <= event_slot_valid;
      middle_position_q <= event_middle_position;
      middle_quality_q <= event_middle_quality;
    end

    assign context_crossing[e] = crossing_q;
    assign context_no_last[e] = no_last_q;
    assign context_extra[e] = extra_q;
    assign context_slot_valid[e] = slot_valid_q;
    assign context_middle_position[e] = middle_position_q;
    assign context_middle_quality[e] = middle_quality_q;
  end

  // next record
  assign record_start = results_valid | dropped_go;
  assign record_dropped = !results_valid;

  always_comb begin
    if (results_valid) begin
      record_crossing = context_crossing[read_index];
      record_flags = {context_extra[read_index], context_no_last[read_index], 1'b0};
      record_slot_valid = context_slot_valid[read_index];
      record_middle_position = context_middle_position[read_index];
      record_middle_quality = context_middle_quality[read_index];
    end else begin
      record_crossing = dropped_number;
      record_flags = 3'b001;
      record_slot_valid = 9'd0;
      record_middle_position = '0;
      record_middle_quality = '0;
    end
  end

  assign busy = (context_count != 2'd0) | dropped_valid;

endmodule
