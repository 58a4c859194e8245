`timescale 1ns / 1ps

module merge_timing_tb;

  import polecat_pkg::*;

  localparam real CLK_PERIOD = 0.926;
  localparam real REG_CLK_PERIOD = 10.0;
  localparam int ACCESS_TIMEOUT = 200;

  localparam int L = TERMS_PER_ENGINE;
  localparam int EVENT_INTERVAL = L + 4;
  localparam int DEADLINE = L + 40;
  localparam int OUTPUT_LATENCY = L + 51;
  localparam int ENTRY_SPACING = 9;
  localparam int QUIET_CYCLES = 40;

  // an entry is busy from its first word to the edge after its deadline
  localparam int ENTRIES_NEEDED = (2 * L + 44) / EVENT_INTERVAL;
  localparam int ENTRIES = (ENTRIES_NEEDED < 3) ? 3 : ENTRIES_NEEDED;

  localparam int EMPTY_RUN = 20;
  localparam int SWEEP_FIRST = L - 5;
  localparam int SWEEP_LAST = L + 3;
  localparam int LATE_DROP_EARLIEST = 6;

  // checks a test makes when it passes
  localparam int ZERO_RECORD_CHECKS = 4;
  localparam int CANDIDATE_RECORD_CHECKS = 3 + 1 + 3 * 8;
  localparam int COUNTER_CHECKS = 5;
  localparam int SETUP_CHECKS = 2;
  localparam int PAIR_CHECKS = ZERO_RECORD_CHECKS + CANDIDATE_RECORD_CHECKS + COUNTER_CHECKS;
  localparam int EMPTY_RUN_CHECKS = EMPTY_RUN * ZERO_RECORD_CHECKS + COUNTER_CHECKS;
  localparam int DROP_CHECKS = 5 * CANDIDATE_RECORD_CHECKS + ZERO_RECORD_CHECKS + COUNTER_CHECKS + NUM_TILES;
  localparam int LATE_DROP_CHECKS = 4 * CANDIDATE_RECORD_CHECKS + COUNTER_CHECKS + NUM_TILES;
  localparam int EXPECTED_CHECKS = SETUP_CHECKS + PAIR_CHECKS + (SWEEP_LAST - SWEEP_FIRST + 1) * PAIR_CHECKS
                                   + EMPTY_RUN_CHECKS + DROP_CHECKS + (LATE_DROP_EARLIEST + 1) * LATE_DROP_CHECKS;

  typedef struct packed {
    logic signed [15:0] position;
    logic signed [15:0] angle;
    logic [7:0] quality;
  } segment_t;

  // inner, middle and outer segment of each sector
  localparam segment_t SEGMENTS [NUM_TILES][3] = '{
    '{'{-16'sd3000, 16'sd100, 8'h11}, '{16'sd950, -16'sd200, 8'h1F}, '{16'sd2500, 16'sd300, 8'h33}},
    '{'{-16'sd2300, 16'sd111, 8'h11}, '{-16'sd215, -16'sd187, 8'h3F}, '{16'sd2050, 16'sd283, 8'h33}},
    '{'{-16'sd1600, 16'sd122, 8'h11}, '{16'sd37, -16'sd174, 8'h5F}, '{16'sd1600, 16'sd266, 8'h33}},
    '{'{-16'sd900, 16'sd133, 8'h11}, '{-16'sd2375, -16'sd161, 8'h7F}, '{16'sd1150, 16'sd249, 8'h33}},
    '{'{-16'sd200, 16'sd144, 8'h11}, '{16'sd860, -16'sd148, 8'h9F}, '{16'sd700, 16'sd232, 8'h33}},
    '{'{16'sd500, 16'sd155, 8'h11}, '{16'sd368, -16'sd135, 8'hBF}, '{16'sd250, 16'sd215, 8'h33}},
    '{'{16'sd1200, 16'sd166, 8'h11}, '{16'sd15500, -16'sd122, 8'hDF}, '{-16'sd200, 16'sd198, 8'h33}},
    '{'{16'sd1900, 16'sd177, 8'h11}, '{16'sd325, -16'sd109, 8'hFF}, '{-16'sd650, 16'sd181, 8'h33}}
  };

  // block candidates of tiles 0 to 7 for these segments, as the reference
  // model gives them with the cut at 0xFFFFF and every weight 0. All codes
  // are 0, so the tiles keep their order.
  localparam logic [31:0] MODEL_CANDIDATES [NUM_TILES] = '{
    32'h8000_D018, 32'h840B_4FF9, 32'h880F_F002, 32'h8C00_6FB3,
    32'h9001_A01C, 32'h940F_F80D, 32'h9800_11E6, 32'h9C03_680F
  };

  // clocks and edge count
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  longint cycle = 0;

  always #(CLK_PERIOD / 2.0) clk = ~clk;
  always #(REG_CLK_PERIOD / 2.0) reg_clk = ~reg_clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // block
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic [NUM_TILES-1:0] seg_valid = '0;
  logic [NUM_TILES*64-1:0] seg_data = '0;
  logic [NUM_TILES*CROSSING_W-1:0] seg_crossing = '0;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;

  logic cand_valid;
  logic cand_last;
  logic [63:0] cand_data;
  logic [CROSSING_W-1:0] cand_crossing;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [SCAN_CHAINS-1:0] scan_out;

  polecat_mtp dut (
    .clk(clk),
    .rst_n(rst_n),
    .seg_valid(seg_valid),
    .seg_data(seg_data),
    .seg_crossing(seg_crossing),
    .cand_valid(cand_valid),
    .cand_last(cand_last),
    .cand_data(cand_data),
    .cand_crossing(cand_crossing),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // results
  string test_name = "setup";
  int checks = 0;
  int errors = 0;
  int test_checks = 0;

  function automatic void check(bit condition, string message);
    checks++;
    test_checks++;
    if (!condition) begin
      errors++;
      $display("ERROR: merge timing: %s: %s", test_name, message);
    end
  endfunction

  function automatic void report(string message);
    errors++;
    $display("ERROR: merge timing: %s: %s", test_name, message);
  endfunction

  task automatic give_up(string message);
    report(message);
    $display("merge timing: %0d checks, %0d errors", checks, errors);
    $display("MERGE TIMING FAIL");
    $finish;
  endtask

  // register port
  task automatic register_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data);
    int waited = 0;
    @(negedge reg_clk);
    while (reg_ack !== 1'b0) begin
      @(negedge reg_clk);
    end
    reg_write = write;
    reg_addr = address;
    reg_wdata = write ? data : 32'h0;
    reg_req = 1'b1;
    while (reg_ack !== 1'b1) begin
      @(negedge reg_clk);
      waited++;
      if (waited > ACCESS_TIMEOUT) begin
        give_up($sformatf("no acknowledge for register %04h", address));
      end
    end
    @(negedge reg_clk);
    read_data = reg_rdata;
    reg_req = 1'b0;
    reg_write = 1'b0;
    while (reg_ack !== 1'b0) begin
      @(negedge reg_clk);
    end
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    register_access(1'b1, address, data, ignored);
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    register_access(1'b0, address, 32'h0, data);
  endtask

  // segment stimulus, keyed by edge * NUM_TILES + sector
  logic [SEG_LAST_BIT:0] stimulus_word [longint];
  logic [CROSSING_W-1:0] stimulus_crossing [longint];

  always @(negedge clk) begin
    longint key;
    for (int sector = 0; sector < NUM_TILES; sector++) begin
      key = (cycle + 1) * NUM_TILES + sector;
      seg_valid[sector] = stimulus_word.exists(key);
      seg_data[64 * sector +: 64] = stimulus_word.exists(key) ? 64'(stimulus_word[key]) : 64'h0;
      seg_crossing[CROSSING_W * sector +: CROSSING_W] = stimulus_word.exists(key) ? stimulus_crossing[key] : '0;
    end
  end

  function automatic logic [SEG_LAST_BIT:0] segment_word(int station, segment_t segment, bit last);
    logic [SEG_LAST_BIT:0] word = '0;
    word[SEG_POSITION_LSB +: POSITION_W] = segment.position;
    word[SEG_ANGLE_LSB +: ANGLE_W] = segment.angle;
    word[SEG_QUALITY_LSB +: QUALITY_W] = segment.quality;
    word[SEG_STATION_LSB +: 2] = 2'(station);
    word[SEG_LAST_BIT] = last;
    return word;
  endfunction

  // expected records
  typedef struct {
    logic [CROSSING_W-1:0] crossing;
    longint first_edge;
    bit candidates;
  } expected_t;

  expected_t expected [$];
  longint opened [$];

  function automatic void place_word(longint start, int sector, logic [CROSSING_W-1:0] crossing,
                                     logic [SEG_LAST_BIT:0] word);
    stimulus_word[start * NUM_TILES + sector] = word;
    stimulus_crossing[start * NUM_TILES + sector] = crossing;
  endfunction

  // one station-3 word with the last flag on every sector
  function automatic void empty_crossing(longint start, logic [CROSSING_W-1:0] crossing);
    segment_t none = '0;
    for (int sector = 0; sector < NUM_TILES; sector++) begin
      place_word(start, sector, crossing, segment_word(int'(STATION_NONE), none, 1'b1));
    end
    expected.push_back('{crossing, start, 1'b0});
    opened.push_back(start);
  endfunction

  // inner, middle and outer word on every sector, the last flag on the third
  function automatic void place_segments(longint start, logic [CROSSING_W-1:0] crossing);
    for (int sector = 0; sector < NUM_TILES; sector++) begin
      for (int station = 0; station < 3; station++) begin
        place_word(start + station, sector, crossing, segment_word(station, SEGMENTS[sector][station], station == 2));
      end
    end
  endfunction

  function automatic void segment_crossing(longint start, logic [CROSSING_W-1:0] crossing, bit dropped);
    place_segments(start, crossing);
    expected.push_back('{crossing, start, !dropped});
    opened.push_back(start);
  endfunction

  // first edge from which a crossing may open an entry of its own
  function automatic longint next_opening(longint earliest);
    longint start = earliest;
    int busy;
    if (opened.size() > 0 && start < opened[$] + ENTRY_SPACING) begin
      start = opened[$] + ENTRY_SPACING;
    end
    forever begin
      busy = 0;
      foreach (opened[i]) begin
        if (start >= opened[i] && start <= opened[i] + DEADLINE + 1) begin
          busy++;
        end
      end
      if (busy < ENTRIES) begin
        return start;
      end
      start++;
    end
  endfunction

  // candidate stream
  typedef struct {
    logic [CROSSING_W-1:0] crossing;
    logic [3:0][63:0] words;
    int length;
    bit framed;
    longint last_edge;
  } record_t;

  record_t received [$];
  record_t building;
  int building_words = 0;
  int stream_faults = 0;

  function automatic void finish_record(bit with_last);
    building.length = building_words;
    building.framed = building.framed && with_last && building_words == 4;
    building.last_edge = cycle;
    received.push_back(building);
    building_words = 0;
  endfunction

  always @(negedge clk) begin
    if (rst_n === 1'b1) begin
      if ($isunknown({cand_valid, cand_last})) begin
        stream_faults++;
      end else if (cand_valid) begin
        if (building_words == 0) begin
          building.crossing = cand_crossing;
          building.words = '0;
          building.framed = 1'b1;
        end else if (cand_crossing !== building.crossing) begin
          building.framed = 1'b0;
        end
        if (building_words < 4) begin
          building.words[building_words] = cand_data;
        end
        building_words++;
        if (cand_last) begin
          finish_record(1'b1);
        end
      end else begin
        if (cand_last) begin
          stream_faults++;
        end
        if (building_words > 0) begin
          finish_record(1'b0);
        end
      end
    end
  end

  // test steps
  task automatic reset_block();
    #(0.31);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    stimulus_word.delete();
    stimulus_crossing.delete();
    repeat (4) @(posedge reg_clk);
    #(1.73);
    rst_n = 1'b1;
    #(2.11);
    reg_rst_n = 1'b1;
    repeat (3) @(posedge reg_clk);
    received.delete();
    building_words = 0;
    stream_faults = 0;
  endtask

  task automatic configure();
    write_register({REGION_BROADCAST, TILE_CUT}, 32'h000F_FFFF);
    for (int entry = 0; entry < 48; entry++) begin
      write_register({REGION_BROADCAST, TILE_TABLE_BASE + 12'(entry)}, 32'h0);
    end
  endtask

  task automatic begin_test(string name);
    test_name = name;
    test_checks = 0;
    expected.delete();
    opened.delete();
    reset_block();
    configure();
  endtask

  function automatic void end_test(int planned);
    if (test_checks != planned) begin
      report($sformatf("%0d checks made, %0d planned", test_checks, planned));
    end
    $display("merge timing: %s: %0d checks", test_name, test_checks);
  endfunction

  // crossings start a few cycles after the run bit's acknowledge
  task automatic start_run(output longint base);
    write_register(top_address(TOP_CONTROL), 32'h1);
    @(negedge clk);
    base = cycle + 4;
  endtask

  function automatic logic [15:0] top_address(logic [11:0] offset);
    return {REGION_TOP, offset};
  endfunction

  function automatic void check_candidates(record_t record, logic [CROSSING_W-1:0] crossing);
    logic [31:0] candidate;
    int count = 0;
    for (int place = 0; place < 8; place++) begin
      count += record.words[place / 2][32 * (place % 2) + 31];
    end
    check(count == NUM_TILES, $sformatf("crossing %03h sent %0d candidates, expected %0d", crossing, count, NUM_TILES));
    for (int place = 0; place < 8; place++) begin
      candidate = record.words[place / 2][32 * (place % 2) +: 32];
      check(candidate[CAND_VALID_BIT], $sformatf("crossing %03h candidate %0d not valid", crossing, place));
      check(candidate[CAND_SECTOR_LSB +: 5] == 5'(place),
            $sformatf("crossing %03h candidate %0d from sector %0d, expected %0d", crossing, place,
                      candidate[CAND_SECTOR_LSB +: 5], place));
      check(candidate === MODEL_CANDIDATES[place],
            $sformatf("crossing %03h candidate %0d is %08h, expected %08h", crossing, place, candidate,
                      MODEL_CANDIDATES[place]));
    end
  endfunction

  // records are taken in the order of the crossings' first words. A record
  // that was not sent is checked as zero words, so the count stays fixed.
  function automatic void check_records();
    record_t record;
    int index;
    longint latency;
    foreach (expected[i]) begin
      index = -1;
      foreach (received[j]) begin
        if (index < 0 && received[j].crossing === expected[i].crossing) begin
          index = j;
        end
      end
      check(index >= 0, $sformatf("crossing %03h not sent", expected[i].crossing));
      if (index >= 0) begin
        for (int j = 0; j < index; j++) begin
          record = received.pop_front();
          report($sformatf("crossing %03h sent out of order, before %03h", record.crossing, expected[i].crossing));
        end
        record = received.pop_front();
      end else begin
        record = '{expected[i].crossing, '0, 0, 1'b0, -1};
      end
      check(record.framed, $sformatf("crossing %03h sent as %0d words, framed wrongly", expected[i].crossing, record.length));
      latency = record.last_edge - expected[i].first_edge;
      check(latency == OUTPUT_LATENCY, $sformatf("crossing %03h ended %0d cycles after its first word, expected %0d",
                                                 expected[i].crossing, latency, OUTPUT_LATENCY));
      if (expected[i].candidates) begin
        check_candidates(record, expected[i].crossing);
      end else begin
        check(record.words == '0, $sformatf("crossing %03h sent %016h %016h %016h %016h, expected four zero words",
                                            expected[i].crossing, record.words[0], record.words[1],
                                            record.words[2], record.words[3]));
      end
    end
  endfunction

  // every test starts from a core reset, so the counters start at zero
  task automatic play(input int dropped_records, input int late_records);
    logic [31:0] crossings;
    logic [31:0] late;
    logic [31:0] absent;
    logic [31:0] flagged;
    longint last_edge = 0;
    foreach (expected[i]) begin
      if (expected[i].first_edge + OUTPUT_LATENCY > last_edge) begin
        last_edge = expected[i].first_edge + OUTPUT_LATENCY;
      end
    end
    while (cycle < last_edge + QUIET_CYCLES) begin
      @(negedge clk);
    end
    write_register(top_address(TOP_CONTROL), 32'h0);
    read_register(top_address(TOP_CROSSINGS), crossings);
    read_register(top_address(TOP_LATE_RECORDS), late);
    read_register(top_address(TOP_ABSENT_RECORDS), absent);
    read_register(top_address(TOP_FLAGGED_RECORDS), flagged);

    check_records();
    check(crossings == 32'(expected.size()), $sformatf("TOP_CROSSINGS is %0d, expected %0d", crossings, expected.size()));
    check(late == 32'(late_records * NUM_TILES),
          $sformatf("TOP_LATE_RECORDS is %0d, expected %0d", late, late_records * NUM_TILES));
    check(absent == 32'h0, $sformatf("TOP_ABSENT_RECORDS is %0d, expected 0", absent));
    check(flagged == 32'(dropped_records * NUM_TILES),
          $sformatf("TOP_FLAGGED_RECORDS is %0d, expected %0d", flagged, dropped_records * NUM_TILES));
    check(received.size() == 0 && stream_faults == 0,
          $sformatf("%0d records not expected, %0d faults of cand_valid or cand_last", received.size(), stream_faults));
  endtask

  // tests
  task automatic run_setup();
    logic [31:0] value;
    begin_test("setup");
    read_register({4'd8, TILE_CUT}, value);
    check(value == 32'h000F_FFFF, $sformatf("tile 7 TILE_CUT reads %08h", value));
    read_register({4'd8, TILE_TABLE_BASE + 12'd47}, value);
    check(value == 32'h0, $sformatf("tile 7 table entry 47 reads %08h", value));
    end_test(SETUP_CHECKS);
  endtask

  // an empty crossing, then one whose event waits for the first
  task automatic run_pair(string name, int offset);
    longint base;
    begin_test(name);
    start_run(base);
    empty_crossing(base, 12'h010);
    segment_crossing(base + offset, 12'h011, 1'b0);
    play(0, 0);
    end_test(PAIR_CHECKS);
  endtask

  task automatic run_empty();
    longint base;
    begin_test("empty run");
    start_run(base);
    for (int k = 0; k < EMPTY_RUN; k++) begin
      empty_crossing(base + k * EVENT_INTERVAL, 12'h100 + 12'(k));
    end
    play(0, 0);
    end_test(EMPTY_RUN_CHECKS);
  endtask

  // crossing 2 opens on the last cycle in which the banks of crossings 0 and 1
  // are both held, so every tile drops it. Crossing 1 opens as late as the
  // entry spacing allows, and its record comes one cycle before its deadline.
  task automatic run_dropped();
    longint base;
    longint start;
    logic [31:0] dropped;
    begin_test("dropped crossing");
    start_run(base);
    segment_crossing(base, 12'h200, 1'b0);
    segment_crossing(base + L - 5, 12'h201, 1'b0);
    segment_crossing(base + L + 4, 12'h202, 1'b1);
    start = next_opening(base + L + 4);
    segment_crossing(start, 12'h203, 1'b0);
    start = next_opening(start + EVENT_INTERVAL);
    segment_crossing(start, 12'h204, 1'b0);
    start = next_opening(start + EVENT_INTERVAL);
    segment_crossing(start, 12'h205, 1'b0);
    play(1, 0);
    for (int tile = 0; tile < NUM_TILES; tile++) begin
      read_register({4'(tile + 1), TILE_DROPPED_CROSSINGS}, dropped);
      check(dropped == 32'h1, $sformatf("tile %0d TILE_DROPPED_CROSSINGS is %0d, expected 1", tile, dropped));
    end
    end_test(DROP_CHECKS);
  endtask

  // crossing 2 starts three cycles after crossing 1, too soon for an entry,
  // while the banks of crossings 0 and 1 are both held. Every tile drops it
  // and its record counts late. Opening crossing 1 earlier moves that record
  // from four cycles before to two cycles after crossing 1's entry closes.
  task automatic run_late_dropped(int early);
    longint base;
    longint start;
    logic [31:0] dropped;
    begin_test($sformatf("late dropped record, early %0d", early));
    start_run(base);
    segment_crossing(base, 12'h300, 1'b0);
    segment_crossing(base + L + 1 - early, 12'h301, 1'b0);
    place_segments(base + L + 4 - early, 12'h302);

    // crossing 3 waits for crossing 1's event and opens early enough to meet its deadline
    start = next_opening(base + 2 * L);
    segment_crossing(start, 12'h303, 1'b0);
    start = next_opening(start + EVENT_INTERVAL);
    segment_crossing(start, 12'h304, 1'b0);
    play(1, 1);
    for (int tile = 0; tile < NUM_TILES; tile++) begin
      read_register({4'(tile + 1), TILE_DROPPED_CROSSINGS}, dropped);
      check(dropped == 32'h1, $sformatf("tile %0d TILE_DROPPED_CROSSINGS is %0d, expected 1", tile, dropped));
    end
    end_test(LATE_DROP_CHECKS);
  endtask

  initial begin
    #(1_000_000);
    give_up("simulation time limit reached");
  end

  initial begin
    $display("merge timing: %0d engines, L %0d, event interval %0d, deadline %0d, %0d entries", NUM_ENGINES, L,
             EVENT_INTERVAL, DEADLINE, ENTRIES);
    run_setup();
    run_pair("pair", SWEEP_FIRST);
    run_empty();
    for (int offset = SWEEP_FIRST; offset <= SWEEP_LAST; offset++) begin
      run_pair($sformatf("sweep +%0d", offset), offset);
    end
    run_dropped();
    for (int early = 0; early <= LATE_DROP_EARLIEST; early++) begin
      run_late_dropped(early);
    end

    if (checks != EXPECTED_CHECKS) begin
      errors++;
      $display("ERROR: merge timing: %0d checks made, %0d planned", checks, EXPECTED_CHECKS);
    end
    $display("merge timing: %0d checks, %0d errors", checks, errors);
    if (errors == 0 && checks == EXPECTED_CHECKS) begin
      $display("MERGE TIMING PASS");
    end else begin
      $display("MERGE TIMING FAIL");
    end
    $finish;
  end

endmodule
