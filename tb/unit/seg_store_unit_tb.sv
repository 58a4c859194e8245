`timescale 1ns / 1ps

module seg_store_unit_tb;

  import polecat_pkg::*;

  localparam real CLK_PERIOD = 0.926;
  localparam int PROCESS_CYCLES = 23;
  localparam int DRAIN_WAIT = 400;
  localparam int TIMEOUT_CYCLES = 40000;
  localparam int RANDOM_CROSSINGS = 400;

  typedef enum int {BANK_FILLING, BANK_CLOSED, BANK_PROCESSING} phase_t;
  typedef enum int {IDLE_HOLD, IDLE_EMPTY, IDLE_RANDOM} idle_t;

  logic clk = 1'b0;

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  // every input known from time 0, reset held
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic seg_valid = 1'b0;
  logic [SEG_LAST_BIT:0] seg_data = '0;
  logic [CROSSING_W-1:0] seg_crossing = '0;
  logic fitter_ready = 1'b0;
  logic bank_release = 1'b0;

  logic fitter_start;
  logic [9*POSITION_W-1:0] bank_position;
  logic [9*ANGLE_W-1:0] bank_angle;
  logic [8:0] bank_slot_valid;
  logic [CROSSING_W-1:0] bank_crossing;
  logic bank_no_last;
  logic bank_extra_segment;
  logic [3*3-1:0] bank_middle_quality;
  logic bank_open;
  logic crossing_dropped;
  logic [CROSSING_W-1:0] dropped_crossing;
  logic dropped_event;
  logic no_last_event;
  logic extra_segment_event;
  logic busy;

  seg_store dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .seg_valid(seg_valid),
    .seg_data(seg_data),
    .seg_crossing(seg_crossing),
    .fitter_ready(fitter_ready),
    .bank_release(bank_release),
    .fitter_start(fitter_start),
    .bank_position(bank_position),
    .bank_angle(bank_angle),
    .bank_slot_valid(bank_slot_valid),
    .bank_crossing(bank_crossing),
    .bank_no_last(bank_no_last),
    .bank_extra_segment(bank_extra_segment),
    .bank_middle_quality(bank_middle_quality),
    .bank_open(bank_open),
    .crossing_dropped(crossing_dropped),
    .dropped_crossing(dropped_crossing),
    .dropped_event(dropped_event),
    .no_last_event(no_last_event),
    .extra_segment_event(extra_segment_event),
    .busy(busy)
  );

  int errors = 0;
  int checks = 0;

  function automatic void fail(string message);
    errors++;
    $error("seg store unit: %s", message);
  endfunction

  function automatic void check(bit condition, string message);
    checks++;
    if (!condition) begin
      fail(message);
    end
  endfunction

  string step = "reset";

  // banks in the order they opened, oldest first
  int held = 0;
  int oldest = 0;
  phase_t phase [2];
  string bank_step [2];
  logic [CROSSING_W-1:0] model_crossing [2];
  logic [8:0] model_slot_valid [2];
  logic [POSITION_W-1:0] model_position [2][9];
  logic [ANGLE_W-1:0] model_angle [2][9];
  logic [2:0] model_quality [2][9];
  int model_count [2][3];
  bit model_no_last [2];
  bit model_extra [2];
  bit [5:0] reported [2];

  // crossing at the port
  bit in_crossing;
  bit discarding;
  bit any_number;
  int filling_bank;
  logic [CROSSING_W-1:0] current_number;

  // fitter model
  bit fitter_hold = 1'b0;
  bit fitter_busy = 1'b0;
  int fitter_remaining = 0;
  int process_cycles = PROCESS_CYCLES;

  // what the store showed
  int opened = 0;
  int opened_at_release = 0;
  int processed = 0;
  int expected_dropped = 0;
  int expected_no_last = 0;
  int expected_extra = 0;
  int seen_dropped = 0;
  int seen_no_last = 0;
  int seen_extra = 0;
  logic [CROSSING_W-1:0] processed_numbers [$];
  logic [CROSSING_W-1:0] dropped_numbers [$];

  function automatic int bank_index(input int order);
    return (oldest + order) % 2;
  endfunction

  function automatic bit processing();
    return held > 0 && phase[oldest] == BANK_PROCESSING;
  endfunction

  function automatic void report_once(input int bank, input int field, input bit condition, input string message);
    checks++;
    if (!condition && !reported[bank][field]) begin
      reported[bank][field] = 1'b1;
      fail(message);
    end
  endfunction

  // the fitter reads the bank on every cycle from its start up to its release
  function automatic void check_bank(input int bank);
    string name;
    bit positions_match = 1'b1;
    bit qualities_match = 1'b1;
    int first_wrong = -1;
    int shown;

    name = $sformatf("%s: crossing %03h in processing", bank_step[bank], model_crossing[bank]);
    report_once(bank, 0, bank_crossing === model_crossing[bank],
                $sformatf("%s: bank_crossing %03h", name, bank_crossing));
    report_once(bank, 1, bank_slot_valid === model_slot_valid[bank],
                $sformatf("%s: slot valid %03h, expected %03h", name, bank_slot_valid, model_slot_valid[bank]));
    for (int k = 0; k < 9; k++) begin
      if (model_slot_valid[bank][k]
          && (bank_position[k*POSITION_W +: POSITION_W] !== model_position[bank][k]
              || bank_angle[k*ANGLE_W +: ANGLE_W] !== model_angle[bank][k])) begin
        positions_match = 1'b0;
        if (first_wrong < 0) begin
          first_wrong = k;
        end
      end
    end
    shown = first_wrong < 0 ? 0 : first_wrong;
    report_once(bank, 2, positions_match,
                $sformatf("%s: slot %0d holds position %04h angle %04h, expected %04h %04h", name, shown,
                          bank_position[shown*POSITION_W +: POSITION_W], bank_angle[shown*ANGLE_W +: ANGLE_W],
                          model_position[bank][shown], model_angle[bank][shown]));
    for (int m = 0; m < 3; m++) begin
      if (model_slot_valid[bank][3 + m] && bank_middle_quality[m*3 +: 3] !== model_quality[bank][3 + m]) begin
        qualities_match = 1'b0;
      end
    end
    report_once(bank, 3, qualities_match,
                $sformatf("%s: middle qualities %03o, expected %0o %0o %0o", name, bank_middle_quality,
                          model_quality[bank][5], model_quality[bank][4], model_quality[bank][3]));
    report_once(bank, 4, bank_no_last === model_no_last[bank],
                $sformatf("%s: no-last flag %0b, expected %0b", name, bank_no_last, model_no_last[bank]));
    report_once(bank, 5, bank_extra_segment === model_extra[bank],
                $sformatf("%s: extra-segment flag %0b, expected %0b", name, bank_extra_segment, model_extra[bank]));
  endfunction

  function automatic void open_bank(input logic [CROSSING_W-1:0] number);
    int bank;

    bank = bank_index(held);
    held++;
    opened++;
    filling_bank = bank;
    phase[bank] = BANK_FILLING;
    bank_step[bank] = step;
    model_crossing[bank] = number;
    model_slot_valid[bank] = '0;
    model_no_last[bank] = 1'b0;
    model_extra[bank] = 1'b0;
    reported[bank] = '0;
    for (int s = 0; s < 3; s++) begin
      model_count[bank][s] = 0;
    end
  endfunction

  function automatic void close_bank(input bit no_last);
    phase[filling_bank] = BANK_CLOSED;
    if (no_last) begin
      model_no_last[filling_bank] = 1'b1;
      expected_no_last++;
    end
  endfunction

  // segments of one station take slots 0, 1 and 2 in arrival order
  function automatic void store_word(input logic [SEG_LAST_BIT:0] word);
    int station;
    int slot;
    int bank = filling_bank;

    station = int'(word[SEG_STATION_LSB +: 2]);
    if (station == int'(STATION_NONE)) begin
      return;
    end
    if (model_count[bank][station] == 3) begin
      model_extra[bank] = 1'b1;
      expected_extra++;
      return;
    end
    slot = 3 * station + model_count[bank][station];
    model_count[bank][station]++;
    model_slot_valid[bank][slot] = 1'b1;
    model_position[bank][slot] = word[SEG_POSITION_LSB +: POSITION_W];
    model_angle[bank][slot] = word[SEG_ANGLE_LSB +: ANGLE_W];
    model_quality[bank][slot] = word[SEG_QUALITY_LSB + QUALITY_W - 1 -: 3];
  endfunction

  // model of the store and its fitter, sampled at the rising edge
  always @(posedge clk) begin
    bit expect_start;
    bit expect_open;
    bit expect_drop;
    bit release_now;
    bit continues;
    bit free;

    if (rst_n !== 1'b1) begin
      // banks that never reached the fitter are lost, and the cycle before
      // the first cycle out of reset counts as a word of a crossing in flight
      for (int k = 0; k < held; k++) begin
        if (phase[bank_index(k)] != BANK_PROCESSING) begin
          opened--;
        end
      end
      held = 0;
      oldest = 0;
      in_crossing = 1'b1;
      discarding = 1'b1;
      any_number = 1'b1;
      fitter_busy = 1'b0;
    end else begin
      // outputs against the state before the edge
      check(busy === (held > 0), $sformatf("%s: busy %0b with %0d banks occupied", step, busy, held));
      expect_start = fitter_ready === 1'b1 && held > 0 && phase[oldest] == BANK_CLOSED;
      check(fitter_start === expect_start,
            $sformatf("%s: fitter_start %0b, expected %0b (%0d banks occupied, fitter_ready %0b)", step,
                      fitter_start, expect_start, held, fitter_ready));
      if (processing()) begin
        check_bank(oldest);
      end

      // fitter
      release_now = bank_release === 1'b1;
      if (release_now) begin
        if (!processing()) begin
          fail($sformatf("%s: bank_release with no bank in processing", step));
        end else begin
          oldest = bank_index(1);
          held--;
        end
      end
      if (fitter_start === 1'b1 && expect_start) begin
        phase[oldest] = BANK_PROCESSING;
        processed++;
        processed_numbers.push_back(bank_crossing);
        check_bank(oldest);
        fitter_busy = 1'b1;
        fitter_remaining = process_cycles;
      end

      // start and close rules
      expect_open = 1'b0;
      expect_drop = 1'b0;
      if (seg_valid === 1'b1) begin
        continues = in_crossing && (any_number || seg_crossing === current_number);
        if (!continues) begin
          if (in_crossing && !discarding) begin
            close_bank(1'b1);
          end
          free = held < 2;
          if (free) begin
            open_bank(seg_crossing);
            expect_open = 1'b1;
            opened_at_release += int'(release_now);
            discarding = 1'b0;
          end else begin
            expect_drop = 1'b1;
            expected_dropped++;
            discarding = 1'b1;
          end
        end
        if (!discarding) begin
          store_word(seg_data);
        end
        if (seg_data[SEG_LAST_BIT]) begin
          if (!discarding) begin
            close_bank(1'b0);
          end
          in_crossing = 1'b0;
        end else begin
          in_crossing = 1'b1;
        end
        current_number = seg_crossing;
      end else if (seg_valid === 1'b0) begin
        if (in_crossing && !discarding) begin
          close_bank(1'b1);
        end
        in_crossing = 1'b0;
      end else begin
        fail($sformatf("%s: seg_valid unknown", step));
      end
      any_number = 1'b0;

      check(bank_open === expect_open,
            $sformatf("%s: bank_open %0b, expected %0b, word of crossing %03h", step, bank_open, expect_open,
                      seg_crossing));
      check(crossing_dropped === expect_drop,
            $sformatf("%s: crossing_dropped %0b, expected %0b, word of crossing %03h", step, crossing_dropped,
                      expect_drop, seg_crossing));
      if (crossing_dropped === 1'b1) begin
        dropped_numbers.push_back(dropped_crossing);
        check(dropped_crossing === seg_crossing,
              $sformatf("%s: dropped_crossing %03h, the word's crossing %03h", step, dropped_crossing, seg_crossing));
      end

      // counter events
      if (dropped_event === 1'b1) begin
        seen_dropped++;
      end
      if (no_last_event === 1'b1) begin
        seen_no_last++;
      end
      if (extra_segment_event === 1'b1) begin
        seen_extra++;
      end
      check(!$isunknown({dropped_event, no_last_event, extra_segment_event}),
            $sformatf("%s: counter events unknown", step));
    end
  end

  // inputs change on the falling edge, and every task starts and ends on one
  idle_t idle_mode = IDLE_HOLD;

  task automatic tick();
    bank_release = 1'b0;
    if (fitter_busy) begin
      fitter_remaining--;
      if (fitter_remaining <= 0) begin
        bank_release = 1'b1;
        fitter_busy = 1'b0;
      end
    end
    fitter_ready = !fitter_busy && !fitter_hold;
    @(negedge clk);
  endtask

  // idle cycles hold the last word unless told otherwise, as the tile's port register does
  task automatic idle(input int cycles);
    for (int count = 0; count < cycles; count++) begin
      seg_valid = 1'b0;
      if (idle_mode == IDLE_EMPTY) begin
        seg_data = {1'b0, STATION_NONE, 40'd0};
        seg_crossing = '0;
      end else if (idle_mode == IDLE_RANDOM) begin
        seg_data = {$urandom, $urandom};
        seg_crossing = CROSSING_W'($urandom);
      end
      tick();
    end
  endtask

  function automatic logic [SEG_LAST_BIT:0] segment(input int station, input bit last_flag);
    logic [SEG_LAST_BIT:0] word;

    word = {$urandom, $urandom};
    word[SEG_STATION_LSB +: 2] = 2'(station);
    word[SEG_LAST_BIT] = last_flag;
    return word;
  endfunction

  task automatic send(input int station, input logic [CROSSING_W-1:0] number, input bit last_flag = 1'b0);
    seg_valid = 1'b1;
    seg_data = segment(station, last_flag);
    seg_crossing = number;
    tick();
  endtask

  // one word a character, '0' to '3' the station, the last flag on the final word
  task automatic send_crossing(input logic [CROSSING_W-1:0] number, input string stations, input bit last_flag = 1'b1);
    for (int k = 0; k < stations.len(); k++) begin
      send(stations.substr(k, k).atoi(), number, last_flag && k == stations.len() - 1);
    end
  endtask

  task automatic core_reset(input int edges);
    rst_n = 1'b0;
    idle(edges);
    rst_n = 1'b1;
  endtask

  task automatic check_events(input string name);
    idle(2);
    check(seen_dropped == expected_dropped && seen_no_last == expected_no_last && seen_extra == expected_extra,
          $sformatf("%s: events dropped %0d, no-last %0d, extra %0d, expected %0d, %0d, %0d", name, seen_dropped,
                    seen_no_last, seen_extra, expected_dropped, expected_no_last, expected_extra));
  endtask

  // every bank processed and released
  task automatic drain(input string name);
    int waited = 0;

    idle(1);
    fitter_hold = 1'b0;
    while ((held > 0 || fitter_busy) && waited < DRAIN_WAIT) begin
      idle(1);
      waited++;
    end
    check(held == 0 && !fitter_busy, $sformatf("%s: %0d banks still occupied after %0d cycles", name, held, waited));
    check_events(name);
  endtask

  task automatic expect_processed(input string name, input logic [CROSSING_W-1:0] numbers [$]);
    string seen = "";
    string wanted = "";

    foreach (processed_numbers[k]) begin
      seen = {seen, $sformatf(" %03h", processed_numbers[k])};
    end
    foreach (numbers[k]) begin
      wanted = {wanted, $sformatf(" %03h", numbers[k])};
    end
    check(processed_numbers == numbers, $sformatf("%s: crossings processed:%s, expected:%s", name, seen, wanted));
    processed_numbers.delete();
  endtask

  task automatic expect_dropped(input string name, input logic [CROSSING_W-1:0] numbers [$]);
    check(dropped_numbers == numbers,
          $sformatf("%s: %0d crossings dropped, expected %0d", name, dropped_numbers.size(), numbers.size()));
    dropped_numbers.delete();
  endtask

  // returns offset cycles before the cycle of the next release
  task automatic wait_for_release(input int offset);
    int waited = 0;

    while (!(fitter_busy && fitter_remaining == 1 + offset) && waited < DRAIN_WAIT) begin
      idle(1);
      waited++;
    end
    check(waited < DRAIN_WAIT, $sformatf("%s: no release to meet", step));
  endtask

  initial begin
    #(CLK_PERIOD * TIMEOUT_CYCLES);
    $fatal(1, "seg store unit: timeout after %0d cycles", TIMEOUT_CYCLES);
  end

  initial begin
    int length;
    int gap;
    int meetings;
    string stations;
    logic [CROSSING_W-1:0] number;
    logic [CROSSING_W-1:0] none [$];

    // reset
    @(negedge clk);
    idle(4);
    rst_n = 1'b1;
    idle(3);
    check(busy === 1'b0 && fitter_start === 1'b0, $sformatf("after reset: busy %0b, fitter_start %0b", busy,
                                                            fitter_start));

    // crossing in flight at the release of the reset
    step = "crossing in flight at the reset";
    rst_n = 1'b0;
    send(0, 12'h010);
    send(1, 12'h010);
    rst_n = 1'b1;
    send_crossing(12'h010, "2100");
    send_crossing(12'h011, "012");
    drain(step);
    expect_processed(step, '{12'h011});

    step = "new number in the first cycle out of reset";
    rst_n = 1'b0;
    send(0, 12'h020);
    rst_n = 1'b1;
    send_crossing(12'h021, "01", 1'b0);
    send_crossing(12'h021, "2");
    send_crossing(12'h022, "10");
    drain(step);
    expect_processed(step, '{12'h022});

    step = "idle first cycle out of reset";
    core_reset(1);
    idle(1);
    send_crossing(12'h030, "201");
    drain(step);
    expect_processed(step, '{12'h030});

    // one crossing of each form
    step = "empty crossing";
    send_crossing(12'h040, "3");
    drain(step);
    expect_processed(step, '{12'h040});

    step = "one segment a station";
    send_crossing(12'h041, "102");
    drain(step);
    step = "three segments a station";
    send_crossing(12'h042, "012012021");
    drain(step);
    step = "trailer word";
    send_crossing(12'h043, "00113");
    drain(step);
    step = "no-segment words inside a crossing";
    send_crossing(12'h044, "3031323");
    drain(step);
    expect_processed(step, '{12'h041, 12'h042, 12'h043, 12'h044});

    step = "fourth and fifth segments of a station";
    send_crossing(12'h050, "0000111102");
    drain(step);
    step = "fourth segment as the last word";
    send_crossing(12'h051, "2222");
    drain(step);
    expect_processed(step, '{12'h050, 12'h051});

    // close rules
    step = "closed by an idle cycle";
    send_crossing(12'h060, "012", 1'b0);
    idle(3);
    drain(step);
    step = "closed by a new crossing number";
    send_crossing(12'h061, "01", 1'b0);
    send_crossing(12'h062, "12");
    drain(step);
    step = "same number after an idle cycle";
    send_crossing(12'h063, "00", 1'b0);
    idle(1);
    send_crossing(12'h063, "11");
    drain(step);
    step = "same number after the last flag";
    send_crossing(12'h064, "02");
    send_crossing(12'h064, "21");
    drain(step);
    expect_processed(step, '{12'h060, 12'h061, 12'h062, 12'h063, 12'h063, 12'h064, 12'h064});

    // fitter order
    step = "fitter not ready";
    fitter_hold = 1'b1;
    send_crossing(12'h070, "0122");
    idle(2);
    send_crossing(12'h071, "11");
    idle(20);
    drain(step);
    expect_processed(step, '{12'h070, 12'h071});

    // a crossing that starts with both banks occupied is dropped whole, and
    // none of its words may reach a bank
    step = "dropped crossing beside two closed banks";
    fitter_hold = 1'b1;
    send_crossing(12'h080, "012");
    send_crossing(12'h081, "012");
    send_crossing(12'h082, "001122");
    idle(3);
    drain(step);
    expect_processed(step, '{12'h080, 12'h081});
    expect_dropped(step, '{12'h082});

    step = "dropped crossing beside a bank in processing";
    process_cycles = 60;
    send_crossing(12'h090, "012");
    idle(3);
    send_crossing(12'h091, "01");
    send_crossing(12'h092, "0121", 1'b0);
    idle(1);
    send_crossing(12'h093, "22");
    drain(step);
    expect_processed(step, '{12'h090, 12'h091});
    expect_dropped(step, '{12'h092, 12'h093});

    step = "dropped crossing discarded after a release";
    process_cycles = 4;
    fitter_hold = 1'b1;
    send_crossing(12'h0A0, "0");
    send_crossing(12'h0A1, "1", 1'b0);
    fitter_hold = 1'b0;
    send_crossing(12'h0A2, "012012012012012");
    send_crossing(12'h0A3, "20");
    drain(step);
    expect_processed(step, '{12'h0A0, 12'h0A1, 12'h0A3});
    expect_dropped(step, '{12'h0A2});

    step = "dropped crossings back to back";
    fitter_hold = 1'b1;
    send_crossing(12'h0B0, "0");
    send_crossing(12'h0B1, "1");
    send_crossing(12'h0B2, "2");
    send_crossing(12'h0B2, "0");
    send_crossing(12'h0B3, "1", 1'b0);
    send_crossing(12'h0B4, "3");
    drain(step);
    expect_processed(step, '{12'h0B0, 12'h0B1});
    expect_dropped(step, '{12'h0B2, 12'h0B2, 12'h0B3, 12'h0B4});

    // a bank is free on the cycle of its release
    step = "first word on the cycle of a release";
    process_cycles = 10;
    send_crossing(12'h0C0, "01");
    send_crossing(12'h0C1, "12");
    wait_for_release(0);
    meetings = opened_at_release;
    send_crossing(12'h0C2, "20");
    check(opened_at_release == meetings + 1, $sformatf("%s: the first word did not meet the release", step));
    drain(step);
    expect_processed(step, '{12'h0C0, 12'h0C1, 12'h0C2});
    expect_dropped(step, none);

    step = "first word one cycle before a release";
    send_crossing(12'h0D0, "01");
    send_crossing(12'h0D1, "12");
    wait_for_release(1);
    send_crossing(12'h0D2, "20");
    drain(step);
    expect_processed(step, '{12'h0D0, 12'h0D1});
    expect_dropped(step, '{12'h0D2});
    process_cycles = PROCESS_CYCLES;

    // data with seg_valid low
    step = "idle cycles holding the last word";
    idle_mode = IDLE_HOLD;
    send_crossing(12'h0E0, "10");
    idle(6);
    send_crossing(12'h0E1, "2");
    idle(30);
    drain(step);
    step = "idle cycles with random data";
    idle_mode = IDLE_RANDOM;
    send_crossing(12'h0E2, "0");
    idle(40);
    send_crossing(12'h0E3, "1", 1'b0);
    idle(40);
    drain(step);
    idle_mode = IDLE_HOLD;
    expect_processed(step, '{12'h0E0, 12'h0E1, 12'h0E2, 12'h0E3});

    // reset with both banks occupied
    step = "reset with both banks occupied";
    send_crossing(12'h0F0, "012");
    send_crossing(12'h0F1, "01", 1'b0);
    idle(5);
    check_events(step);
    core_reset(2);
    seen_dropped = 0;
    seen_no_last = 0;
    seen_extra = 0;
    expected_dropped = 0;
    expected_no_last = 0;
    expected_extra = 0;
    processed_numbers.delete();
    idle(1);
    check(busy === 1'b0, $sformatf("%s: busy %0b after the reset", step, busy));
    send_crossing(12'h0F2, "210");
    drain(step);
    expect_processed(step, '{12'h0F2});

    // random traffic against the model
    step = "random traffic";
    number = 12'h100;
    for (int n = 0; n < RANDOM_CROSSINGS; n++) begin
      if (n % 40 == 0) begin
        process_cycles = 1 + $urandom_range(0, 30);
        idle_mode = idle_t'($urandom_range(0, 2));
      end
      fitter_hold = $urandom_range(0, 9) == 0;
      if ($urandom_range(0, 7) != 0) begin
        number++;
      end
      length = $urandom_range(1, 11);
      stations = "";
      for (int k = 0; k < length; k++) begin
        stations = $sformatf("%s%0d", stations, $urandom_range(0, 3));
      end
      send_crossing(number, stations, $urandom_range(0, 4) != 0);
      gap = $urandom_range(0, 2) == 0 ? $urandom_range(0, 40) : $urandom_range(0, 1);
      idle(gap);
    end
    drain(step);
    idle_mode = IDLE_HOLD;
    process_cycles = PROCESS_CYCLES;

    // result
    idle(2);
    check(opened == processed, $sformatf("%0d banks opened, %0d processed", opened, processed));
    if (errors == 0) begin
      $display("seg store unit: %0d checks, %0d banks processed, %0d crossings dropped", checks, processed,
               expected_dropped);
      $display("SEG STORE UNIT PASS");
    end else begin
      $display("SEG STORE UNIT FAIL: %0d errors in %0d checks", errors, checks);
      $fatal(1, "seg store unit: %0d errors", errors);
    end
    $finish;
  end

endmodule
