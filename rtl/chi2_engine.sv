module chi2_engine
  import polecat_pkg::*;
(
  input  logic                       clk,
  input  logic [2:0]                 issue_station,
  input  logic signed [ANGLE_W-1:0]  angle,
  input  logic [3*16-1:0]            curvature,
  input  logic signed [15:0]         sagitta,
  input  logic signed [15:0]         slope,
  input  logic [2:0]                 weight_station,
  input  logic [BIN_W-1:0]           momentum_bin,
  input  logic                       chain_valid,
  input  logic [48*WEIGHT_W-1:0]     weight_table,
  input  logic [CHI2_W-1:0]          cut,
  input  logic                       chain_first,
  output logic [CHI2_W-1:0]          sum,
  output logic                       overflow,
  output logic                       within_cut,
  output logic                       sum_valid
);

  function automatic logic signed [15:0] clamp16(input logic signed [20:0] value);
    if (value > 21'sd32767) begin
      return 16'sd32767;
    end
    if (value < -21'sd32768) begin
      return -16'sd32768;
    end
    return value[15:0];
  endfunction

  // curvature of the issued term's station
  logic signed [15:0]        curvature_selected;
  logic signed [15:0]        curvature_term;
  logic signed [ANGLE_W-1:0] angle_issued;

  always_comb begin
    curvature_selected = '0;
    for (int station = 0; station < 3; station++) begin
      curvature_selected |= curvature[16*station +: 16] & {16{issue_station[station]}};
    end
  end

  always_ff @(posedge clk) begin
    curvature_term <= curvature_selected;
    angle_issued <= angle;
  end

  // bend product, low and high byte of the curvature
  logic signed [24:0]        bend_low;
  logic signed [23:0]        bend_high;
  logic signed [15:0]        slope_bend;
  logic signed [ANGLE_W-1:0] angle_bend;

  always_ff @(posedge clk) begin
    bend_low <= sagitta * $signed({1'b0, curvature_term[7:0]});
    bend_high <= sagitta * $signed(curvature_term[15:8]);
    slope_bend <= slope;
    angle_bend <= angle_issued;
  end

  logic signed [19:0]        bend;
  logic signed [15:0]        slope_predict;
  logic signed [ANGLE_W-1:0] angle_predict;

  always_ff @(posedge clk) begin
    bend <= 20'(((32'(bend_high) <<< 8) + 32'(bend_low)) >>> 12);
    slope_predict <= slope_bend;
    angle_predict <= angle_bend;
  end

  // predicted angle and residual
  logic signed [15:0]        predicted;
  logic signed [ANGLE_W-1:0] angle_residual;
  logic signed [15:0]        residual;

  always_ff @(posedge clk) begin
    predicted <= clamp16(21'(slope_predict) + 21'(bend));
    angle_residual <= angle_predict;
  end

  always_ff @(posedge clk) begin
    residual <= clamp16(21'(angle_residual) - 21'(predicted));
  end

  // square, low and high byte of the residual
  logic signed [24:0] square_low;
  logic signed [23:0] square_high;
  logic               square_saturate;

  // only a residual of -32768 squares to 2^30 and saturates
  always_ff @(posedge clk) begin
    square_low <= residual * $signed({1'b0, residual[7:0]});
    square_high <= residual * $signed(residual[15:8]);
    square_saturate <= (residual == -16'sd32768);
  end

  logic [15:0]           square;
  logic [WEIGHT_W-1:0]   weight_selected;
  logic [WEIGHT_W-1:0]   weight;
  logic                  valid_weight;

  always_comb begin
    weight_selected = '0;
    for (int station = 0; station < 3; station++) begin
      weight_selected |= weight_table[WEIGHT_W*(16*station + int'(momentum_bin)) +: WEIGHT_W] & {WEIGHT_W{weight_station[station]}};
    end
  end

  always_ff @(posedge clk) begin
    square <= square_saturate ? 16'hFFFF : 16'(((32'(square_high) <<< 8) + 32'(square_low)) >>> 14);
    weight <= weight_selected;
    valid_weight <= chain_valid;
  end

  // weighted term, low and high byte of the weight
  logic [23:0] term_low;
  logic [23:0] term_high;
  logic        valid_term;

  always_ff @(posedge clk) begin
    term_low <= square * weight[7:0];
    term_high <= square * weight[15:8];
    valid_term <= valid_weight;
  end

  // a bubble term is all ones, so an invalid chain reads as saturated and never passes
  logic [CHI2_W-1:0] term;
  logic              valid_sum;

  always_ff @(posedge clk) begin
    term <= valid_term ? 20'(((32'(term_high) << 8) + 32'(term_low)) >> 12) : '1;
    valid_sum <= valid_term;
  end

  // accumulate and compare
  logic [CHI2_W-1:0] sum_base;
  logic              overflow_base;
  logic [CHI2_W:0]   total;
  logic [CHI2_W+1:0] compare_sum;
  logic [CHI2_W+1:0] compare_carry;
  logic [CHI2_W+1:0] compare;

  assign sum_base = chain_first ? '0 : sum;
  assign overflow_base = ~chain_first & overflow;
  assign total = {1'b0, sum_base} + {1'b0, term};

  // the cut compare runs beside the add, on the carry-save form of sum, term and minus cut minus one
  assign compare_sum = {2'b00, sum_base} ^ {2'b00, term} ^ {2'b11, ~cut};
  assign compare_carry = {(({1'b0, sum_base} & {1'b0, term}) | ({1'b0, sum_base} & {1'b1, ~cut}) | ({1'b0, term} & {1'b1, ~cut})), 1'b0};
  assign compare = compare_sum + compare_carry;

  always_ff @(posedge clk) begin
    sum <= total[CHI2_W] ? '1 : total[CHI2_W-1:0];
    overflow <= overflow_base | total[CHI2_W];
    within_cut <= compare[CHI2_W+1];
    sum_valid <= valid_sum;
  end

endmodule
