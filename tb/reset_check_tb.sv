`timescale 1ns / 1ps

module reset_check_tb;

  import polecat_pkg::*;

  localparam real CLK_PERIOD = 0.926;
  localparam real REG_CLK_PERIOD = 10.0;
  localparam int UNSET_CYCLES = 12;
  localparam int PORT_RESET_CYCLES = 4;
  localparam int CORE_RESET_CYCLES = 60;
  localparam int IDLE_CYCLES = 400;
  localparam int REPORTED_ERRORS = 10;

  // clocks, reg_clk started apart from clk
  logic clk = 1'b0;
  logic reg_clk = 1'b0;

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #(REG_CLK_PERIOD / 7.0);
    forever begin
      #(REG_CLK_PERIOD / 2.0);
      reg_clk = ~reg_clk;
    end
  end

  // every input known from time 0, resets released
  logic rst_n = 1'b1;
  logic reg_rst_n = 1'b1;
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

  // a reset asserts at once, so each domain is judged from the first edge
  // of its clock after its reset pin falls. the top's reg_clk chain is
  // judged with reg_ack, every other scan output with the clk domain.
  bit core_judged = 1'b0;
  bit port_judged = 1'b0;
  int core_samples = 0;
  int port_samples = 0;
  int unknown_samples = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      core_judged <= 1'b1;
    end
  end

  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      port_judged <= 1'b1;
    end
  end

  function automatic void judge(string name, logic [SCAN_CHAINS-1:0] value);
    if ($isunknown(value)) begin
      unknown_samples++;
      if (unknown_samples <= REPORTED_ERRORS) begin
        $error("%0.3f ns: %s is %0b after reset", $realtime, name, value);
      end
    end
  endfunction

  always @(negedge clk) begin
    if (core_judged) begin
      core_samples++;
      judge("cand_valid", SCAN_CHAINS'(cand_valid));
      judge("cand_last", SCAN_CHAINS'(cand_last));
      judge("scan_out[32:0]", SCAN_CHAINS'(scan_out[SCAN_CHAINS-2:0]));
    end
  end

  always @(negedge reg_clk) begin
    if (port_judged) begin
      port_samples++;
      judge("reg_ack", SCAN_CHAINS'(reg_ack));
      judge("scan_out[33]", SCAN_CHAINS'(scan_out[SCAN_CHAINS-1]));
    end
  end

  // +min_reset=N,M holds rst_n low for exactly N rising edges of clk and
  // reg_rst_n for exactly M of reg_clk, each counted from its own fall; the
  // specification's minimum is 4 and 2
  int min_core_edges = 0;
  int min_port_edges = 0;
  bit min_reset = 1'b0;

  initial begin
    string arg;
    if ($value$plusargs("min_reset=%s", arg)) begin
      if ($sscanf(arg, "%d,%d", min_core_edges, min_port_edges) != 2
          || min_core_edges < 1 || min_port_edges < 1) begin
        $error("reset check: +min_reset=%s is not two edge counts", arg);
        $display("RESET CHECK FAIL");
        $finish;
      end
      min_reset = 1'b1;
    end
  end

  // from the unset state through both resets, then idle
  initial begin
    #0;
    repeat (UNSET_CYCLES) @(posedge clk);
    #(CLK_PERIOD / 4.0);
    rst_n = 1'b0;
    if (min_reset) begin
      fork
        begin
          repeat (min_core_edges) @(posedge clk);
          #(CLK_PERIOD / 3.0);
          rst_n = 1'b1;
        end
        begin
          #(CLK_PERIOD * 3.3);
          reg_rst_n = 1'b0;
          repeat (min_port_edges) @(posedge reg_clk);
          #(REG_CLK_PERIOD / 3.0);
          reg_rst_n = 1'b1;
        end
      join
      $display("reset check: rst_n held for %0d clk edges, reg_rst_n for %0d reg_clk edges",
               min_core_edges, min_port_edges);
    end else begin
      #(CLK_PERIOD * 3.3);
      reg_rst_n = 1'b0;

      repeat (PORT_RESET_CYCLES) @(posedge reg_clk);
      #(REG_CLK_PERIOD / 3.0);
      reg_rst_n = 1'b1;

      repeat (CORE_RESET_CYCLES) @(posedge clk);
      #(CLK_PERIOD / 3.0);
      rst_n = 1'b1;
    end

    repeat (IDLE_CYCLES) @(posedge clk);

    $display("reset check: %0d clk samples, %0d reg_clk samples, %0d unknown", core_samples,
             port_samples, unknown_samples);
    if (core_samples < IDLE_CYCLES || port_samples < (min_reset ? min_port_edges : PORT_RESET_CYCLES)) begin
      $error("reset check: too few samples, a reset never reached its domain");
      $display("RESET CHECK FAIL");
    end else if (unknown_samples != 0) begin
      $display("RESET CHECK FAIL");
    end else begin
      $display("RESET CHECK PASS");
    end
    $finish;
  end

endmodule
