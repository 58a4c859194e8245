`timescale 1ns / 1ps

module tile_regs_unit_tb;

  import polecat_pkg::*;

  localparam real CLK_PERIOD = 0.926;
  localparam int ACK_WAIT = 4;
  localparam int TIMEOUT_CYCLES = 2000;
  localparam logic [CHI2_W-1:0] ERROR_BIT = CHI2_W'(1);
  localparam logic [CHI2_W-1:0] SATURATED_BIT = CHI2_W'(4);
  localparam logic [11:0] STATUS_ALIAS = TILE_STATUS | 12'h800;
  localparam logic [11:0] UNMAPPED = 12'h0FF;

  logic clk = 1'b0;

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  // every input known from time 0, core reset held
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic cfg_req = 1'b0;
  logic cfg_write = 1'b0;
  logic [11:0] cfg_addr = '0;
  logic [CHI2_W-1:0] cfg_wdata = '0;
  logic cfg_run = 1'b0;
  logic busy = 1'b0;
  logic record_event = 1'b0;
  logic dropped_event = 1'b0;
  logic no_last_event = 1'b0;
  logic extra_segment_event = 1'b0;
  logic saturation_event = 1'b0;

  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic [CHI2_W-1:0] cut;
  logic [15:0] fraction;
  logic [15:0] slope_scale;
  logic [15:0] momentum_scale;
  logic [3*16-1:0] curvature;
  logic [3*16*WEIGHT_W-1:0] weight_table;

  tile_regs dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_run(cfg_run),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .busy(busy),
    .record_event(record_event),
    .dropped_event(dropped_event),
    .no_last_event(no_last_event),
    .extra_segment_event(extra_segment_event),
    .saturation_event(saturation_event),
    .cut(cut),
    .fraction(fraction),
    .slope_scale(slope_scale),
    .momentum_scale(momentum_scale),
    .curvature(curvature),
    .weight_table(weight_table)
  );

  int errors = 0;
  int checks = 0;

  function automatic void fail(string message);
    errors++;
    $error("tile regs unit: %s", message);
  endfunction

  // one acknowledge for each request
  int requests = 0;
  int acknowledges = 0;

  always @(posedge clk) begin
    if (cfg_req === 1'b1) begin
      requests <= requests + 1;
    end
    if (cfg_ack === 1'b1) begin
      acknowledges <= acknowledges + 1;
    end
  end

  // inputs change on the falling edge, and every task starts and ends on one
  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic drive_bus(input logic request, input logic write, input logic [11:0] address,
                           input logic [CHI2_W-1:0] data);
    cfg_req = request;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
  endtask

  // the request is a one-cycle pulse, and saturation_event may meet it
  task automatic access(input string step, input logic write, input logic [11:0] address,
                        input logic [CHI2_W-1:0] data, input bit with_event,
                        output logic [31:0] read_data);
    int waited = 1;

    drive_bus(1'b1, write, address, data);
    saturation_event = with_event;
    @(negedge clk);
    drive_bus(1'b0, 1'b0, '0, '0);
    saturation_event = 1'b0;

    while (cfg_ack !== 1'b1 && waited < ACK_WAIT) begin
      @(negedge clk);
      waited++;
    end
    read_data = cfg_rdata;
    if (cfg_ack !== 1'b1) begin
      fail($sformatf("%s: no acknowledge within %0d cycles of the request to %03h", step, ACK_WAIT, address));
      read_data = 'x;
    end
    @(negedge clk);
    if (cfg_ack !== 1'b0) begin
      fail($sformatf("%s: acknowledge longer than one cycle", step));
    end
  endtask

  task automatic write_register(input string step, input logic [11:0] address, input logic [CHI2_W-1:0] data,
                                input bit with_event = 1'b0);
    logic [31:0] read_data;

    access(step, 1'b1, address, data, with_event, read_data);
    checks++;
    if (read_data !== 32'd0) begin
      fail($sformatf("%s: write to %03h returned read data %08h", step, address, read_data));
    end
  endtask

  task automatic read_status(input string step, output logic [31:0] value,
                             input logic [CHI2_W-1:0] data = '0);
    access(step, 1'b0, TILE_STATUS, data, 1'b0, value);
  endtask

  // bit 1 follows busy, which the tests hold steady over each read
  task automatic check_status(input string step, input logic saturated, input logic refused = 1'b0,
                              input logic [CHI2_W-1:0] data = '0);
    logic [31:0] value;
    logic [31:0] expected;

    expected = {29'd0, saturated, busy, refused};
    read_status(step, value, data);
    checks++;
    if (value !== expected) begin
      fail($sformatf("%s: TILE_STATUS read %08h, expected %08h (saturated %0b)", step, value, expected, saturated));
    end
  endtask

  task automatic pulse_event(input int cycles = 1);
    saturation_event = 1'b1;
    idle(cycles);
    saturation_event = 1'b0;
  endtask

  task automatic set_flag(input string step);
    pulse_event();
    check_status({step, ", set beforehand"}, 1'b1);
  endtask

  task automatic clear_flag(input string step);
    write_register(step, TILE_STATUS, SATURATED_BIT);
    check_status({step, ", cleared beforehand"}, 1'b0);
  endtask

  // a clear at cycle 0 and an event at cycle offset, one request in all
  task automatic clear_beside_event(input string step, input int offset);
    for (int cycle = -1; cycle <= 2; cycle++) begin
      if (cycle == 0) begin
        drive_bus(1'b1, 1'b1, TILE_STATUS, SATURATED_BIT);
      end else begin
        drive_bus(1'b0, 1'b0, '0, '0);
      end
      saturation_event = cycle == offset;
      @(negedge clk);
    end
    drive_bus(1'b0, 1'b0, '0, '0);
    saturation_event = 1'b0;
  endtask

  // the core reset is synchronous: held low over the given number of rising edges
  task automatic core_reset(input int edges);
    rst_n = 1'b0;
    idle(edges);
    rst_n = 1'b1;
  endtask

  initial begin
    #(CLK_PERIOD * TIMEOUT_CYCLES);
    $fatal(1, "tile regs unit: timeout after %0d cycles", TIMEOUT_CYCLES);
  end

  initial begin
    logic [31:0] value;

    // first read after reset
    @(negedge clk);
    core_reset(4);
    check_status("first read after reset", 1'b0);
    idle(10);
    check_status("quiet after reset", 1'b0);

    // set
    pulse_event();
    check_status("set by one event", 1'b1);
    clear_flag("set held over cycles");
    pulse_event(5);
    check_status("set held over cycles", 1'b1);

    // sticky
    idle(50);
    check_status("sticky over idle cycles", 1'b1);
    check_status("sticky over a second read", 1'b1);
    check_status("read with write data bit 2 set", 1'b1, 1'b0, SATURATED_BIT);
    check_status("after a read with write data bit 2 set", 1'b1);

    // writes that leave the flag
    drive_bus(1'b0, 1'b1, TILE_STATUS, SATURATED_BIT);
    idle(3);
    drive_bus(1'b0, 1'b0, '0, '0);
    check_status("write fields without a request", 1'b1);
    write_register("write of 0", TILE_STATUS, '0);
    check_status("write of 0", 1'b1);
    write_register("write of bit 0 alone", TILE_STATUS, ERROR_BIT);
    check_status("write of bit 0 alone", 1'b1);
    write_register("write of every bit but 2", TILE_STATUS, ~SATURATED_BIT);
    check_status("write of every bit but 2", 1'b1);
    write_register("bit 2 to TILE_EVENTS", TILE_EVENTS, SATURATED_BIT);
    check_status("bit 2 to TILE_EVENTS", 1'b1);
    write_register("bit 2 to an unmapped offset", UNMAPPED, SATURATED_BIT);
    check_status("bit 2 to an unmapped offset", 1'b1);
    write_register("bit 2 to an alias of TILE_STATUS", STATUS_ALIAS, SATURATED_BIT);
    check_status("bit 2 to an alias of TILE_STATUS", 1'b1);

    // clear while stopped
    write_register("clear while stopped", TILE_STATUS, SATURATED_BIT);
    check_status("clear while stopped", 1'b0);
    idle(5);
    check_status("stays clear", 1'b0);
    pulse_event();
    check_status("set again after a clear", 1'b1);

    // clear while running
    cfg_run = 1'b1;
    write_register("clear while running", TILE_STATUS, SATURATED_BIT);
    check_status("clear while running", 1'b0);
    set_flag("clear while running and busy");
    busy = 1'b1;
    write_register("clear while running and busy", TILE_STATUS, SATURATED_BIT);
    check_status("clear while running and busy", 1'b0);
    set_flag("clear with bit 0 while running and busy");
    write_register("clear with bit 0 while running and busy", TILE_STATUS, SATURATED_BIT | ERROR_BIT);
    check_status("clear with bit 0 while running and busy", 1'b0);
    busy = 1'b0;
    cfg_run = 1'b0;

    // set and clear on one cycle
    clear_flag("set and clear on one cycle from clear");
    write_register("set and clear on one cycle from clear", TILE_STATUS, SATURATED_BIT, 1'b1);
    check_status("set and clear on one cycle from clear", 1'b1);
    write_register("set and clear on one cycle from set", TILE_STATUS, SATURATED_BIT, 1'b1);
    check_status("set and clear on one cycle from set", 1'b1);
    cfg_run = 1'b1;
    busy = 1'b1;
    write_register("set and clear on one cycle while running", TILE_STATUS, SATURATED_BIT, 1'b1);
    check_status("set and clear on one cycle while running", 1'b1);
    busy = 1'b0;
    cfg_run = 1'b0;
    write_register("clear after the meeting", TILE_STATUS, SATURATED_BIT);
    check_status("clear after the meeting", 1'b0);

    // event one cycle either side of a clear
    clear_beside_event("event one cycle before a clear", -1);
    check_status("event one cycle before a clear", 1'b0);
    clear_beside_event("set and clear on one cycle, alone on the bus", 0);
    check_status("set and clear on one cycle, alone on the bus", 1'b1);
    clear_beside_event("event one cycle after a clear", 1);
    check_status("event one cycle after a clear", 1'b1);

    // core reset
    core_reset(1);
    check_status("first read after a one-edge reset", 1'b0);
    set_flag("first read after a long reset");
    core_reset(20);
    check_status("first read after a long reset", 1'b0);
    pulse_event();
    check_status("set after a reset", 1'b1);

    // the reset is sampled at the clock edge alone, so a pulse that falls
    // and rises between two edges leaves the flag
    #(CLK_PERIOD / 8.0);
    rst_n = 1'b0;
    #(CLK_PERIOD / 4.0);
    rst_n = 1'b1;
    @(negedge clk);
    check_status("reset pulse between edges", 1'b1);

    // result
    idle(2);
    if (requests != acknowledges) begin
      fail($sformatf("%0d requests, %0d acknowledges", requests, acknowledges));
    end
    if (errors == 0) begin
      $display("tile regs unit: %0d checks, %0d requests", checks, requests);
      $display("TILE REGS UNIT PASS");
    end else begin
      $display("TILE REGS UNIT FAIL: %0d of %0d checks", errors, checks);
      $fatal(1, "tile regs unit: %0d errors", errors);
    end
    $finish;
  end

endmodule
