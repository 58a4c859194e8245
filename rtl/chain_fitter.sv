module chain_fitter
  import polecat_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       start,
  output logic                       ready,
  input  logic [9*POSITION_W-1:0]    bank_position,
  input  logic [9*ANGLE_W-1:0]       bank_angle,
  input  logic [8:0]                 bank_slot_valid,
  output logic                       bank_release,
  input  logic [CHI2_W-1:0]          cut,
  input  logic [15:0]                fraction,
  input  logic [15:0]                slope_scale,
  input  logic [15:0]                momentum_scale,
  input  logic [3*16-1:0]            curvature,
  input  logic [48*WEIGHT_W-1:0]     weight_table,
  output logic                       results_valid,
  output logic [CHAINS*CHI2_W-1:0]   result_chi2,
  output logic [CHAINS-1:0]          result_pass,
  output logic [CHAINS*MOMENTUM_W-1:0] result_momentum,
  output logic [CHAINS-1:0]          result_charge,
  output logic                       saturation_event
);

  // schedule
  logic [NUM_ENGINES-1:0][8:0] position_select;
  logic [NUM_ENGINES-1:0]      position_load;
  logic [NUM_ENGINES-1:0][8:0] angle_select;
  logic [NUM_ENGINES-1:0][2:0] issue_station;
  logic [NUM_ENGINES-1:0][2:0] weight_station;
  logic [NUM_ENGINES-1:0]      chain_first;
  logic [NUM_ENGINES-1:0]      hold_write;
  logic [CHAINS-1:0]           momentum_write;
  logic [CHAINS-1:0]           result_write;

  chain_sched u_sched (
    .clk(clk),
    .rst_n(rst_n),
    .start(start),
    .ready(ready),
    .bank_release(bank_release),
    .position_select(position_select),
    .position_load(position_load),
    .angle_select(angle_select),
    .issue_station(issue_station),
    .weight_station(weight_station),
    .chain_first(chain_first),
    .hold_write(hold_write),
    .momentum_write(momentum_write),
    .result_write(result_write),
    .results_valid(results_valid)
  );

  // crossbar
  logic [NUM_ENGINES-1:0][2:0][POSITION_W-1:0] position;
  logic [NUM_ENGINES-1:0]                      chain_valid;
  logic [NUM_ENGINES-1:0][ANGLE_W-1:0]         angle;

  chain_xbar u_xbar (
    .bank_position(bank_position),
    .bank_angle(bank_angle),
    .bank_slot_valid(bank_slot_valid),
    .position_select(position_select),
    .angle_select(angle_select),
    .position(position),
    .chain_valid(chain_valid),
    .angle(angle)
  );

  // momentum lanes and engines
  logic [NUM_ENGINES-1:0][15:0]           sagitta;
  logic [NUM_ENGINES-1:0][15:0]           slope;
  logic [NUM_ENGINES-1:0][MOMENTUM_W-1:0] momentum;
  logic [NUM_ENGINES-1:0]                 charge;
  logic [NUM_ENGINES-1:0][BIN_W-1:0]      momentum_bin;
  logic [NUM_ENGINES-1:0]                 momentum_valid;
  logic [NUM_ENGINES-1:0][CHI2_W-1:0]     engine_sum;
  logic [NUM_ENGINES-1:0]                 engine_overflow;
  logic [NUM_ENGINES-1:0]                 engine_within_cut;
  logic [NUM_ENGINES-1:0]                 engine_valid;

  for (genvar engine = 0; engine < NUM_ENGINES; engine++) begin : g_engine
    momentum_unit u_lane (
      .clk(clk),
      .scan_en(scan_en),
      .load(position_load[engine]),
      .inner_position(position[engine][0]),
      .middle_position(position[engine][1]),
      .outer_position(position[engine][2]),
      .chain_valid(chain_valid[engine]),
      .fraction(fraction),
      .slope_scale(slope_scale),
      .momentum_scale(momentum_scale),
      .sagitta(sagitta[engine]),
      .slope(slope[engine]),
      .momentum(momentum[engine]),
      .charge(charge[engine]),
      .momentum_bin(momentum_bin[engine]),
      .momentum_valid(momentum_valid[engine])
    );

    chi2_engine u_engine (
      .clk(clk),
      .issue_station(issue_station[engine]),
      .angle(angle[engine]),
      .curvature(curvature),
      .sagitta(sagitta[engine]),
      .slope(slope[engine]),
      .weight_station(weight_station[engine]),
      .momentum_bin(momentum_bin[engine]),
      .chain_valid(momentum_valid[engine]),
      .weight_table(weight_table),
      .cut(cut),
      .chain_first(chain_first[engine]),
      .sum(engine_sum[engine]),
      .overflow(engine_overflow[engine]),
      .within_cut(engine_within_cut[engine]),
      .sum_valid(engine_valid[engine])
    );
  end

  // merge of split chains
  logic [CHAINS-1:0][CHI2_W-1:0]     chain_chi2;
  logic [CHAINS-1:0]                 chain_pass;
  logic [CHAINS-1:0]                 chain_saturated;
  logic [CHAINS-1:0][MOMENTUM_W-1:0] chain_momentum;
  logic [CHAINS-1:0]                 chain_charge;

  chain_merge u_merge (
    .clk(clk),
    .scan_en(scan_en),
    .cut(cut),
    .hold_write(hold_write),
    .engine_sum(engine_sum),
    .engine_overflow(engine_overflow),
    .engine_within_cut(engine_within_cut),
    .engine_valid(engine_valid),
    .lane_momentum(momentum),
    .lane_charge(charge),
    .chain_chi2(chain_chi2),
    .chain_pass(chain_pass),
    .chain_saturated(chain_saturated),
    .chain_momentum(chain_momentum),
    .chain_charge(chain_charge)
  );

  // a valid chain whose total overflowed, as its result is written
  assign saturation_event = |(result_write & chain_saturated);

  // result array, each entry behind its own clock gates
  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_result
    logic                  result_clk;
    logic                  momentum_clk;
    logic [CHI2_W-1:0]     chi2_entry;
    logic                  pass_entry;
    logic [MOMENTUM_W-1:0] momentum_entry;
    logic                  charge_entry;

    clock_gate u_result_gate (
      .clk(clk),
      .enable(result_write[chain]),
      .test_enable(scan_en),
      .gated_clk(result_clk)
    );

    clock_gate u_momentum_gate (
      .clk(clk),
      .enable(momentum_write[chain]),
      .test_enable(scan_en),
      .gated_clk(momentum_clk)
    );

    always_ff @(posedge result_clk) begin
      chi2_entry <= chain_chi2[chain];
      pass_entry <= chain_pass[chain];
    end

    always_ff @(posedge momentum_clk) begin
      momentum_entry <= chain_momentum[chain];
      charge_entry <= chain_charge[chain];
    end

    assign result_chi2[CHI2_W*chain +: CHI2_W] = chi2_entry;
    assign result_pass[chain] = pass_entry;
    assign result_momentum[MOMENTUM_W*chain +: MOMENTUM_W] = momentum_entry;
    assign result_charge[chain] = charge_entry;
  end

endmodule
