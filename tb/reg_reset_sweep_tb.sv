`timescale 1ns / 1ps

module reg_reset_sweep_tb;

  import polecat_pkg::*;

  localparam real CLK_PERIOD = 0.926;
  localparam real REG_CLK_PERIOD = 10.0;
  localparam int RESET_EDGES = 5;
  localparam int WINDOW_EDGES = 4;
  localparam int ACCESS_TIMEOUT = 40;
  localparam int QUIET_EDGES = 8;
  localparam real LOWER_DELAY = 0.1;
  localparam real RELEASE_DELAY = 0.3 * CLK_PERIOD;
  localparam int TILE = 2;
  localparam real RUN_LIMIT = 5.0e6;

  // reset times in clk cycles, across the fall of reg_req or a held
  // request, and across a write still waiting for reg_ack
  localparam int PHASES = 3;
  localparam real PHASE[PHASES] = '{0.13, 0.47, 0.81};
  localparam int SWEEP_OFFSETS = 40;
  localparam int PENDING_FIRST = -4;
  localparam int PENDING_LAST = 63;

  localparam int TARGETS = 3;
  localparam int CONTROL = 0;
  localparam int CHIP_NUMBER = 1;

  typedef enum int {
    FALL,
    HELD,
    PENDING
  } part_t;

  typedef enum int {
    BEFORE,
    WINDOW,
    AFTER
  } timing_t;

  // clocks
  logic clk = 1'b0;
  logic reg_clk = 1'b0;

  always #(CLK_PERIOD / 2.0) clk = ~clk;
  always #(REG_CLK_PERIOD / 2.0) reg_clk = ~reg_clk;

  // block inputs, both resets held from time 0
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

  // targets
  function automatic string target_name(int target);
    case (target)
      CONTROL: return "TOP_CONTROL";
      CHIP_NUMBER: return "TOP_CHIP_NUMBER";
      default: return $sformatf("TILE_CUT of tile %0d", TILE);
    endcase
  endfunction

  function automatic logic [15:0] target_address(int target);
    case (target)
      CONTROL: return {REGION_TOP, TOP_CONTROL};
      CHIP_NUMBER: return {REGION_TOP, TOP_CHIP_NUMBER};
      default: return {4'(TILE + 1), TILE_CUT};
    endcase
  endfunction

  function automatic logic [31:0] target_data(int target);
    case (target)
      CONTROL: return 32'h1;
      CHIP_NUMBER: return 32'h3;
      default: return 32'h0001_2345;
    endcase
  endfunction

  function automatic logic [31:0] target_reset(int target);
    case (target)
      CONTROL: return 32'h0;
      CHIP_NUMBER: return 32'h0;
      default: return 32'(DEFAULT_CUT);
    endcase
  endfunction

  // the control target is judged twice, on TOP_CONTROL and on the run bit
  function automatic int value_checks(int target);
    return target == CONTROL ? 2 : 1;
  endfunction

  function automatic int case_checks();
    int total = 0;
    for (int target = 0; target < TARGETS; target++) begin
      total += 1 + value_checks(target);
    end
    return total;
  endfunction

  function automatic int expected_checks();
    int baseline = 0;
    int sweep_cases = 2 * SWEEP_OFFSETS * PHASES;
    int pending_cases = (PENDING_LAST - PENDING_FIRST + 1) * PHASES;
    for (int target = 0; target < TARGETS; target++) begin
      baseline += 2 * value_checks(target);
    end
    return baseline + (sweep_cases + pending_cases) * case_checks() + 2 * TARGETS;
  endfunction

  // results
  int checks = 0;
  int errors = 0;
  int part_errors[3][TARGETS];
  int timing_count[3][TARGETS][3];
  string case_name = "start";

  function automatic void fail(string message);
    errors++;
    $error("reg reset sweep: %s: %s", case_name, message);
  endfunction

  function automatic void check(bit condition, string message);
    checks++;
    if (!condition) begin
      fail(message);
    end
  endfunction

  // edges and acknowledges
  int reg_edges = 0;
  int ack_count = 0;

  always @(posedge reg_clk) begin
    reg_edges++;
  end

  always @(posedge reg_ack) begin
    ack_count++;
  end

  // core reset
  realtime reset_fall_time;
  realtime reset_release_time;
  int release_edge;

  task automatic pulse_reset();
    rst_n = 1'b0;
    reset_fall_time = $realtime;
    repeat (RESET_EDGES) @(posedge clk);
    #(RELEASE_DELAY);
    rst_n = 1'b1;
    reset_release_time = $realtime;
    release_edge = reg_edges;
  endtask

  task automatic clean_reset();
    @(negedge reg_clk);
    pulse_reset();
    repeat (WINDOW_EDGES) @(posedge reg_clk);
  endtask

  // host side of the handshake
  task automatic wait_ack(input logic level, output bit seen);
    fork
      wait (reg_ack === level);
      repeat (ACCESS_TIMEOUT) @(posedge reg_clk);
    join_any
    disable fork;
    seen = (reg_ack === level);
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    bit seen;
    data = 'x;
    @(negedge reg_clk);
    reg_write = 1'b0;
    reg_addr = address;
    reg_wdata = 32'h0;
    reg_req = 1'b1;
    wait_ack(1'b1, seen);
    if (!seen) begin
      fail($sformatf("no reg_ack for the read of %04h", address));
    end else begin
      @(negedge reg_clk);
      data = reg_rdata;
    end
    reg_req = 1'b0;
    wait_ack(1'b0, seen);
    if (!seen) begin
      fail($sformatf("reg_ack still high after the read of %04h", address));
    end
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    bit seen;
    @(negedge reg_clk);
    reg_write = 1'b1;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    wait_ack(1'b1, seen);
    if (!seen) begin
      fail($sformatf("no reg_ack for the write to %04h", address));
    end
    @(negedge reg_clk);
    reg_req = 1'b0;
    reg_write = 1'b0;
    wait_ack(1'b0, seen);
    if (!seen) begin
      fail($sformatf("reg_ack still high after the write to %04h", address));
    end
  endtask

  // The write under test lowers reg_req just after a rising reg_clk edge,
  // the first after reg_ack or the second when held. after_ack marks the
  // first edge after reg_ack, from which the reset of a swept case is timed.
  event after_ack;
  realtime ack_time;
  int ack_edge;

  task automatic swept_write(input logic [15:0] address, input logic [31:0] data, input int hold_edges);
    bit seen;
    @(negedge reg_clk);
    reg_write = 1'b1;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    wait_ack(1'b1, seen);
    ack_time = seen ? $realtime : -1.0;
    ack_edge = reg_edges;
    @(posedge reg_clk);
    -> after_ack;
    repeat (hold_edges - 1) @(posedge reg_clk);
    #(LOWER_DELAY);
    reg_req = 1'b0;
    reg_write = 1'b0;
    wait_ack(1'b0, seen);
    if (!seen) begin
      fail($sformatf("reg_ack still high after the write to %04h", address));
    end
  endtask

  // rule for a write whose reg_ack met a core reset
  function automatic timing_t ack_timing();
    if (ack_time < 0.0) begin
      return WINDOW;
    end
    if (ack_time < reset_fall_time) begin
      return BEFORE;
    end
    if (ack_time < reset_release_time || ack_edge - release_edge <= WINDOW_EDGES) begin
      return WINDOW;
    end
    return AFTER;
  endfunction

  function automatic string timing_name(timing_t timing);
    case (timing)
      BEFORE: return "reset value, reg_ack before the reset";
      WINDOW: return "either value, reg_ack in the window";
      default: return "written value, reg_ack after the window";
    endcase
  endfunction

  task automatic check_value(input timing_t timing, input string label, input logic [31:0] value,
                             input logic [31:0] reset_value, input logic [31:0] written_value);
    bit good;
    case (timing)
      BEFORE: good = (value === reset_value);
      AFTER: good = (value === written_value);
      default: good = (value === reset_value || value === written_value);
    endcase
    check(good, $sformatf("%s read %08h, expected %s (%08h written, reset %08h)", label, value, timing_name(timing),
                          written_value, reset_value));
  endtask

  task automatic check_target(input int target, input timing_t timing);
    logic [31:0] value;
    logic [31:0] status;
    read_register(target_address(target), value);
    check_value(timing, target_name(target), value, target_reset(target), target_data(target));
    if (target == CONTROL) begin
      read_register({REGION_TOP, TOP_STATUS}, status);
      if (timing == WINDOW && !$isunknown(value)) begin
        check(status[1] === value[0], $sformatf("TOP_STATUS read %08h, its run bit differs from TOP_CONTROL %08h", status, value));
      end else begin
        check_value(timing, "TOP_STATUS bit 1", 32'(status[1]), 32'h0, 32'h1);
      end
    end
  endtask

  function automatic string part_name(part_t part);
    case (part)
      FALL: return "fall";
      HELD: return "held";
      default: return "pending";
    endcase
  endfunction

  // one write, one core reset, then the read back
  task automatic run_case(input part_t part, input int target, input int offset, input real phase);
    int acks_before;
    int errors_before;
    timing_t timing;

    case_name = $sformatf("%s %s offset %0d phase %.2f", part_name(part), target_name(target), offset, phase);
    clean_reset();
    acks_before = ack_count;
    errors_before = errors;
    fork
      swept_write(target_address(target), target_data(target), part == HELD ? 2 : 1);
      begin
        if (part == PENDING) begin
          #(REG_CLK_PERIOD / 2.0 + (offset + phase) * CLK_PERIOD);
        end else begin
          @(after_ack);
          #((offset + phase) * CLK_PERIOD);
        end
        pulse_reset();
      end
    join

    // a few quiet edges, so that a second acknowledge is counted
    wait (reg_edges >= release_edge + WINDOW_EDGES);
    repeat (QUIET_EDGES) @(posedge reg_clk);
    check(ack_count - acks_before == 1, $sformatf("%0d reg_ack pulses for one write", ack_count - acks_before));

    timing = ack_timing();
    timing_count[part][target][timing]++;
    check_target(target, timing);
    if (errors != errors_before) begin
      part_errors[part][target]++;
    end
  endtask

  // the written value is seen without a reset and cleared by a long one
  task automatic run_baseline(input int target);
    case_name = $sformatf("baseline %s", target_name(target));
    clean_reset();
    write_register(target_address(target), target_data(target));
    check_target(target, AFTER);
    @(negedge reg_clk);
    rst_n = 1'b0;
    repeat (4 * RESET_EDGES) @(posedge clk);
    #(RELEASE_DELAY);
    rst_n = 1'b1;
    repeat (WINDOW_EDGES) @(posedge reg_clk);
    check_target(target, BEFORE);
  endtask

  initial begin
    #(RUN_LIMIT);
    case_name = "watchdog";
    fail($sformatf("run not finished after %0.0f ns", RUN_LIMIT));
    $display("REG RESET SWEEP FAIL");
    $finish;
  end

  initial begin
    repeat (4) @(posedge reg_clk);
    #(RELEASE_DELAY);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (WINDOW_EDGES) @(posedge reg_clk);

    for (int target = 0; target < TARGETS; target++) begin
      run_baseline(target);
    end

    for (int part = FALL; part <= HELD; part++) begin
      for (int target = 0; target < TARGETS; target++) begin
        for (int offset = 0; offset < SWEEP_OFFSETS; offset++) begin
          for (int phase = 0; phase < PHASES; phase++) begin
            run_case(part_t'(part), target, offset, PHASE[phase]);
          end
        end
      end
    end

    for (int target = 0; target < TARGETS; target++) begin
      for (int offset = PENDING_FIRST; offset <= PENDING_LAST; offset++) begin
        for (int phase = 0; phase < PHASES; phase++) begin
          run_case(PENDING, target, offset, PHASE[phase]);
        end
      end
    end

    // the pending sweep must reach both sides of the window
    for (int target = 0; target < TARGETS; target++) begin
      case_name = $sformatf("pending %s", target_name(target));
      check(timing_count[PENDING][target][AFTER] > 0, "no reg_ack after the window");
      check(timing_count[PENDING][target][BEFORE] > 0, "no reg_ack before the reset");
    end

    // result
    for (int part = FALL; part <= PENDING; part++) begin
      for (int target = 0; target < TARGETS; target++) begin
        $display("reg reset sweep: %s, %s: %0d cases failed, reg_ack before the reset %0d, in the window %0d, after it %0d",
                 part_name(part_t'(part)), target_name(target), part_errors[part][target], timing_count[part][target][BEFORE],
                 timing_count[part][target][WINDOW], timing_count[part][target][AFTER]);
      end
    end
    $display("reg reset sweep: %0d checks of %0d expected, %0d errors", checks, expected_checks(), errors);
    if (errors == 0 && checks == expected_checks()) begin
      $display("REG RESET SWEEP PASS");
    end else begin
      $display("REG RESET SWEEP FAIL");
    end
    $finish;
  end

endmodule
