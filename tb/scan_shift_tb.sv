`timescale 1ns / 1ps

module scan_shift_tb;

  import polecat_pkg::*;

  localparam real SHIFT_PERIOD = 10.0;
  localparam int MARGIN = 64;
  localparam int REPORTED_ERRORS = 10;

  logic clk = 1'b0;

  always #(SHIFT_PERIOD / 2.0) clk = ~clk;

  // shift mode, functional inputs idle
  logic rst_n = 1'b1;
  logic seg_valid = 1'b0;
  logic [63:0] seg_data = '0;
  logic [CROSSING_W-1:0] seg_crossing = '0;
  logic cfg_req = 1'b0;
  logic cfg_write = 1'b0;
  logic [11:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic cfg_run = 1'b0;
  logic scan_en = 1'b1;
  logic scan_mode = 1'b1;
  logic [TILE_CHAINS-1:0] scan_in = '0;

  logic cand_valid;
  logic cand_last;
  logic [31:0] cand_data;
  logic [CROSSING_W-1:0] cand_crossing;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic [TILE_CHAINS-1:0] scan_out;

  polecat_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .seg_valid(seg_valid),
    .seg_data(seg_data),
    .seg_crossing(seg_crossing),
    .cand_valid(cand_valid),
    .cand_last(cand_last),
    .cand_data(cand_data),
    .cand_crossing(cand_crossing),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_run(cfg_run),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // chain lengths and inversions from the chain description
  int length [TILE_CHAINS];
  int inversions [TILE_CHAINS];
  int checked [TILE_CHAINS];
  int wrong [TILE_CHAINS];
  bit sent [TILE_CHAINS][];
  int cycles;
  int errors = 0;
  logic expected;

  initial begin
    cycles = 0;
    for (int chain = 0; chain < TILE_CHAINS; chain++) begin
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
    for (int chain = 0; chain < TILE_CHAINS; chain++) begin
      sent[chain] = new[cycles];
    end

    // a bit driven before edge n leaves the chain's last stage on edge
    // n + length - 1, so it is seen at scan_out before edge n + length
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < TILE_CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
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
        sent[chain][cycle] = 1'($urandom_range(1));
        scan_in[chain] = sent[chain][cycle];
      end
    end

    for (int chain = 0; chain < TILE_CHAINS; chain++) begin
      $display("scan check: chain %0d, length %0d, %0d inversions, %0d bits checked, %0d wrong", chain,
               length[chain], inversions[chain], checked[chain], wrong[chain]);
    end
    if (errors != 0) begin
      $display("SCAN CHECK FAIL");
    end else begin
      $display("SCAN CHECK PASS");
    end
    $finish;
  end

endmodule
