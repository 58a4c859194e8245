`timescale 1ns / 1ps

module chain_xbar_unit_tb;

  import polecat_pkg::*;

  localparam int SLOT_PATTERNS = 512;
  localparam int NO_CHAIN = -1;
  localparam int TIMEOUT_NS = 200000;

  // every input known from time 0
  logic [9*POSITION_W-1:0] bank_position = '0;
  logic [9*ANGLE_W-1:0] bank_angle = '0;
  logic [8:0] bank_slot_valid = '0;
  logic [NUM_ENGINES-1:0][8:0] position_select = '0;
  logic [NUM_ENGINES-1:0][8:0] angle_select = '0;

  logic [NUM_ENGINES-1:0][2:0][POSITION_W-1:0] position;
  logic [NUM_ENGINES-1:0] chain_valid;
  logic [NUM_ENGINES-1:0][ANGLE_W-1:0] angle;

  chain_xbar dut (
    .bank_position(bank_position),
    .bank_angle(bank_angle),
    .bank_slot_valid(bank_slot_valid),
    .position_select(position_select),
    .angle_select(angle_select),
    .position(position),
    .chain_valid(chain_valid),
    .angle(angle)
  );

  int errors = 0;
  int checks = 0;
  int patterns = 0;

  function automatic void fail(string message);
    errors++;
    $error("chain xbar unit: %s", message);
  endfunction

  function automatic void check(bit condition, string message);
    checks++;
    if (!condition) begin
      fail(message);
    end
  endfunction

  // slot of station j in chain c = 9 i + 3 m + o
  function automatic int chain_slot(input int chain, input int station);
    case (station)
      0: return chain / 9;
      1: return (chain / 3) % 3;
      default: return chain % 3;
    endcase
  endfunction

  function automatic logic [8:0] position_row(input int chain);
    logic [8:0] row = '0;

    if (chain != NO_CHAIN) begin
      for (int station = 0; station < 3; station++) begin
        row[3 * station + chain_slot(chain, station)] = 1'b1;
      end
    end
    return row;
  endfunction

  function automatic logic [8:0] angle_row(input int chain, input int station);
    logic [8:0] row = '0;

    if (chain != NO_CHAIN) begin
      row[3 * station + chain_slot(chain, station)] = 1'b1;
    end
    return row;
  endfunction

  function automatic bit chain_is_valid(input int chain, input logic [8:0] slot_valid);
    bit valid = chain != NO_CHAIN;

    if (valid) begin
      for (int station = 0; station < 3; station++) begin
        valid &= slot_valid[3 * station + chain_slot(chain, station)];
      end
    end
    return valid;
  endfunction

  function automatic logic [POSITION_W-1:0] slot_position(input int slot);
    return bank_position[POSITION_W * slot +: POSITION_W];
  endfunction

  function automatic logic [ANGLE_W-1:0] slot_angle(input int slot);
    return bank_angle[ANGLE_W * slot +: ANGLE_W];
  endfunction

  // new segment data; the slot number in the top bits keeps the nine slots apart
  task automatic fill_bank();
    for (int slot = 0; slot < 9; slot++) begin
      bank_position[POSITION_W * slot +: POSITION_W] = {4'(slot), 12'($urandom)};
      bank_angle[ANGLE_W * slot +: ANGLE_W] = {4'(slot + 7), 12'($urandom)};
    end
  endtask

  // one chain or none on each engine, and the station whose angle it reads
  task automatic apply(input string step, input logic [8:0] slot_valid, input int chains [NUM_ENGINES],
                       input int stations [NUM_ENGINES]);
    string slots;
    logic [ANGLE_W-1:0] expected_angle;

    fill_bank();
    bank_slot_valid = slot_valid;
    for (int engine = 0; engine < NUM_ENGINES; engine++) begin
      position_select[engine] = position_row(chains[engine]);
      angle_select[engine] = angle_row(chains[engine], stations[engine]);
    end
    patterns++;
    #1;

    slots = $sformatf("slot valid bits %09b", slot_valid);
    for (int engine = 0; engine < NUM_ENGINES; engine++) begin
      string where = chains[engine] == NO_CHAIN ? $sformatf("%s, engine %0d, no chain", step, engine)
                                                : $sformatf("%s, engine %0d, chain %0d", step, engine, chains[engine]);
      bit expected = chain_is_valid(chains[engine], slot_valid);

      checks++;
      if (chain_valid[engine] !== expected) begin
        if (chains[engine] == NO_CHAIN) begin
          fail($sformatf("%s: chain_valid %b with no slot selected, %s", where, chain_valid[engine], slots));
        end else if (expected) begin
          fail($sformatf("%s: chain_valid %b with all three slots full, %s", where, chain_valid[engine], slots));
        end else begin
          fail($sformatf("%s: chain_valid %b with an empty slot, %s", where, chain_valid[engine], slots));
        end
      end

      // a valid chain carries its own segments
      if (expected) begin
        for (int station = 0; station < 3; station++) begin
          logic [POSITION_W-1:0] expected_position;

          expected_position = slot_position(3 * station + chain_slot(chains[engine], station));
          check(position[engine][station] === expected_position,
                $sformatf("%s: station %0d position %04h, expected %04h", where, station,
                          position[engine][station], expected_position));
        end
        expected_angle = slot_angle(3 * stations[engine] + chain_slot(chains[engine], stations[engine]));
        check(angle[engine] === expected_angle,
              $sformatf("%s: station %0d angle %04h, expected %04h", where, stations[engine], angle[engine],
                        expected_angle));
      end
    end
  endtask

  initial begin
    #(TIMEOUT_NS);
    $fatal(1, "chain xbar unit: timeout after %0d ns", TIMEOUT_NS);
  end

  initial begin
    int chains [NUM_ENGINES];
    int stations [NUM_ENGINES];

    #1;

    // every chain on every engine under every set of slot valid bits
    for (int pattern = 0; pattern < SLOT_PATTERNS; pattern++) begin
      for (int offset = 0; offset < CHAINS; offset++) begin
        for (int engine = 0; engine < NUM_ENGINES; engine++) begin
          chains[engine] = (offset + 7 * engine) % CHAINS;
          stations[engine] = (offset + pattern + engine) % 3;
        end
        apply("chain sweep", 9'(pattern), chains, stations);
      end
    end

    // each slot empty in turn, the rest full
    for (int slot = 0; slot < 9; slot++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        for (int engine = 0; engine < NUM_ENGINES; engine++) begin
          chains[engine] = chain;
          stations[engine] = engine % 3;
        end
        apply("one empty slot", ~(9'd1 << slot), chains, stations);
      end
    end

    // A select of no slot, as on the steps past the last term, names no
    // segment, so the engine sees no valid chain even with every slot full.
    for (int pattern = 0; pattern < SLOT_PATTERNS; pattern += 73) begin
      for (int idle_engine = 0; idle_engine < NUM_ENGINES; idle_engine++) begin
        for (int engine = 0; engine < NUM_ENGINES; engine++) begin
          chains[engine] = engine == idle_engine ? NO_CHAIN : (pattern + 5 * engine) % CHAINS;
          stations[engine] = engine % 3;
        end
        apply("beside an engine with no chain", 9'(pattern), chains, stations);
      end
    end
    for (int engine = 0; engine < NUM_ENGINES; engine++) begin
      chains[engine] = NO_CHAIN;
      stations[engine] = 0;
    end
    apply("no chain, all slots full", 9'h1FF, chains, stations);
    apply("no chain, all slots empty", 9'h000, chains, stations);

    // result
    if (errors == 0) begin
      $display("chain xbar unit: %0d checks, %0d patterns", checks, patterns);
      $display("CHAIN XBAR UNIT PASS");
    end else begin
      $display("CHAIN XBAR UNIT FAIL: %0d errors in %0d checks", errors, checks);
      $fatal(1, "chain xbar unit: %0d errors", errors);
    end
    $finish;
  end

endmodule
