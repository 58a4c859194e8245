`timescale 1ns / 1ps

module cfg_bus_unit_tb;

  import polecat_pkg::*;

  localparam real CLK_PERIOD = 0.926;
  localparam int TILE_LATENCY = 3;
  localparam int TOP_LATENCY = 1;
  localparam int REQUEST_WAIT = 2;
  localparam int DONE_AFTER_ACK = 2;
  localparam int DONE_WAIT = 16;
  localparam int TIMEOUT_CYCLES = 4000;
  localparam logic [3:0] REGION_UNMAPPED = 4'hA;

  logic clk = 1'b0;

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  // every input known from time 0, reset held
  logic rst_n = 1'b0;
  logic access_valid = 1'b0;
  logic access_write = 1'b0;
  logic [15:0] access_addr = '0;
  logic [31:0] access_wdata = '0;
  logic top_ack = 1'b0;
  logic [31:0] top_rdata = '0;
  logic [NUM_TILES-1:0] cfg_ack = '0;
  logic [NUM_TILES-1:0][31:0] cfg_rdata = '0;

  logic access_done;
  logic [31:0] access_rdata;
  logic top_req;
  logic [NUM_TILES-1:0] cfg_req;
  logic cfg_write;
  logic [11:0] cfg_addr;
  logic [31:0] cfg_wdata;

  cfg_bus dut (
    .clk(clk),
    .rst_n(rst_n),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .access_done(access_done),
    .access_rdata(access_rdata),
    .top_req(top_req),
    .top_ack(top_ack),
    .top_rdata(top_rdata),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata)
  );

  int errors = 0;
  int checks = 0;

  function automatic void fail(string message);
    errors++;
    $error("cfg bus unit: %s", message);
  endfunction

  function automatic void check(bit condition, string message);
    checks++;
    if (!condition) begin
      fail(message);
    end
  endfunction

  // register contents of the tile and top models
  logic [31:0] tile_memory [logic [14:0]];

  function automatic logic [31:0] tile_value(input int tile, input logic [11:0] offset);
    logic [14:0] key;

    key = {3'(tile), offset};
    if (tile_memory.exists(key)) begin
      return tile_memory[key];
    end
    return {4'(tile + 1), 4'hC, 12'h000, offset};
  endfunction

  function automatic logic [31:0] top_value(input logic [11:0] offset);
    return {16'hA5C3, 4'h0, offset};
  endfunction

  // what a responder drives on its read data outside its acknowledge
  function automatic logic [31:0] idle_data(input int tile);
    return {16'hDEAD, 12'h000, 4'(tile)};
  endfunction

  // tile and top models, sampled at the rising edge
  int cycle = 0;
  int tile_latency [NUM_TILES];
  int tile_countdown [NUM_TILES];
  int tile_requests [NUM_TILES];
  int tile_request_cycle [NUM_TILES];
  int tile_ack_cycle [NUM_TILES];
  logic tile_write [NUM_TILES];
  logic [11:0] tile_addr [NUM_TILES];
  logic [31:0] tile_wdata [NUM_TILES];
  int top_latency = TOP_LATENCY;
  int top_countdown = 0;
  int top_requests = 0;
  int top_request_cycle = 0;
  int top_ack_cycle = 0;
  logic top_write;
  logic [11:0] top_offset;

  // access_done monitor
  bit pending = 1'b0;
  bit done_before = 1'b0;
  int accesses = 0;
  int dones = 0;
  int done_cycle = 0;
  logic [31:0] done_rdata;

  initial begin
    for (int tile = 0; tile < NUM_TILES; tile++) begin
      tile_latency[tile] = TILE_LATENCY;
      tile_countdown[tile] = 0;
      tile_requests[tile] = 0;
      tile_request_cycle[tile] = 0;
      tile_ack_cycle[tile] = 0;
    end
  end

  always @(posedge clk) begin
    cycle++;
    if (rst_n === 1'b1) begin
      for (int tile = 0; tile < NUM_TILES; tile++) begin
        if (cfg_ack[tile] === 1'b1) begin
          tile_ack_cycle[tile] = cycle;
        end
        if (cfg_req[tile] === 1'b1) begin
          if (tile_countdown[tile] > 0) begin
            fail($sformatf("request to tile %0d while its last one is in flight", tile));
          end
          tile_requests[tile]++;
          tile_request_cycle[tile] = cycle;
          tile_write[tile] = cfg_write;
          tile_addr[tile] = cfg_addr;
          tile_wdata[tile] = cfg_wdata;
          if (cfg_write === 1'b1) begin
            tile_memory[{3'(tile), cfg_addr}] = cfg_wdata;
          end
          tile_countdown[tile] = tile_latency[tile];
        end else if (cfg_req[tile] !== 1'b0) begin
          fail($sformatf("cfg_req[%0d] unknown", tile));
        end
      end

      // the top registers take the access fields straight from the bus input
      if (top_ack === 1'b1) begin
        top_ack_cycle = cycle;
      end
      if (top_req === 1'b1) begin
        if (top_countdown > 0) begin
          fail("request to the top registers while the last one is in flight");
        end
        top_requests++;
        top_request_cycle = cycle;
        top_write = access_write;
        top_offset = access_addr[11:0];
        top_countdown = top_latency;
      end else if (top_req !== 1'b0) begin
        fail("top_req unknown");
      end

      if (access_done === 1'b1) begin
        if (done_before) begin
          fail("access_done longer than one cycle");
        end else if (!pending) begin
          fail("access_done with no access in flight");
        end
        dones++;
        done_cycle = cycle;
        done_rdata = access_rdata;
        pending = 1'b0;
      end else if (access_done !== 1'b0) begin
        fail("access_done unknown");
      end
      done_before = access_done === 1'b1;
    end
  end

  // acknowledges are one-cycle pulses, read data is valid with them alone
  always @(negedge clk) begin
    for (int tile = 0; tile < NUM_TILES; tile++) begin
      cfg_ack[tile] = 1'b0;
      cfg_rdata[tile] = idle_data(tile);
      if (tile_countdown[tile] > 0) begin
        tile_countdown[tile]--;
        if (tile_countdown[tile] == 0) begin
          cfg_ack[tile] = 1'b1;
          cfg_rdata[tile] = tile_write[tile] ? 32'd0 : tile_value(tile, tile_addr[tile]);
        end
      end
    end

    top_ack = 1'b0;
    top_rdata = idle_data(15);
    if (top_countdown > 0) begin
      top_countdown--;
      if (top_countdown == 0) begin
        top_ack = 1'b1;
        top_rdata = top_write ? 32'd0 : top_value(top_offset);
      end
    end
  end

  function automatic int total_requests();
    int total = top_requests;

    for (int tile = 0; tile < NUM_TILES; tile++) begin
      total += tile_requests[tile];
    end
    return total;
  endfunction

  // inputs change on the falling edge, and every task starts and ends on one
  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // the fields move on every cycle with access_valid low
  task automatic wander(input int cycles, input int seed);
    for (int count = 0; count < cycles; count++) begin
      access_write = ~access_write;
      access_addr = {4'(count + seed), 12'((count + seed) * 37)};
      access_wdata = 32'(count + seed) * 32'h0101_0101;
      @(negedge clk);
    end
  endtask

  // with move set, the fields turn into a write to moved_address once access_valid falls
  task automatic access(input string step, input logic write, input logic [15:0] address,
                        input logic [31:0] data, output logic [31:0] read_data,
                        input bit move = 1'b0, input logic [15:0] moved_address = '0);
    logic [3:0] region;
    logic [NUM_TILES-1:0] expected_tiles;
    bit expect_top;
    logic [31:0] expected_data;
    int tile_before [NUM_TILES];
    int top_before;
    int dones_before;
    int start;
    int last_ack;
    int first_request;
    bit answered = 1'b1;
    int waited = 0;

    // responders and read data from the register map
    region = address[15:12];
    expected_tiles = '0;
    expect_top = 1'b0;
    expected_data = '0;
    if (region == REGION_TOP) begin
      expect_top = 1'b1;
      if (!write) begin
        expected_data = top_value(address[11:0]);
      end
    end else if (region <= 4'(NUM_TILES)) begin
      expected_tiles[region - 4'd1] = 1'b1;
      if (!write) begin
        expected_data = tile_value(region - 4'd1, address[11:0]);
      end
    end else if (region == REGION_BROADCAST && write) begin
      expected_tiles = '1;
    end

    for (int tile = 0; tile < NUM_TILES; tile++) begin
      tile_before[tile] = tile_requests[tile];
    end
    top_before = top_requests;
    dones_before = dones;

    access_valid = 1'b1;
    access_write = write;
    access_addr = address;
    access_wdata = data;
    pending = 1'b1;
    accesses++;
    @(negedge clk);
    access_valid = 1'b0;
    start = cycle;
    if (move) begin
      access_write = 1'b1;
      access_addr = moved_address;
      access_wdata = ~data;
    end

    while (dones == dones_before && waited < DONE_WAIT) begin
      @(negedge clk);
      waited++;
    end
    checks++;
    if (dones == dones_before) begin
      fail($sformatf("%s: no access_done within %0d cycles of the access to %04h", step, DONE_WAIT, address));
      pending = 1'b0;
      read_data = 'x;
    end else begin
      read_data = done_rdata;

      // requests
      for (int tile = 0; tile < NUM_TILES; tile++) begin
        check(tile_requests[tile] - tile_before[tile] == int'(expected_tiles[tile]),
              $sformatf("%s: %0d requests to tile %0d, expected %0d", step, tile_requests[tile] - tile_before[tile],
                        tile, expected_tiles[tile]));
      end
      check(top_requests - top_before == int'(expect_top),
            $sformatf("%s: %0d requests to the top registers, expected %0d", step, top_requests - top_before,
                      expect_top));

      // fields seen by the tiles, and one request cycle for all of them
      first_request = -1;
      last_ack = start;
      for (int tile = 0; tile < NUM_TILES; tile++) begin
        if (expected_tiles[tile] && tile_requests[tile] > tile_before[tile]) begin
          check(tile_write[tile] === write && tile_addr[tile] === address[11:0]
                && (!write || tile_wdata[tile] === data),
                $sformatf("%s: tile %0d saw write %0b, offset %03h, data %08h", step, tile, tile_write[tile],
                          tile_addr[tile], tile_wdata[tile]));
          check(tile_request_cycle[tile] > start && tile_request_cycle[tile] <= start + REQUEST_WAIT,
                $sformatf("%s: request to tile %0d %0d cycles after the access", step, tile,
                          tile_request_cycle[tile] - start));
          if (first_request < 0) begin
            first_request = tile_request_cycle[tile];
          end
          check(tile_request_cycle[tile] == first_request,
                $sformatf("%s: request to tile %0d on cycle %0d, to the first tile on %0d", step, tile,
                          tile_request_cycle[tile], first_request));
          answered &= tile_ack_cycle[tile] > tile_request_cycle[tile];
          check(tile_ack_cycle[tile] > tile_request_cycle[tile],
                $sformatf("%s: access_done before tile %0d acknowledged", step, tile));
          if (tile_ack_cycle[tile] > last_ack) begin
            last_ack = tile_ack_cycle[tile];
          end
        end
      end
      if (expect_top && top_requests > top_before) begin
        answered &= top_ack_cycle > top_request_cycle;
        check(top_ack_cycle > top_request_cycle,
              $sformatf("%s: access_done before the top registers acknowledged", step));
        if (top_ack_cycle > last_ack) begin
          last_ack = top_ack_cycle;
        end
      end

      // done after the last acknowledge, or after the access when no one answers
      if (answered) begin
        check(done_cycle > last_ack && done_cycle - last_ack <= DONE_AFTER_ACK,
            $sformatf("%s: access_done %0d cycles after the last acknowledge, expected 1 to %0d", step,
                      done_cycle - last_ack, DONE_AFTER_ACK));
      end

      check(read_data === expected_data,
            $sformatf("%s: access to %04h returned %08h, expected %08h", step, address, read_data, expected_data));
    end
  endtask

  task automatic write_register(input string step, input logic [15:0] address, input logic [31:0] data);
    logic [31:0] read_data;

    access(step, 1'b1, address, data, read_data);
  endtask

  task automatic read_register(input string step, input logic [15:0] address);
    logic [31:0] read_data;

    access(step, 1'b0, address, 32'hFFFF_FFFF, read_data);
  endtask

  function automatic logic [15:0] tile_address(input int tile, input logic [11:0] offset);
    return {4'(tile + 1), offset};
  endfunction

  task automatic check_quiet(input string step, input int requests_before, input int dones_before);
    check(total_requests() == requests_before && dones == dones_before,
          $sformatf("%s: %0d requests and %0d access_done pulses with no access", step,
                    total_requests() - requests_before, dones - dones_before));
  endtask

  initial begin
    #(CLK_PERIOD * TIMEOUT_CYCLES);
    $fatal(1, "cfg bus unit: timeout after %0d cycles", TIMEOUT_CYCLES);
  end

  initial begin
    logic [31:0] read_data;
    int requests_before;
    int dones_before;

    // reset
    @(negedge clk);
    idle(4);
    rst_n = 1'b1;
    check(cfg_req === '0 && top_req === 1'b0 && access_done === 1'b0,
          $sformatf("after reset: cfg_req %02h, top_req %0b, access_done %0b", cfg_req, top_req, access_done));

    // fields without access_valid
    requests_before = total_requests();
    dones_before = dones;
    wander(12, 0);
    idle(TILE_LATENCY + DONE_AFTER_ACK);
    check_quiet("fields without access_valid", requests_before, dones_before);

    // tile reads and writes
    for (int tile = 0; tile < NUM_TILES; tile++) begin
      read_register($sformatf("first read of tile %0d", tile), tile_address(tile, TILE_STATUS));
      idle(1);
    end
    for (int tile = 0; tile < NUM_TILES; tile++) begin
      write_register($sformatf("write to tile %0d", tile), tile_address(tile, TILE_CUT),
                     {12'h000, 4'(tile), 16'h0F00} | 32'hC000_0000);
      idle(2);
    end
    for (int tile = 0; tile < NUM_TILES; tile++) begin
      read_register($sformatf("read back of tile %0d", tile), tile_address(tile, TILE_CUT));
      idle(1);
    end
    write_register("write to the table of tile 6", tile_address(6, TILE_TABLE_BASE + 12'h02F), 32'h0000_1234);
    read_register("read back of the table of tile 6", tile_address(6, TILE_TABLE_BASE + 12'h02F));
    read_register("read of the table of tile 5 beside it", tile_address(5, TILE_TABLE_BASE + 12'h02F));

    // top registers
    read_register("read of TOP_IDENTITY", {REGION_TOP, TOP_IDENTITY});
    idle(1);
    write_register("write to TOP_CONTROL", {REGION_TOP, TOP_CONTROL}, 32'h0000_0001);
    idle(1);
    read_register("read of TOP_STATUS", {REGION_TOP, TOP_STATUS});
    top_latency = 5;
    read_register("read of the top registers, acknowledged late", {REGION_TOP, TOP_DUPLICATE_WINDOW});
    write_register("write to the top registers, acknowledged late", {REGION_TOP, TOP_CHIP_NUMBER}, 32'h3);
    top_latency = TOP_LATENCY;
    idle(1);

    // unmapped regions
    for (int region = NUM_TILES + 1; region < REGION_BROADCAST; region++) begin
      read_register($sformatf("read of unmapped region %0d", region), {4'(region), 12'h011});
      write_register($sformatf("write to unmapped region %0d", region), {4'(region), 12'h011}, 32'h5555_AAAA);
    end

    // broadcast
    write_register("broadcast write", {REGION_BROADCAST, TILE_FRACTION}, 32'h0000_6000);
    idle(1);
    for (int tile = 0; tile < NUM_TILES; tile++) begin
      read_register($sformatf("read back of a broadcast write in tile %0d", tile), tile_address(tile, TILE_FRACTION));
    end
    read_register("broadcast read", {REGION_BROADCAST, TILE_FRACTION});
    idle(1);

    // read data cleared between accesses
    read_register("tile read before an unmapped read", tile_address(3, TILE_EVENTS));
    read_register("unmapped read after a tile read", {REGION_UNMAPPED, TILE_EVENTS});
    read_register("top read before a broadcast read", {REGION_TOP, TOP_IDENTITY});
    read_register("broadcast read after a top read", {REGION_BROADCAST, TILE_EVENTS});
    read_register("tile read before a tile write", tile_address(4, TILE_EVENTS));
    write_register("tile write after a tile read", tile_address(4, TILE_CURVATURE_1), 32'h0000_8001);

    // acknowledge timing
    tile_latency[2] = 7;
    read_register("read of a slow tile", tile_address(2, TILE_NO_LAST));
    write_register("write to a slow tile", tile_address(2, TILE_CURVATURE_2), 32'h0000_7FFF);
    tile_latency[2] = TILE_LATENCY;
    tile_latency = '{5, 3, 9, 4, 3, 6, 8, 4};
    write_register("broadcast write, acknowledged on different cycles", {REGION_BROADCAST, TILE_SLOPE_SCALE},
                   32'h0000_2400);
    for (int tile = 0; tile < NUM_TILES; tile++) begin
      tile_latency[tile] = TILE_LATENCY;
    end
    read_register("read back after acknowledges on different cycles", tile_address(7, TILE_SLOPE_SCALE));

    // back to back
    read_register("back to back, tile read", tile_address(0, TILE_CUT));
    write_register("back to back, top write", {REGION_TOP, TOP_DUPLICATE_WINDOW}, 32'h0000_0A05);
    read_register("back to back, unmapped read", {REGION_UNMAPPED, 12'h000});
    write_register("back to back, broadcast write", {REGION_BROADCAST, TILE_MOMENTUM_SCALE}, 32'h0000_4100);
    read_register("back to back, tile read after a broadcast", tile_address(1, TILE_MOMENTUM_SCALE));
    idle(2);

    // The fields may change once access_valid has fallen, and the access
    // must go on to the address that came with it.
    access("fields changed under a tile read, to another tile", 1'b0, tile_address(2, TILE_CUT), 32'h0,
           read_data, 1'b1, tile_address(5, TILE_CUT));
    idle(1);
    access("fields changed under a tile read, to an unmapped region", 1'b0, tile_address(4, TILE_CUT), 32'h0,
           read_data, 1'b1, {REGION_UNMAPPED, TILE_CUT});
    idle(1);
    access("fields changed under a tile read, to the top registers", 1'b0, tile_address(1, TILE_CUT), 32'h0,
           read_data, 1'b1, {REGION_TOP, TOP_CONTROL});
    idle(1);
    access("fields changed under a broadcast write", 1'b1, {REGION_BROADCAST, TILE_CURVATURE_0}, 32'h0000_0123,
           read_data, 1'b1, tile_address(3, TILE_CURVATURE_0));
    idle(1);
    read_register("tile 5 after the fields moved to it", tile_address(5, TILE_CUT));
    read_register("tile 3 after a broadcast write with moved fields", tile_address(3, TILE_CURVATURE_0));

    // fields without access_valid after all the accesses
    requests_before = total_requests();
    dones_before = dones;
    wander(12, 5);
    idle(TILE_LATENCY + DONE_AFTER_ACK);
    check_quiet("fields without access_valid after accesses", requests_before, dones_before);

    // result
    idle(2);
    check(dones == accesses, $sformatf("%0d accesses, %0d access_done pulses", accesses, dones));
    if (errors == 0) begin
      $display("cfg bus unit: %0d checks, %0d accesses, %0d requests", checks, accesses, total_requests());
      $display("CFG BUS UNIT PASS");
    end else begin
      $display("CFG BUS UNIT FAIL: %0d errors in %0d checks", errors, checks);
      $fatal(1, "cfg bus unit: %0d errors", errors);
    end
    $finish;
  end

endmodule
