module polecat_tile
  import polecat_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        seg_valid,
  input  logic [63:0] seg_data,
  input  logic [11:0] seg_crossing,

  output logic        cand_valid,
  output logic        cand_last,
  output logic [31:0] cand_data,
  output logic [11:0] cand_crossing,

  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  input  logic        cfg_run,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // input port registers
  logic                  reset_n;
  logic                  seg_valid_q;
  logic [SEG_LAST_BIT:0] seg_data_q;
  logic [CROSSING_W-1:0] seg_crossing_q;
  logic                  cfg_req_q;
  logic                  cfg_write_q;
  logic [11:0]           cfg_addr_q;
  logic [CHI2_W-1:0]     cfg_wdata_q;
  logic                  cfg_run_q;

  // no reset here, so the store sees the word that was on the port in the last cycle of reset
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
    seg_valid_q <= seg_valid;
    cfg_req_q <= cfg_req;
    cfg_run_q <= cfg_run;
  end

  // the store reads a segment word only with its valid, the registers a request only with cfg_req
  logic seg_clk;
  logic request_clk;

  clock_gate u_seg_gate (
    .clk         (clk),
    .enable      (seg_valid),
    .test_enable (scan_en),
    .gated_clk   (seg_clk)
  );

  always_ff @(posedge seg_clk) begin
    seg_data_q <= seg_data[SEG_LAST_BIT:0];
    seg_crossing_q <= seg_crossing;
  end

  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (cfg_req),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    cfg_write_q <= cfg_write;
    cfg_addr_q <= cfg_addr;
    cfg_wdata_q <= cfg_wdata[CHI2_W-1:0];
  end

  // segment store
  logic                    fitter_ready;
  logic                    fitter_start;
  logic                    bank_release;
  logic [9*POSITION_W-1:0] bank_position;
  logic [9*ANGLE_W-1:0]    bank_angle;
  logic [8:0]              bank_slot_valid;
  logic [CROSSING_W-1:0]   bank_crossing;
  logic                    bank_no_last;
  logic                    bank_extra_segment;
  logic [3*3-1:0]          bank_middle_quality;
  logic                    bank_open;
  logic                    crossing_dropped;
  logic [CROSSING_W-1:0]   dropped_crossing;
  logic                    dropped_event;
  logic                    no_last_event;
  logic                    extra_segment_event;
  logic                    store_busy;

  seg_store u_store (
    .clk                 (clk),
    .rst_n               (reset_n),
    .scan_en             (scan_en),
    .seg_valid           (seg_valid_q),
    .seg_data            (seg_data_q),
    .seg_crossing        (seg_crossing_q),
    .fitter_ready        (fitter_ready),
    .bank_release        (bank_release),
    .fitter_start        (fitter_start),
    .bank_position       (bank_position),
    .bank_angle          (bank_angle),
    .bank_slot_valid     (bank_slot_valid),
    .bank_crossing       (bank_crossing),
    .bank_no_last        (bank_no_last),
    .bank_extra_segment  (bank_extra_segment),
    .bank_middle_quality (bank_middle_quality),
    .bank_open           (bank_open),
    .crossing_dropped    (crossing_dropped),
    .dropped_crossing    (dropped_crossing),
    .dropped_event       (dropped_event),
    .no_last_event       (no_last_event),
    .extra_segment_event (extra_segment_event),
    .busy                (store_busy)
  );

  // chain fitter
  logic [CHI2_W-1:0]            cut;
  logic [15:0]                  fraction;
  logic [15:0]                  slope_scale;
  logic [15:0]                  momentum_scale;
  logic [3*16-1:0]              curvature;
  logic [3*16*WEIGHT_W-1:0]     weight_table;
  logic                         results_valid;
  logic [CHAINS*CHI2_W-1:0]     result_chi2;
  logic [CHAINS-1:0]            result_pass;
  logic [CHAINS*MOMENTUM_W-1:0] result_momentum;
  logic [CHAINS-1:0]            result_charge;
  logic                         saturation_event;

  chain_fitter u_fitter (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .start           (fitter_start),
    .ready           (fitter_ready),
    .bank_position   (bank_position),
    .bank_angle      (bank_angle),
    .bank_slot_valid (bank_slot_valid),
    .bank_release    (bank_release),
    .cut             (cut),
    .fraction        (fraction),
    .slope_scale     (slope_scale),
    .momentum_scale  (momentum_scale),
    .curvature       (curvature),
    .weight_table    (weight_table),
    .results_valid   (results_valid),
    .result_chi2     (result_chi2),
    .result_pass     (result_pass),
    .result_momentum (result_momentum),
    .result_charge   (result_charge),
    .saturation_event (saturation_event)
  );

  // record order and ranking context
  logic [3*8-1:0]        middle_position;
  logic                  record_start;
  logic                  record_dropped;
  logic [CROSSING_W-1:0] record_crossing;
  logic [2:0]            record_flags;
  logic [8:0]            record_slot_valid;
  logic [3*8-1:0]        record_middle_position;
  logic [3*3-1:0]        record_middle_quality;
  logic                  rank_idle;
  logic                  rank_dropped;
  logic                  queue_busy;

  always_comb begin
    for (int m = 0; m < 3; m++) begin
      middle_position[8*m +: 8] = bank_position[(3+m)*POSITION_W + 8 +: 8];
    end
  end

  record_queue u_queue (
    .clk                    (clk),
    .rst_n                  (reset_n),
    .scan_en                (scan_en),
    .bank_open              (bank_open),
    .crossing_dropped       (crossing_dropped),
    .dropped_crossing       (dropped_crossing),
    .event_start            (fitter_start),
    .event_crossing         (bank_crossing),
    .event_no_last          (bank_no_last),
    .event_extra_segment    (bank_extra_segment),
    .event_slot_valid       (bank_slot_valid),
    .event_middle_position  (middle_position),
    .event_middle_quality   (bank_middle_quality),
    .results_valid          (results_valid),
    .rank_idle              (rank_idle),
    .rank_dropped           (rank_dropped),
    .record_start           (record_start),
    .record_dropped         (record_dropped),
    .record_crossing        (record_crossing),
    .record_flags           (record_flags),
    .record_slot_valid      (record_slot_valid),
    .record_middle_position (record_middle_position),
    .record_middle_quality  (record_middle_quality),
    .busy                   (queue_busy)
  );

  // ranking
  logic                  word_valid;
  logic                  word_last;
  logic [31:0]           word_data;
  logic [CROSSING_W-1:0] word_crossing;

  rank_unit u_rank (
    .clk                    (clk),
    .rst_n                  (reset_n),
    .scan_en                (scan_en),
    .record_start           (record_start),
    .record_dropped         (record_dropped),
    .record_crossing        (record_crossing),
    .record_flags           (record_flags),
    .record_slot_valid      (record_slot_valid),
    .record_middle_position (record_middle_position),
    .record_middle_quality  (record_middle_quality),
    .result_chi2            (result_chi2),
    .result_pass            (result_pass),
    .result_momentum        (result_momentum),
    .result_charge          (result_charge),
    .word_valid             (word_valid),
    .word_last              (word_last),
    .word_data              (word_data),
    .word_crossing          (word_crossing),
    .idle                   (rank_idle),
    .sending_dropped        (rank_dropped)
  );

  // registers
  logic        busy;
  logic        regs_ack;
  logic [31:0] regs_rdata;

  assign busy = store_busy | queue_busy | !rank_idle | word_valid | cand_valid;

  tile_regs u_regs (
    .clk                 (clk),
    .rst_n               (reset_n),
    .scan_en             (scan_en),
    .cfg_req             (cfg_req_q),
    .cfg_write           (cfg_write_q),
    .cfg_addr            (cfg_addr_q),
    .cfg_wdata           (cfg_wdata_q),
    .cfg_run             (cfg_run_q),
    .cfg_ack             (regs_ack),
    .cfg_rdata           (regs_rdata),
    .busy                (busy),
    .record_event        (word_valid & word_last),
    .dropped_event       (dropped_event),
    .no_last_event       (no_last_event),
    .extra_segment_event (extra_segment_event),
    .saturation_event    (saturation_event),
    .cut                 (cut),
    .fraction            (fraction),
    .slope_scale         (slope_scale),
    .momentum_scale      (momentum_scale),
    .curvature           (curvature),
    .weight_table        (weight_table)
  );

  // output port registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cand_valid <= 1'b0;
      cfg_ack <= 1'b0;
    end else begin
      cand_valid <= word_valid;
      cfg_ack <= regs_ack;
    end
  end

  // the word registers are zero whenever cand_valid is low, so they need a clock only
  // with a word and on the cycle after it
  logic cand_clk;

  clock_gate u_cand_gate (
    .clk         (clk),
    .enable      (!reset_n | word_valid | cand_valid),
    .test_enable (scan_en),
    .gated_clk   (cand_clk)
  );

  always_ff @(posedge cand_clk) begin
    if (!reset_n) begin
      cand_last <= 1'b0;
      cand_data <= '0;
      cand_crossing <= '0;
    end else begin
      cand_last <= word_valid & word_last;
      cand_data <= word_valid ? word_data : 32'd0;
      cand_crossing <= word_valid ? word_crossing : '0;
    end
  end

  // the read data of the registers can change only on the cycle after a request
  logic regs_read;
  logic rdata_clk;

  always_ff @(posedge clk) begin
    regs_read <= cfg_req_q;
  end

  clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (regs_read),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    cfg_rdata <= regs_rdata;
  end

  // chains are stitched in the layout flow
  assign scan_out = '0;

endmodule
