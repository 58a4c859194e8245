`timescale 1ns / 1ps

module momentum_unit_unit_tb;

  import polecat_pkg::*;

  localparam real CLK_PERIOD = 0.926;
  localparam int SAGITTA_LATENCY = 3;
  localparam int MOMENTUM_LATENCY = 8;
  localparam int TERMS_HELD = 3;
  localparam int FLUSH_CYCLES = 12;
  localparam int RANDOM_GROUPS = 24;
  localparam int GROUP_CHAINS = 40;
  localparam int TIMEOUT_CYCLES = 40000;
  localparam int MOMENTUM_MAX = (1 << MOMENTUM_W) - 1;

  logic clk = 1'b0;

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  // every input known from time 0
  logic scan_en = 1'b0;
  logic load = 1'b0;
  logic signed [POSITION_W-1:0] inner_position = '0;
  logic signed [POSITION_W-1:0] middle_position = '0;
  logic signed [POSITION_W-1:0] outer_position = '0;
  logic chain_valid = 1'b0;
  logic [15:0] fraction = DEFAULT_FRACTION;
  logic [15:0] slope_scale = DEFAULT_SLOPE_SCALE;
  logic [15:0] momentum_scale = DEFAULT_MOMENTUM_SCALE;

  logic signed [15:0] sagitta;
  logic signed [15:0] slope;
  logic [MOMENTUM_W-1:0] momentum;
  logic charge;
  logic [BIN_W-1:0] momentum_bin;
  logic momentum_valid;

  momentum_unit dut (
    .clk(clk),
    .scan_en(scan_en),
    .load(load),
    .inner_position(inner_position),
    .middle_position(middle_position),
    .outer_position(outer_position),
    .chain_valid(chain_valid),
    .fraction(fraction),
    .slope_scale(slope_scale),
    .momentum_scale(momentum_scale),
    .sagitta(sagitta),
    .slope(slope),
    .momentum(momentum),
    .charge(charge),
    .momentum_bin(momentum_bin),
    .momentum_valid(momentum_valid)
  );

  int errors = 0;
  int checks = 0;

  function automatic void fail(string message);
    errors++;
    $error("momentum unit: %s", message);
  endfunction

  // model of the lane's arithmetic
  typedef struct {
    int sagitta;
    int slope;
    int momentum;
    bit charge;
    bit valid;
    int magnitude;
    int zeros;
    int index;
    int reciprocal;
    int span;
    int scale;
  } result_t;

  function automatic int clamp(input longint value, input int low, input int high);
    if (value > high) begin
      return high;
    end
    if (value < low) begin
      return low;
    end
    return int'(value);
  endfunction

  function automatic int chord(input int inner, input int outer, input int chord_fraction);
    longint product;

    product = longint'(outer - inner) * longint'(chord_fraction);
    return inner + int'(product >>> 16);
  endfunction

  function automatic int leading_zeros(input int magnitude);
    int zeros = 0;

    while (zeros < 14 && ((magnitude << zeros) & 32'h4000) == 0) begin
      zeros++;
    end
    return zeros;
  endfunction

  function automatic int reciprocal_entry(input int index);
    return (1 << 22) / (65 + 2 * index);
  endfunction

  function automatic int momentum_of(input int magnitude, input int scale);
    int zeros;
    longint product;

    if (magnitude == 0) begin
      return MOMENTUM_MAX;
    end
    zeros = leading_zeros(magnitude);
    product = longint'(scale) * longint'(reciprocal_entry(((magnitude << zeros) >> 9) & 31));
    return clamp(product >> (26 - zeros), 0, MOMENTUM_MAX);
  endfunction

  function automatic result_t model(input int inner, input int middle, input int outer, input bit valid,
                                    input int chord_fraction, input int span_scale, input int scale);
    result_t result;

    result.span = outer - inner;
    result.scale = scale;
    result.sagitta = clamp(longint'(middle) - longint'(chord(inner, outer, chord_fraction)), -32767, 32767);
    result.slope = clamp((longint'(result.span) * longint'(span_scale)) >>> 16, -32768, 32767);
    result.magnitude = result.sagitta < 0 ? -result.sagitta : result.sagitta;
    result.zeros = leading_zeros(result.magnitude);
    result.index = ((result.magnitude << result.zeros) >> 9) & 31;
    result.reciprocal = reciprocal_entry(result.index);
    result.valid = valid;
    result.charge = valid && result.sagitta < 0;
    result.momentum = valid ? momentum_of(result.magnitude, scale) : 0;
    return result;
  endfunction

  // chains in load order
  int cycle = 0;
  int last_load = -MOMENTUM_LATENCY;
  string step = "";
  result_t expected [$];
  int load_cycle [$];
  string chain_step [$];
  bit sagitta_reported [$];
  bit momentum_reported [$];

  always @(posedge clk) begin
    cycle++;
    if (load === 1'b1) begin
      expected.push_back(model(int'(inner_position), int'(middle_position), int'(outer_position),
                               chain_valid === 1'b1, int'(fraction), int'(slope_scale), int'(momentum_scale)));
      load_cycle.push_back(cycle);
      chain_step.push_back(step);
      sagitta_reported.push_back(1'b0);
      momentum_reported.push_back(1'b0);
      last_load = cycle;
      if (chain_valid !== 1'b0 && chain_valid !== 1'b1) begin
        fail($sformatf("%s: chain_valid unknown at the load", step));
      end
    end else if (load !== 1'b0) begin
      fail("load unknown");
    end
  end

  // output checks on every cycle
  int sagitta_chain = -1;
  int momentum_chain = -1;

  always @(negedge clk) begin
    result_t result;
    string message;
    int age;

    while (sagitta_chain + 1 < load_cycle.size() && load_cycle[sagitta_chain + 1] + SAGITTA_LATENCY <= cycle) begin
      sagitta_chain++;
    end
    while (momentum_chain + 1 < load_cycle.size() && load_cycle[momentum_chain + 1] + MOMENTUM_LATENCY <= cycle) begin
      momentum_chain++;
    end

    if (sagitta_chain >= 0) begin
      result = expected[sagitta_chain];
      age = cycle - load_cycle[sagitta_chain];
      message = "";
      checks += 2;
      if (sagitta !== 16'(result.sagitta)) begin
        message = $sformatf("sagitta %0d, expected %0d", sagitta, result.sagitta);
      end else if (slope !== 16'(result.slope)) begin
        message = $sformatf("slope %0d, expected %0d (span %0d)", slope, result.slope, result.span);
      end
      if (message != "" && !sagitta_reported[sagitta_chain]) begin
        sagitta_reported[sagitta_chain] = 1'b1;
        fail($sformatf("%s: %s, %0d cycles after the load", chain_step[sagitta_chain], message, age));
      end
    end

    if (momentum_chain >= 0) begin
      result = expected[momentum_chain];
      age = cycle - load_cycle[momentum_chain];
      message = "";
      checks += 4;
      if (momentum_valid !== result.valid) begin
        message = $sformatf("momentum_valid %0b, expected %0b", momentum_valid, result.valid);
      end else if (momentum !== MOMENTUM_W'(result.momentum)) begin
        message = $sformatf("momentum %0d, expected %0d (a %0d, n %0d, index %0d, R %0d, K %0d)", momentum,
                            result.momentum, result.magnitude, result.zeros, result.index, result.reciprocal,
                            result.scale);
      end else if (charge !== result.charge) begin
        message = $sformatf("charge %0b, expected %0b (sagitta %0d)", charge, result.charge, result.sagitta);
      end else if (momentum_bin !== BIN_W'(result.momentum >> (MOMENTUM_W - BIN_W))) begin
        message = $sformatf("momentum_bin %0d, expected %0d (momentum %0d)", momentum_bin,
                            result.momentum >> (MOMENTUM_W - BIN_W), result.momentum);
      end
      if (message != "" && !momentum_reported[momentum_chain]) begin
        momentum_reported[momentum_chain] = 1'b1;
        fail($sformatf("%s: %s, %0d cycles after the load", chain_step[momentum_chain], message, age));
      end
    end
  end

  // inputs change on the falling edge, and every task starts and ends on one
  task automatic wander();
    inner_position = $urandom;
    middle_position = $urandom;
    outer_position = $urandom;
    chain_valid = $urandom;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      wander();
      @(negedge clk);
    end
  endtask

  // positions stay for the chain's terms, or until the next load
  task automatic issue(input string name, input int inner, input int middle, input int outer,
                       input bit valid = 1'b1, input int spacing = 1);
    step = name;
    load = 1'b1;
    inner_position = 16'(inner);
    middle_position = 16'(middle);
    outer_position = 16'(outer);
    chain_valid = valid;
    @(negedge clk);
    load = 1'b0;
    for (int count = 1; count < spacing; count++) begin
      if (count >= TERMS_HELD) begin
        wander();
      end
      @(negedge clk);
    end
  endtask

  function automatic int random_position();
    return int'($signed(16'($urandom)));
  endfunction

  // chain of a given sagitta
  task automatic issue_sagitta(input string name, input int target, input bit valid = 1'b1,
                               input int spacing = 1);
    int inner;
    int outer;
    int middle;
    bit placed = 1'b0;

    for (int attempt = 0; attempt < 100 && !placed; attempt++) begin
      inner = random_position();
      outer = random_position();
      middle = chord(inner, outer, int'(fraction)) + target;
      placed = middle >= -32768 && middle <= 32767;
    end
    if (!placed) begin
      inner = target > 0 ? -32768 : 32767;
      outer = inner;
      middle = inner + target;
    end
    issue(name, inner, middle, outer, valid, spacing);
  endtask

  function automatic int random_sagitta();
    int width;
    int magnitude;

    width = $urandom_range(15, 0);
    magnitude = width == 0 ? 0 : (1 << (width - 1)) | ($urandom & ((1 << (width - 1)) - 1));
    return $urandom_range(1, 0) ? -magnitude : magnitude;
  endfunction

  // constants change only when no chain is in flight
  task automatic set_constants(input int chord_fraction, input int span_scale, input int scale);
    while (cycle < last_load + MOMENTUM_LATENCY) begin
      wander();
      @(negedge clk);
    end
    fraction = 16'(chord_fraction);
    slope_scale = 16'(span_scale);
    momentum_scale = 16'(scale);
  endtask

  task automatic drain();
    idle(MOMENTUM_LATENCY + 2);
  endtask

  // scale exposing one entry bit
  function automatic int sensitive_scale(input int magnitude, input int bit_index);
    int zeros;
    int entry;
    int flipped;
    longint plain;
    longint changed;

    zeros = leading_zeros(magnitude);
    entry = reciprocal_entry(((magnitude << zeros) >> 9) & 31);
    flipped = entry ^ (1 << bit_index);
    for (int scale = 65535; scale > 0; scale--) begin
      plain = (longint'(scale) * entry) >> (26 - zeros);
      changed = (longint'(scale) * flipped) >> (26 - zeros);
      if (plain < MOMENTUM_MAX && plain != changed) begin
        return scale;
      end
    end
    return -1;
  endfunction

  initial begin
    #(CLK_PERIOD * TIMEOUT_CYCLES);
    $fatal(1, "momentum unit: timeout after %0d cycles", TIMEOUT_CYCLES);
  end

  initial begin
    int magnitude;
    int scale;
    int constants [3];

    // The lane has no reset, so its load history is unknown until eight
    // cycles without a load have passed through it.
    @(negedge clk);
    idle(FLUSH_CYCLES);

    // zero sagitta
    issue("zero sagitta, all positions 0", 0, 0, 0);
    issue("zero sagitta, on the chord", -1000, 500, 2000);
    issue("zero sagitta, at the ends of the range", -32768, -1, 32767);
    drain();

    // smallest sagittas
    issue("sagitta 1", 100, 101, 100);
    issue("sagitta -1", 100, 99, 100);
    issue("odd span, chord rounded down", 0, 0, 1);
    issue("negative odd span, chord floored", 0, 0, -1);
    drain();

    // sagitta limits
    issue("sagitta 32767", 0, 32767, 0);
    issue("sagitta -32767", 0, -32767, 0);
    issue("sagitta -32768, limited", 0, -32768, 0);
    issue("sagitta 65535, limited", -32768, 32767, -32768);
    issue("sagitta -65535, limited", 32767, -32768, 32767);
    drain();
    set_constants(16'hFFFF, 16'hFFFF, DEFAULT_MOMENTUM_SCALE);
    issue("sagitta -65534 across the full span, limited", -32768, -32768, 32767);
    issue("sagitta 65535 across the negative full span, limited", 32767, 32767, -32768);

    // slope limits and rounding
    issue("slope of the full span, limited", -32768, 0, 32767);
    issue("slope of the negative full span, limited", 32767, 0, -32768);
    issue("slope of span 1", 0, 0, 1);
    issue("slope of span -1, floored", 0, 0, -1);
    set_constants(16'h0000, 16'h8000, DEFAULT_MOMENTUM_SCALE);
    issue("slope of span 32767 at one half", -16384, 0, 16383);
    issue("slope of span -32767 at one half", 16383, 0, -16384);
    issue("slope of span 3 at one half", 7, 7, 10);
    issue("slope of span -3 at one half", 10, 10, 7);

    // momentum limits
    set_constants(DEFAULT_FRACTION, DEFAULT_SLOPE_SCALE, 16'hFFFF);
    issue("momentum of sagitta 1 at the largest scale", 0, 1, 0);
    issue("momentum of sagitta 32767 at the largest scale", 0, 32767, 0);
    issue("momentum of sagitta -32767 at the largest scale", 0, -32767, 0);
    set_constants(DEFAULT_FRACTION, DEFAULT_SLOPE_SCALE, 16'h0000);
    issue("momentum of sagitta 1 at scale 0", 0, 1, 0);
    issue("momentum of sagitta 0 at scale 0", 0, 0, 0);
    set_constants(DEFAULT_FRACTION, DEFAULT_SLOPE_SCALE, 16'h0001);
    issue("momentum of sagitta 1 at scale 1", 0, 1, 0);
    set_constants(DEFAULT_FRACTION, DEFAULT_SLOPE_SCALE, 259);
    issue("momentum of sagitta 1 below the limit", 0, 1, 0);
    set_constants(DEFAULT_FRACTION, DEFAULT_SLOPE_SCALE, 260);
    issue("momentum of sagitta 1 at the limit", 0, 1, 0);
    set_constants(DEFAULT_FRACTION, DEFAULT_SLOPE_SCALE, 261);
    issue("momentum of sagitta 1 past the limit", 0, 1, 0);

    // invalid chains
    set_constants(DEFAULT_FRACTION, DEFAULT_SLOPE_SCALE, DEFAULT_MOMENTUM_SCALE);
    issue("invalid chain with a negative sagitta", 0, -300, 0, 1'b0);
    issue("valid chain after an invalid one", 0, -300, 0, 1'b1);
    issue("invalid chain with zero sagitta", 0, 0, 0, 1'b0);
    issue("invalid chain with a positive sagitta", 0, 3000, 0, 1'b0);
    issue("invalid chain at the sagitta limit", 0, -32768, 0, 1'b0, 4);
    issue("valid chain alone after invalid ones", 0, -32768, 0, 1'b1, 12);

    // Each bit of each reciprocal entry is tried at the sagitta with the most
    // leading zeros for its index, and at a scale under which a flip of that
    // bit alone moves the momentum.
    for (int index = 0; index < 32; index++) begin
      magnitude = 32 + index;
      while (magnitude % 2 == 0) begin
        magnitude /= 2;
      end
      for (int bit_index = 0; bit_index < 16; bit_index++) begin
        scale = sensitive_scale(magnitude, bit_index);
        if (scale < 0) begin
          fail($sformatf("reciprocal entry %0d bit %0d: no scale moves the momentum", index, bit_index));
          continue;
        end
        set_constants($urandom, $urandom, scale);
        issue_sagitta($sformatf("reciprocal entry %0d bit %0d", index, bit_index),
                      bit_index % 2 == 0 ? magnitude : -magnitude);
      end
    end
    drain();

    // random chains back to back
    for (int group = 0; group < RANDOM_GROUPS; group++) begin
      constants = '{$urandom, $urandom, $urandom};
      if (group % 4 == 1) begin
        constants = '{DEFAULT_FRACTION, DEFAULT_SLOPE_SCALE, DEFAULT_MOMENTUM_SCALE};
      end else if (group % 4 == 2) begin
        constants[2] = $urandom_range(4096, 1);
      end
      set_constants(constants[0], constants[1], constants[2]);
      for (int count = 0; count < GROUP_CHAINS; count++) begin
        if (count % 3 == 0) begin
          issue($sformatf("random group %0d chain %0d", group, count), random_position(), random_position(),
                random_position(), $urandom_range(3, 0) != 0, $urandom_range(4, 1));
        end else begin
          issue_sagitta($sformatf("random group %0d chain %0d", group, count), random_sagitta(),
                        $urandom_range(3, 0) != 0, $urandom_range(4, 1));
        end
      end
    end
    drain();

    // result
    checks++;
    if (momentum_chain != load_cycle.size() - 1) begin
      fail($sformatf("%0d chains loaded, %0d reached the momentum output", load_cycle.size(), momentum_chain + 1));
    end
    if (errors == 0) begin
      $display("momentum unit: %0d checks, %0d chains, %0d cycles", checks, load_cycle.size(), cycle);
      $display("MOMENTUM UNIT PASS");
    end else begin
      $display("MOMENTUM UNIT FAIL: %0d errors in %0d checks", errors, checks);
      $fatal(1, "momentum unit: %0d errors", errors);
    end
    $finish;
  end

endmodule
