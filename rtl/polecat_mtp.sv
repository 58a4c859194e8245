module polecat_mtp
  import polecat_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic [NUM_TILES-1:0]            seg_valid,
  input  logic [NUM_TILES*64-1:0]         seg_data,
  input  logic [NUM_TILES*CROSSING_W-1:0] seg_crossing,
  output logic                            cand_valid,
  output logic                            cand_last,
  output logic [63:0]                     cand_data,
  output logic [CROSSING_W-1:0]           cand_crossing,
  input  logic                            reg_clk,
  input  logic                            reg_rst_n,
  input  logic                            reg_req,
  input  logic                            reg_write,
  input  logic [15:0]                     reg_addr,
  input  logic [31:0]                     reg_wdata,
  output logic                            reg_ack,
  output logic [31:0]                     reg_rdata,
  input  logic                            scan_en,
  input  logic                            scan_mode,
  input  logic [SCAN_CHAINS-1:0]          scan_in,
  output logic [SCAN_CHAINS-1:0]          scan_out
);

  logic core_rst_n;
  logic port_rst_n;
  logic tile_rst_n;
  logic tile_run;

  logic [NUM_TILES-1:0][SEG_LAST_BIT:0] segment_word;
  logic [NUM_TILES-1:0]                 tile_seg_valid;
  logic [NUM_TILES-1:0][SEG_LAST_BIT:0] tile_seg_data;
  logic [NUM_TILES-1:0][CROSSING_W-1:0] tile_seg_crossing;
  logic                                 open_valid;
  logic [CROSSING_W-1:0]                open_crossing;
  logic                                 ingress_busy;

  logic [NUM_TILES-1:0]                 tile_cand_valid;
  logic [NUM_TILES-1:0]                 tile_cand_last;
  logic [NUM_TILES-1:0][31:0]           tile_cand_data;
  logic [NUM_TILES-1:0][CROSSING_W-1:0] tile_cand_crossing;

  logic [NUM_TILES-1:0]                 cfg_req;
  logic                                 cfg_write;
  logic [11:0]                          cfg_addr;
  logic [31:0]                          cfg_wdata;
  logic [NUM_TILES-1:0]                 cfg_ack;
  logic [NUM_TILES-1:0][31:0]           cfg_rdata;

  logic        access_valid;
  logic        access_write;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;
  logic        access_done;
  logic [31:0] access_rdata;
  logic        top_req;
  logic        top_ack;
  logic [31:0] top_rdata;

  logic        run;
  logic [1:0]  chip_number;
  logic [7:0]  position_window;
  logic [7:0]  momentum_window;
  logic        merge_busy;
  logic        crossing_sent;
  logic [3:0]  late_records;
  logic [3:0]  absent_records;
  logic [5:0]  duplicates;
  logic [3:0]  flagged_records;

  // resets
  reset_sync u_core_reset (
    .clk(clk),
    .rst_in_n(rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(core_rst_n)
  );

  reset_sync u_port_reset (
    .clk(reg_clk),
    .rst_in_n(reg_rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(port_rst_n)
  );

  // one register drives every tile, so all tiles leave reset together
  always_ff @(posedge clk) begin
    tile_rst_n <= core_rst_n;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      tile_run <= 1'b0;
    end else begin
      tile_run <= run;
    end
  end

  // segment ingress, reserved word bits stay at zero
  always_comb begin
    for (int sector = 0; sector < NUM_TILES; sector++) begin
      segment_word[sector] = seg_data[64 * sector +: SEG_LAST_BIT + 1];
    end
  end

  seg_ingress u_seg_ingress (
    .clk(clk),
    .rst_n(core_rst_n),
    .run(run),
    .seg_valid(seg_valid),
    .seg_data(segment_word),
    .seg_crossing(seg_crossing),
    .tile_seg_valid(tile_seg_valid),
    .tile_seg_data(tile_seg_data),
    .tile_seg_crossing(tile_seg_crossing),
    .open_valid(open_valid),
    .open_crossing(open_crossing),
    .busy(ingress_busy)
  );

  // register port and configuration bus
  reg_port u_reg_port (
    .reg_clk(reg_clk),
    .reg_rst_n(port_rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .clk(clk),
    .rst_n(core_rst_n),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .access_done(access_done),
    .access_rdata(access_rdata)
  );

  cfg_bus u_cfg_bus (
    .clk(clk),
    .rst_n(core_rst_n),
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

  top_regs u_top_regs (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .req(top_req),
    .write(access_write),
    .offset(access_addr[11:0]),
    .wdata(access_wdata[15:0]),
    .ack(top_ack),
    .rdata(top_rdata),
    .in_flight(ingress_busy | merge_busy),
    .crossing_sent(crossing_sent),
    .late_records(late_records),
    .absent_records(absent_records),
    .duplicates(duplicates),
    .flagged_records(flagged_records),
    .run(run),
    .chip_number(chip_number),
    .position_window(position_window),
    .momentum_window(momentum_window)
  );

  // candidate merge
  cand_merge u_cand_merge (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .open_valid(open_valid),
    .open_crossing(open_crossing),
    .chip_number(chip_number),
    .position_window(position_window),
    .momentum_window(momentum_window),
    .tile_cand_valid(tile_cand_valid),
    .tile_cand_last(tile_cand_last),
    .tile_cand_data(tile_cand_data),
    .tile_cand_crossing(tile_cand_crossing),
    .cand_valid(cand_valid),
    .cand_last(cand_last),
    .cand_data(cand_data),
    .cand_crossing(cand_crossing),
    .crossing_sent(crossing_sent),
    .late_records(late_records),
    .absent_records(absent_records),
    .duplicates(duplicates),
    .flagged_records(flagged_records),
    .busy(merge_busy)
  );

  // tiles
  polecat_tile u_tile_0 (
    .clk(clk),
    .rst_n(tile_rst_n),
    .seg_valid(tile_seg_valid[0]),
    .seg_data({{(63 - SEG_LAST_BIT){1'b0}}, tile_seg_data[0]}),
    .seg_crossing(tile_seg_crossing[0]),
    .cand_valid(tile_cand_valid[0]),
    .cand_last(tile_cand_last[0]),
    .cand_data(tile_cand_data[0]),
    .cand_crossing(tile_cand_crossing[0]),
    .cfg_req(cfg_req[0]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_run(tile_run),
    .cfg_ack(cfg_ack[0]),
    .cfg_rdata(cfg_rdata[0]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[0 +: TILE_CHAINS]),
    .scan_out(scan_out[0 +: TILE_CHAINS])
  );

  polecat_tile u_tile_1 (
    .clk(clk),
    .rst_n(tile_rst_n),
    .seg_valid(tile_seg_valid[1]),
    .seg_data({{(63 - SEG_LAST_BIT){1'b0}}, tile_seg_data[1]}),
    .seg_crossing(tile_seg_crossing[1]),
    .cand_valid(tile_cand_valid[1]),
    .cand_last(tile_cand_last[1]),
    .cand_data(tile_cand_data[1]),
    .cand_crossing(tile_cand_crossing[1]),
    .cfg_req(cfg_req[1]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_run(tile_run),
    .cfg_ack(cfg_ack[1]),
    .cfg_rdata(cfg_rdata[1]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[4 +: TILE_CHAINS]),
    .scan_out(scan_out[4 +: TILE_CHAINS])
  );

  polecat_tile u_tile_2 (
    .clk(clk),
    .rst_n(tile_rst_n),
    .seg_valid(tile_seg_valid[2]),
    .seg_data({{(63 - SEG_LAST_BIT){1'b0}}, tile_seg_data[2]}),
    .seg_crossing(tile_seg_crossing[2]),
    .cand_valid(tile_cand_valid[2]),
    .cand_last(tile_cand_last[2]),
    .cand_data(tile_cand_data[2]),
    .cand_crossing(tile_cand_crossing[2]),
    .cfg_req(cfg_req[2]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_run(tile_run),
    .cfg_ack(cfg_ack[2]),
    .cfg_rdata(cfg_rdata[2]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[8 +: TILE_CHAINS]),
    .scan_out(scan_out[8 +: TILE_CHAINS])
  );

  polecat_tile u_tile_3 (
    .clk(clk),
    .rst_n(tile_rst_n),
    .seg_valid(tile_seg_valid[3]),
    .seg_data({{(63 - SEG_LAST_BIT){1'b0}}, tile_seg_data[3]}),
    .seg_crossing(tile_seg_crossing[3]),
    .cand_valid(tile_cand_valid[3]),
    .cand_last(tile_cand_last[3]),
    .cand_data(tile_cand_data[3]),
    .cand_crossing(tile_cand_crossing[3]),
    .cfg_req(cfg_req[3]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_run(tile_run),
    .cfg_ack(cfg_ack[3]),
    .cfg_rdata(cfg_rdata[3]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[12 +: TILE_CHAINS]),
    .scan_out(scan_out[12 +: TILE_CHAINS])
  );

  polecat_tile u_tile_4 (
    .clk(clk),
    .rst_n(tile_rst_n),
    .seg_valid(tile_seg_valid[4]),
    .seg_data({{(63 - SEG_LAST_BIT){1'b0}}, tile_seg_data[4]}),
    .seg_crossing(tile_seg_crossing[4]),
    .cand_valid(tile_cand_valid[4]),
    .cand_last(tile_cand_last[4]),
    .cand_data(tile_cand_data[4]),
    .cand_crossing(tile_cand_crossing[4]),
    .cfg_req(cfg_req[4]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_run(tile_run),
    .cfg_ack(cfg_ack[4]),
    .cfg_rdata(cfg_rdata[4]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[16 +: TILE_CHAINS]),
    .scan_out(scan_out[16 +: TILE_CHAINS])
  );

  polecat_tile u_tile_5 (
    .clk(clk),
    .rst_n(tile_rst_n),
    .seg_valid(tile_seg_valid[5]),
    .seg_data({{(63 - SEG_LAST_BIT){1'b0}}, tile_seg_data[5]}),
    .seg_crossing(tile_seg_crossing[5]),
    .cand_valid(tile_cand_valid[5]),
    .cand_last(tile_cand_last[5]),
    .cand_data(tile_cand_data[5]),
    .cand_crossing(tile_cand_crossing[5]),
    .cfg_req(cfg_req[5]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_run(tile_run),
    .cfg_ack(cfg_ack[5]),
    .cfg_rdata(cfg_rdata[5]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[20 +: TILE_CHAINS]),
    .scan_out(scan_out[20 +: TILE_CHAINS])
  );

  polecat_tile u_tile_6 (
    .clk(clk),
    .rst_n(tile_rst_n),
    .seg_valid(tile_seg_valid[6]),
    .seg_data({{(63 - SEG_LAST_BIT){1'b0}}, tile_seg_data[6]}),
    .seg_crossing(tile_seg_crossing[6]),
    .cand_valid(tile_cand_valid[6]),
    .cand_last(tile_cand_last[6]),
    .cand_data(tile_cand_data[6]),
    .cand_crossing(tile_cand_crossing[6]),
    .cfg_req(cfg_req[6]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_run(tile_run),
    .cfg_ack(cfg_ack[6]),
    .cfg_rdata(cfg_rdata[6]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[24 +: TILE_CHAINS]),
    .scan_out(scan_out[24 +: TILE_CHAINS])
  );

  polecat_tile u_tile_7 (
    .clk(clk),
    .rst_n(tile_rst_n),
    .seg_valid(tile_seg_valid[7]),
    .seg_data({{(63 - SEG_LAST_BIT){1'b0}}, tile_seg_data[7]}),
    .seg_crossing(tile_seg_crossing[7]),
    .cand_valid(tile_cand_valid[7]),
    .cand_last(tile_cand_last[7]),
    .cand_data(tile_cand_data[7]),
    .cand_crossing(tile_cand_crossing[7]),
    .cfg_req(cfg_req[7]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_run(tile_run),
    .cfg_ack(cfg_ack[7]),
    .cfg_rdata(cfg_rdata[7]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[28 +: TILE_CHAINS]),
    .scan_out(scan_out[28 +: TILE_CHAINS])
  );

  // the top's own chains are stitched after placement
  assign scan_out[SCAN_CHAINS-1:NUM_TILES*TILE_CHAINS] = '0;

endmodule
