`timescale 1ns / 1ps

module scan_shift_top_tb;

  import polecat_pkg::*;

  localparam real SHIFT_PERIOD = 10.0;
  localparam real DRIVE_DELAY = 1.0;
  localparam int MARGIN = 64;
  localparam int REPORTED_ERRORS = 10;
  localparam int REG_CLK_CHAIN = SCAN_CHAINS - 1;

  // Both clocks shift at 10 ns with reg_clk half a period behind clk. Each
  // chain is driven just after its own clock edge and sampled just before
  // the next, so a flip-flop on the other clock changes the shift count.
  logic clk = 1'b0;
  logic reg_clk = 1'b0;

  always #(SHIFT_PERIOD / 2.0) clk = ~clk;

  initial begin
    #(SHIFT_PERIOD / 2.0);
    forever begin
      #(SHIFT_PERIOD / 2.0);
      reg_clk = ~reg_clk;
    end
  end

  // shift mode, functional inputs idle, resets released
  logic rst_n = 1'b1;
  logic [NUM_TILES-1:0] seg_valid = '0;
  logic [NUM_TILES*64-1:0] seg_data = '0;
  logic [NUM_TILES*CROSSING_W-1:0] seg_crossing = '0;
  logic reg_rst_n = 1'b1;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic scan_en = 1'b1;
  logic scan_mode = 1'b1;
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

  // chain lengths and inversions from the traced netlists
  int length [SCAN_CHAINS];
  int inversions [SCAN_CHAINS];
  int checked [SCAN_CHAINS];
  int wrong [SCAN_CHAINS];
  bit sent [SCAN_CHAINS][];
  int listed;
  int cycles;
  int errors = 0;

  // a bit driven in cycle n leaves the chain's last stage on edge
  // n + length, so it is seen before edge n + length + 1
  task automatic shift(input bit on_reg_clk);
    logic expected;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (on_reg_clk) begin
        @(posedge reg_clk);
      end else begin
        @(posedge clk);
      end
      #(DRIVE_DELAY);
      for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
        if ((chain == REG_CLK_CHAIN) == on_reg_clk) begin
          sent[chain][cycle] = 1'($urandom_range(1));
          scan_in[chain] = sent[chain][cycle];
        end
      end
      #(SHIFT_PERIOD - 2.0 * DRIVE_DELAY);
      for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
        if ((chain == REG_CLK_CHAIN) == on_reg_clk && cycle >= length[chain]) begin
          expected = sent[chain][cycle - length[chain]] ^ inversions[chain][0];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            wrong[chain]++;
            errors++;
            if (errors <= REPORTED_ERRORS) begin
              $error("scan check: chain %0d, cycle %0d: scan_out %b, expected %b", chain, cycle,
                     scan_out[chain], expected);
            end
          end
        end
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("chains=%d", listed) || listed != SCAN_CHAINS) begin
      $error("scan check: the trace lists %0d chains, the block has %0d", listed, SCAN_CHAINS);
      $display("SCAN CHECK FAIL");
      $finish;
    end
    cycles = 0;
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d_length=%%d", chain), length[chain])
          || !$value$plusargs($sformatf("chain%0d_inversions=%%d", chain), inversions[chain])) begin
        $error("scan check: no length or inversion count for chain %0d", chain);
        $display("SCAN CHECK FAIL");
        $finish;
      end
      if (length[chain] < 1) begin
        $error("scan check: chain %0d has length %0d", chain, length[chain]);
        $display("SCAN CHECK FAIL");
        $finish;
      end
      cycles = (2 * length[chain] + MARGIN > cycles) ? 2 * length[chain] + MARGIN : cycles;
      checked[chain] = 0;
      wrong[chain] = 0;
    end
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      sent[chain] = new[cycles];
    end

    fork
      shift(1'b0);
      shift(1'b1);
    join

    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      $display("scan check: chain %0d on %s, length %0d, %0d inversions, %0d bits checked, %0d wrong", chain,
               chain == REG_CLK_CHAIN ? "reg_clk" : "clk", length[chain], inversions[chain], checked[chain],
               wrong[chain]);
    end
    if (errors != 0) begin
      $display("SCAN CHECK FAIL");
    end else begin
      $display("SCAN CHECK PASS");
    end
    $finish;
  end

endmodule
