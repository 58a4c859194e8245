module seg_store
  import polecat_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic                      seg_valid,
  input  logic [SEG_LAST_BIT:0]     seg_data,
  input  logic [CROSSING_W-1:0]     seg_crossing,

  input  logic                      fitter_ready,
  input  logic                      bank_release,
  output logic                      fitter_start,
  output logic [9*POSITION_W-1:0]   bank_position,
  output logic [9*ANGLE_W-1:0]      bank_angle,
  output logic [8:0]                bank_slot_valid,
  output logic [CROSSING_W-1:0]     bank_crossing,
  output logic                      bank_no_last,
  output logic                      bank_extra_segment,
  output logic [3*3-1:0]            bank_middle_quality,

  output logic                      bank_open,
  output logic                      crossing_dropped,
  output logic [CROSSING_W-1:0]     dropped_crossing,

  output logic                      dropped_event,
  output logic                      no_last_event,
  output logic                      extra_segment_event,
  output logic                      busy
);

  localparam logic [1:0] BANK_FREE = 2'd0;
  localparam logic [1:0] BANK_FILLING = 2'd1;
  localparam logic [1:0] BANK_CLOSED = 2'd2;
  localparam logic [1:0] BANK_PROCESSING = 2'd3;
  localparam int QUALITY_MSB = SEG_QUALITY_LSB + QUALITY_W - 1;

  // crossing tracking
  logic [1:0]            bank_state [2];
  logic                  next_bank;
  logic                  process_bank;
  logic                  active;
  logic                  discarding;
  logic                  match_any;
  logic [CROSSING_W-1:0] active_crossing;
  logic [1:0]            station_count [3];

  // bank contents
  logic [CROSSING_W-1:0] header_crossing [2];
  logic                  header_no_last [2];
  logic                  header_extra [2];
  logic [8:0]            header_slot_valid [2];
  logic [POSITION_W-1:0] slot_position [2][9];
  logic [ANGLE_W-1:0]    slot_angle [2][9];
  logic [2:0]            slot_quality [2][3];

  // word decode
  logic [1:0] station;
  logic       last;
  logic       segment_word;
  logic       filling;
  logic       same_crossing;
  logic       continue_word;
  logic       start_word;
  logic       next_free;
  logic       open_word;
  logic       drop_word;
  logic       close_no_last;
  logic       close_bank;
  logic [1:0] current_count;
  logic [1:0] slot;
  logic       store_segment;
  logic       extra_segment;
  logic       write_bank;
  logic [3:0] slot_index;

  assign station = seg_data[SEG_STATION_LSB +: 2];
  assign last = seg_data[SEG_LAST_BIT];
  assign segment_word = station != STATION_NONE;

  always_comb begin
    current_count = 2'd0;
    for (int s = 0; s < 3; s++) begin
      if (station == 2'(s)) begin
        current_count = station_count[s];
      end
    end
  end

  // start and close rules
  assign filling = active & !discarding;
  assign same_crossing = match_any | (seg_crossing == active_crossing);
  assign continue_word = seg_valid & active & same_crossing;
  assign start_word = seg_valid & !(active & same_crossing);

  // a bank is free again on the cycle of its release, since the fitter reads it no more after that cycle
  assign next_free = (bank_state[next_bank] == BANK_FREE) | ((bank_state[next_bank] == BANK_PROCESSING) & bank_release);
  assign open_word = start_word & next_free;
  assign drop_word = start_word & !next_free;
  assign close_no_last = filling & !continue_word;
  assign close_bank = close_no_last | (filling & continue_word & last);

  // slot of the word
  assign slot = open_word ? 2'd0 : current_count;
  assign store_segment = segment_word & (open_word | (filling & continue_word)) & (slot != 2'd3);
  assign extra_segment = segment_word & filling & continue_word & (current_count == 2'd3);
  assign write_bank = open_word ? next_bank : !next_bank;
  assign slot_index = 4'(station) * 4'd3 + 4'(slot);

  assign fitter_start = (bank_state[process_bank] == BANK_CLOSED) & fitter_ready;

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_state[0] <= BANK_FREE;
      bank_state[1] <= BANK_FREE;
      next_bank <= 1'b0;
      process_bank <= 1'b0;
      // the cycle before reset ends counts as a word, so a crossing in flight is discarded whole
      active <= 1'b1;
      discarding <= 1'b1;
      match_any <= 1'b1;
      for (int s = 0; s < 3; s++) begin
        station_count[s] <= 2'd0;
      end
    end else begin
      match_any <= 1'b0;
      active <= seg_valid & !last;

      if (start_word) begin
        discarding <= drop_word;
      end

      if (open_word) begin
        next_bank <= !next_bank;
      end

      if (bank_release) begin
        process_bank <= !process_bank;
      end

      for (int s = 0; s < 3; s++) begin
        if (open_word) begin
          station_count[s] <= (store_segment && station == 2'(s)) ? 2'd1 : 2'd0;
        end else if (store_segment && station == 2'(s)) begin
          station_count[s] <= station_count[s] + 2'd1;
        end
      end

      for (int b = 0; b < 2; b++) begin
        if (open_word && next_bank == 1'(b)) begin
          bank_state[b] <= last ? BANK_CLOSED : BANK_FILLING;
        end else if (close_bank && next_bank != 1'(b)) begin
          bank_state[b] <= BANK_CLOSED;
        end else if (fitter_start && process_bank == 1'(b)) begin
          bank_state[b] <= BANK_PROCESSING;
        end else if (bank_release && process_bank == 1'(b)) begin
          bank_state[b] <= BANK_FREE;
        end
      end
    end
  end

  logic crossing_clk;

  clock_gate u_crossing_gate (
    .clk         (clk),
    .enable      (seg_valid),
    .test_enable (scan_en),
    .gated_clk   (crossing_clk)
  );

  always_ff @(posedge crossing_clk) begin
    active_crossing <= seg_crossing;
  end

  // counter events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropped_event <= 1'b0;
      no_last_event <= 1'b0;
      extra_segment_event <= 1'b0;
    end else begin
      dropped_event <= drop_word;
      no_last_event <= close_no_last;
      extra_segment_event <= extra_segment;
    end
  end

  // banks
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic                  open_here;
    logic                  store_here;
    logic                  extra_here;
    logic                  close_here;
    logic                  header_enable;
    logic                  header_clk;
    logic [8:0]            slot_bit;
    logic [CROSSING_W-1:0] crossing_q;
    logic                  no_last_q;
    logic                  extra_q;
    logic [8:0]            slot_valid_q;

    assign open_here = open_word & (next_bank == 1'(b));
    assign store_here = store_segment & (write_bank == 1'(b));
    assign extra_here = extra_segment & (next_bank != 1'(b));
    assign close_here = close_no_last & (next_bank != 1'(b));
    assign header_enable = !rst_n | open_here | store_here | extra_here | close_here;
    assign slot_bit = store_here ? 9'(1) << slot_index : 9'd0;

    clock_gate u_header_gate (
      .clk         (clk),
      .enable      (header_enable),
      .test_enable (scan_en),
      .gated_clk   (header_clk)
    );

    always_ff @(posedge header_clk) begin
      if (!rst_n) begin
        crossing_q <= '0;
        no_last_q <= 1'b0;
        extra_q <= 1'b0;
        slot_valid_q <= '0;
      end else if (open_here) begin
        crossing_q <= seg_crossing;
        no_last_q <= 1'b0;
        extra_q <= 1'b0;
        slot_valid_q <= slot_bit;
      end else begin
        no_last_q <= no_last_q | close_here;
        extra_q <= extra_q | extra_here;
        slot_valid_q <= slot_valid_q | slot_bit;
      end
    end

    assign header_crossing[b] = crossing_q;
    assign header_no_last[b] = no_last_q;
    assign header_extra[b] = extra_q;
    assign header_slot_valid[b] = slot_valid_q;

    // one gate a slot, so a slot's flip-flops take the port word directly
    for (genvar k = 0; k < 9; k++) begin : g_slot
      logic                  slot_clk;
      logic [POSITION_W-1:0] position_q;
      logic [ANGLE_W-1:0]    angle_q;

      clock_gate u_slot_gate (
        .clk         (clk),
        .enable      (store_here & (slot_index == 4'(k))),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        position_q <= seg_data[SEG_POSITION_LSB +: POSITION_W];
        angle_q <= seg_data[SEG_ANGLE_LSB +: ANGLE_W];
      end

      assign slot_position[b][k] = position_q;
      assign slot_angle[b][k] = angle_q;

      // ranking needs quality bits 7:5 of the middle station only
      if (k >= 3 && k < 6) begin : g_quality
        logic [2:0] quality_q;

        always_ff @(posedge slot_clk) begin
          quality_q <= seg_data[QUALITY_MSB -: 3];
        end

        assign slot_quality[b][k-3] = quality_q;
      end
    end
  end

  // bank being processed
  always_comb begin
    for (int k = 0; k < 9; k++) begin
      bank_position[k*POSITION_W +: POSITION_W] = slot_position[process_bank][k];
      bank_angle[k*ANGLE_W +: ANGLE_W] = slot_angle[process_bank][k];
    end
    for (int m = 0; m < 3; m++) begin
      bank_middle_quality[m*3 +: 3] = slot_quality[process_bank][m];
    end
  end

  assign bank_slot_valid = header_slot_valid[process_bank];
  assign bank_crossing = header_crossing[process_bank];
  assign bank_no_last = header_no_last[process_bank];
  assign bank_extra_segment = header_extra[process_bank];

  assign bank_open = open_word;
  assign crossing_dropped = drop_word;
  assign dropped_crossing = seg_crossing;
  assign busy = (bank_state[0] != BANK_FREE) | (bank_state[1] != BANK_FREE);

endmodule
