module cand_merge
  import polecat_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,
  input  logic                                 open_valid,
  input  logic [CROSSING_W-1:0]                open_crossing,
  input  logic [1:0]                           chip_number,
  input  logic [7:0]                           position_window,
  input  logic [7:0]                           momentum_window,
  input  logic [NUM_TILES-1:0]                 tile_cand_valid,
  input  logic [NUM_TILES-1:0]                 tile_cand_last,
  input  logic [NUM_TILES-1:0][31:0]           tile_cand_data,
  input  logic [NUM_TILES-1:0][CROSSING_W-1:0] tile_cand_crossing,
  output logic                                 cand_valid,
  output logic                                 cand_last,
  output logic [63:0]                          cand_data,
  output logic [CROSSING_W-1:0]                cand_crossing,
  output logic                                 crossing_sent,
  output logic [3:0]                           late_records,
  output logic [3:0]                           absent_records,
  output logic [5:0]                           duplicates,
  output logic [3:0]                           flagged_records,
  output logic                                 busy
);

  function automatic int width_of(input int value);
    int width;
    width = 1;
    while ((1 << width) <= value) begin
      width++;
    end
    return width;
  endfunction

  localparam int PLACES = 4;

  // valid bit and bits 25:0 of a tile word
  localparam int STORED_W = 27;
  localparam int PAYLOAD_W = 26;

  // enough entries for crossings at the tiles' shortest event interval
  localparam int EVENT_INTERVAL = TERMS_PER_ENGINE + 4;
  localparam int NEEDED_ENTRIES = (MERGE_DEADLINE + EVENT_INTERVAL) / EVENT_INTERVAL;
  localparam int ENTRIES = (NEEDED_ENTRIES < 3) ? 3 : NEEDED_ENTRIES;

  // the open pulse reaches the merge two cycles after the first word
  // entered the ingress port register
  localparam int OPEN_CYCLES = MERGE_DEADLINE - 2;
  localparam int TIMER_W = width_of(OPEN_CYCLES);

  // entries open at least nine cycles apart, because the close buffer holds
  // one crossing from its close until its last word leaves
  localparam int OPEN_SPACING = 9;

  function automatic logic [3:0] count_ones(input logic [NUM_TILES-1:0] bits);
    logic [3:0] total;
    total = '0;
    for (int i = 0; i < NUM_TILES; i++) begin
      total = total + 4'(bits[i]);
    end
    return total;
  endfunction

  // tile words
  logic [NUM_TILES-1:0]                 word_valid;
  logic [NUM_TILES-1:0]                 word_last;
  logic [NUM_TILES-1:0][31:0]           word_data;
  logic [NUM_TILES-1:0][CROSSING_W-1:0] word_crossing;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= '0;
      word_last <= '0;
    end else begin
      word_valid <= tile_cand_valid;
      word_last <= tile_cand_valid & tile_cand_last;
    end
  end

  always_ff @(posedge clk) begin
    word_data <= tile_cand_data;
    word_crossing <= tile_cand_crossing;
  end

  // entries
  logic [ENTRIES-1:0]                 entry_busy;
  logic [ENTRIES-1:0]                 entry_open;
  logic [ENTRIES-1:0]                 entry_closing;
  logic [ENTRIES-1:0][CROSSING_W-1:0] entry_crossing;
  logic [ENTRIES-1:0][TIMER_W-1:0]    entry_timer;
  logic [ENTRIES-1:0][NUM_TILES-1:0]  entry_present;
  logic [ENTRIES-1:0]                 free_entry;
  logic [3:0]                         holdoff;
  logic                               allocate;

  logic [ENTRIES-1:0][NUM_TILES-1:0]  entry_filled;

  logic                               closing;
  logic [NUM_TILES-1:0]               close_present;
  logic [NUM_TILES-1:0]               close_filled;

  // record assembly
  logic [NUM_TILES-1:0][1:0]          word_place;
  logic [NUM_TILES-1:0]               record_good;
  logic [NUM_TILES-1:0]               flag_seen;
  logic [NUM_TILES-1:0]               slot_held;
  logic [NUM_TILES-1:0][ENTRIES-1:0]  word_entry;
  logic [NUM_TILES-1:0]               word_taken;
  logic [NUM_TILES-1:0]               good_so_far;
  logic [NUM_TILES-1:0]               record_done;
  logic [NUM_TILES-1:0]               record_kept;
  logic [NUM_TILES-1:0]               record_late;
  logic [NUM_TILES-1:0]               record_flagged;
  logic [NUM_TILES-1:0]               record_filled;
  logic [ENTRIES-1:0][NUM_TILES-1:0]  record_here;
  logic [ENTRIES-1:0][NUM_TILES-1:0]  record_stored;

  // record slots, one gated clock a word
  logic [NUM_TILES-1:0][PLACES-1:0][STORED_W-1:0] slot_word;

  // a word is taken while its crossing is open and its tile's slots are not
  // holding an earlier record that waits for its close
  always_comb begin
    for (int tile = 0; tile < NUM_TILES; tile++) begin
      word_entry[tile] = '0;
      for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
        if (word_valid[tile] && entry_open[entry] && entry_crossing[entry] == word_crossing[tile]) begin
          word_entry[tile] = '0;
          word_entry[tile][entry] = 1'b1;
        end
      end
      word_taken[tile] = (|word_entry[tile]) & ~slot_held[tile];
      good_so_far[tile] = word_taken[tile] & (word_place[tile] == 2'd0 || record_good[tile]);
      record_done[tile] = word_valid[tile] & word_last[tile];
      record_kept[tile] = record_done[tile] & good_so_far[tile] & (word_place[tile] == 2'd3);
      record_late[tile] = record_done[tile] & ~record_kept[tile];
      record_flagged[tile] = record_done[tile] & (flag_seen[tile] | (|word_data[tile][30:26]));
      record_filled[tile] = record_kept[tile] & (word_data[tile][CAND_VALID_BIT]
        | slot_word[tile][0][PAYLOAD_W] | slot_word[tile][1][PAYLOAD_W] | slot_word[tile][2][PAYLOAD_W]);
      for (int entry = 0; entry < ENTRIES; entry++) begin
        record_here[entry][tile] = record_kept[tile] & word_entry[tile][entry];
        record_stored[entry][tile] = record_filled[tile] & word_entry[tile][entry];
      end
    end
  end

  // a kept record with a candidate holds its tile's slots until its entry
  // closes. a record without candidates holds none, because the close reads
  // no word of it, so the tile's next record is taken meanwhile.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_held <= '0;
    end else begin
      slot_held <= (slot_held & ~(closing ? close_filled : '0)) | record_filled;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_place <= '0;
      record_good <= '0;
      flag_seen <= '0;
    end else begin
      for (int tile = 0; tile < NUM_TILES; tile++) begin
        if (word_valid[tile]) begin
          if (word_last[tile]) begin
            word_place[tile] <= '0;
            flag_seen[tile] <= 1'b0;
          end else begin
            if (word_place[tile] != 2'd3) begin
              word_place[tile] <= word_place[tile] + 2'd1;
            end
            flag_seen[tile] <= flag_seen[tile] | (|word_data[tile][30:26]);
          end
          record_good[tile] <= good_so_far[tile];
        end
      end
    end
  end

  for (genvar tile = 0; tile < NUM_TILES; tile++) begin : g_tile
    for (genvar place = 0; place < PLACES; place++) begin : g_place
      logic                slot_clk;
      logic [STORED_W-1:0] slot;

      clock_gate u_slot_gate (
        .clk(clk),
        .enable(word_taken[tile] && word_place[tile] == 2'(place)),
        .test_enable(scan_en),
        .gated_clk(slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        slot <= {word_data[tile][CAND_VALID_BIT], word_data[tile][PAYLOAD_W-1:0]};
      end

      assign slot_word[tile][place] = slot;
    end
  end

  always_comb begin
    free_entry = '0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (!entry_busy[entry]) begin
        free_entry = '0;
        free_entry[entry] = 1'b1;
      end
    end
  end

  // a crossing admitted too soon after the previous one, or with every
  // entry taken, opens no entry and its records count as late
  assign allocate = open_valid && holdoff == 4'd0 && (|free_entry);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      holdoff <= '0;
    end else if (allocate) begin
      holdoff <= 4'(OPEN_SPACING - 1);
    end else if (holdoff != 4'd0) begin
      holdoff <= holdoff - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_busy <= '0;
      entry_open <= '0;
      entry_closing <= '0;
    end else begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        entry_closing[entry] <= 1'b0;
        if (allocate && free_entry[entry]) begin
          entry_busy[entry] <= 1'b1;
          entry_open[entry] <= 1'b1;
        end else if (entry_open[entry] && entry_timer[entry] == '0) begin
          entry_open[entry] <= 1'b0;
          entry_closing[entry] <= 1'b1;
        end else if (entry_closing[entry]) begin
          entry_busy[entry] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (allocate && free_entry[entry]) begin
        entry_crossing[entry] <= open_crossing;
        entry_timer[entry] <= TIMER_W'(OPEN_CYCLES);
        entry_present[entry] <= '0;
        entry_filled[entry] <= '0;
      end else if (entry_open[entry]) begin
        entry_timer[entry] <= entry_timer[entry] - TIMER_W'(1);
        entry_present[entry] <= entry_present[entry] | record_here[entry];
        entry_filled[entry] <= entry_filled[entry] | record_stored[entry];
      end
    end
  end

  // close, one cycle after the deadline
  logic [CROSSING_W-1:0]                        close_crossing;
  logic [NUM_TILES-1:0][PLACES-1:0]             close_valid;
  logic [NUM_TILES-1:0][PLACES-1:0][CODE_W-1:0] close_code;
  logic [NUM_TILES-1:0][PLACES-1:0][7:0]        close_momentum;
  logic [NUM_TILES-1:0][PLACES-1:0][7:0]        close_position;

  assign closing = |entry_closing;

  always_comb begin
    close_crossing = '0;
    close_present = '0;
    close_filled = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (entry_closing[entry]) begin
        close_crossing = close_crossing | entry_crossing[entry];
        close_present = close_present | entry_present[entry];
        close_filled = close_filled | entry_filled[entry];
      end
    end
  end

  always_comb begin
    for (int tile = 0; tile < NUM_TILES; tile++) begin
      for (int place = 0; place < PLACES; place++) begin
        close_valid[tile][place] = close_filled[tile] & slot_word[tile][place][PAYLOAD_W];
        close_code[tile][place] = slot_word[tile][place][CAND_CODE_LSB +: CODE_W];
        close_momentum[tile][place] = slot_word[tile][place][CAND_MOMENTUM_LSB +: 8];
        close_position[tile][place] = slot_word[tile][place][CAND_POSITION_LSB +: 8];
      end
    end
  end

  logic                                            sift_valid;
  logic [CROSSING_W-1:0]                           sift_crossing;
  logic [NUM_TILES-1:0][PLACES-1:0]                sift_present;
  logic [NUM_TILES-1:0][PLACES-1:0]                sift_drop;
  logic                                            buffer_clk;
  logic [NUM_TILES-1:0][PLACES-1:0][PAYLOAD_W-1:0] buffer;

  // duplicate pairs
  duplicate_filter u_duplicate_filter (
    .clk(clk),
    .load(closing),
    .valid(close_valid),
    .code(close_code),
    .momentum(close_momentum),
    .position(close_position),
    .position_window(position_window),
    .momentum_window(momentum_window),
    .drop(sift_drop)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sift_valid <= 1'b0;
      absent_records <= '0;
    end else begin
      sift_valid <= closing;
      absent_records <= closing ? count_ones(~close_present) : 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (closing) begin
      sift_crossing <= close_crossing;
      sift_present <= close_valid;
    end
  end

  // copy the payloads at the close, so the slots are free for the next records
  clock_gate u_buffer_gate (
    .clk(clk),
    .enable(closing),
    .test_enable(scan_en),
    .gated_clk(buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    for (int tile = 0; tile < NUM_TILES; tile++) begin
      for (int place = 0; place < PLACES; place++) begin
        buffer[tile][place] <= slot_word[tile][place][PAYLOAD_W-1:0];
      end
    end
  end

  // dropped candidates
  logic [NUM_TILES-1:0][PLACES-1:0]             sift_keep;
  logic [NUM_TILES-1:0][PLACES-1:0][CODE_W-1:0] sift_code;
  logic [5:0]                                   drop_total;

  always_comb begin
    drop_total = '0;
    for (int tile = 0; tile < NUM_TILES; tile++) begin
      for (int place = 0; place < PLACES; place++) begin
        sift_keep[tile][place] = sift_present[tile][place] & ~sift_drop[tile][place];
        sift_code[tile][place] = buffer[tile][place][CAND_CODE_LSB +: CODE_W];
        drop_total = drop_total + 6'(sift_drop[tile][place]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      duplicates <= '0;
    end else begin
      duplicates <= sift_valid ? drop_total : 6'd0;
    end
  end

  // best eight, one a cycle
  logic                 pick_active;
  logic [2:0]           pick_step;
  logic                 pick_valid;
  logic [2:0]           pick_tile;
  logic [1:0]           pick_place;
  logic [7:0]           ranked_valid;
  logic [7:0][2:0]      ranked_tile;
  logic [7:0][1:0]      ranked_place;

  best_eight u_best_eight (
    .clk(clk),
    .clear(closing),
    .advance(pick_active),
    .keep(sift_keep),
    .code(sift_code),
    .pick_valid(pick_valid),
    .pick_tile(pick_tile),
    .pick_place(pick_place)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_active <= 1'b0;
      pick_step <= '0;
    end else if (closing) begin
      pick_active <= 1'b1;
      pick_step <= '0;
    end else if (pick_active) begin
      pick_step <= pick_step + 3'd1;
      if (pick_step == 3'd7) begin
        pick_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pick_active) begin
      ranked_valid[pick_step] <= pick_valid;
      ranked_tile[pick_step] <= pick_tile;
      ranked_place[pick_step] <= pick_place;
    end
  end

  // start the framing after the fifth pick, so the eighth pick is ready for
  // the fourth word
  logic             frame_active;
  logic [1:0]       frame_step;
  logic [1:0][31:0] frame_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_active <= 1'b0;
      frame_step <= '0;
    end else if (pick_active && pick_step == 3'd4) begin
      frame_active <= 1'b1;
      frame_step <= '0;
    end else if (frame_active) begin
      frame_step <= frame_step + 2'd1;
      if (frame_step == 2'd3) begin
        frame_active <= 1'b0;
      end
    end
  end

  always_comb begin
    logic [2:0] rank;
    logic [2:0] tile;
    logic [1:0] place;
    for (int half = 0; half < 2; half++) begin
      rank = {frame_step, 1'(half)};
      tile = ranked_tile[rank];
      place = ranked_place[rank];
      if (ranked_valid[rank]) begin
        frame_word[half] = {1'b1, chip_number, tile, buffer[tile][place]};
      end else begin
        frame_word[half] = '0;
      end
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cand_valid <= 1'b0;
      cand_last <= 1'b0;
      crossing_sent <= 1'b0;
    end else begin
      cand_valid <= frame_active;
      cand_last <= frame_active && frame_step == 2'd3;
      crossing_sent <= frame_active && frame_step == 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_active) begin
      cand_data <= frame_word;
      cand_crossing <= sift_crossing;
    end else begin
      cand_data <= '0;
      cand_crossing <= '0;
    end
  end

  // late and flagged records
  logic [NUM_TILES-1:0] late_seen;
  logic [NUM_TILES-1:0] flagged_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      late_seen <= '0;
      flagged_seen <= '0;
      late_records <= '0;
      flagged_records <= '0;
    end else begin
      late_seen <= record_late;
      flagged_seen <= record_flagged;
      late_records <= count_ones(late_seen);
      flagged_records <= count_ones(flagged_seen);
    end
  end

  assign busy = (|entry_busy) | pick_active | frame_active;

endmodule
