module chain_merge
  import polecat_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   scan_en,
  input  logic [CHI2_W-1:0]                      cut,
  input  logic [NUM_ENGINES-1:0]                 hold_write,
  input  logic [NUM_ENGINES-1:0][CHI2_W-1:0]     engine_sum,
  input  logic [NUM_ENGINES-1:0]                 engine_overflow,
  input  logic [NUM_ENGINES-1:0]                 engine_within_cut,
  input  logic [NUM_ENGINES-1:0]                 engine_valid,
  input  logic [NUM_ENGINES-1:0][MOMENTUM_W-1:0] lane_momentum,
  input  logic [NUM_ENGINES-1:0]                 lane_charge,
  output logic [CHAINS-1:0][CHI2_W-1:0]          chain_chi2,
  output logic [CHAINS-1:0]                      chain_pass,
  output logic [CHAINS-1:0]                      chain_saturated,
  output logic [CHAINS-1:0][MOMENTUM_W-1:0]      chain_momentum,
  output logic [CHAINS-1:0]                      chain_charge
);

  localparam int STEPS = TERMS_PER_ENGINE;

  function automatic int home_engine(input int chain);
    return (3 * chain) / STEPS;
  endfunction

  function automatic logic is_split(input int chain);
    return (3 * chain + 2) / STEPS != home_engine(chain);
  endfunction

  function automatic logic holds_split(input int engine);
    return (engine > 0) && (engine * STEPS < TERMS) && ((engine * STEPS) % 3 != 0);
  endfunction

  logic [NUM_ENGINES-1:0][CHI2_W-1:0] merged_chi2;
  logic [NUM_ENGINES-1:0]             merged_pass;
  logic [NUM_ENGINES-1:0]             merged_saturated;

  // engine e + 1 holds the early part of the chain that engine e completes last
  for (genvar engine = 0; engine < NUM_ENGINES; engine++) begin : g_boundary
    if (engine + 1 < NUM_ENGINES && holds_split(engine + 1)) begin : g_split
      logic              hold_clk;
      logic [CHI2_W-1:0] held_sum;
      logic              held_overflow;
      logic [CHI2_W:0]   total;
      logic [CHI2_W+1:0] compare_sum;
      logic [CHI2_W+1:0] compare_carry;
      logic [CHI2_W+1:0] compare;
      logic              overflow;

      clock_gate u_hold_gate (
        .clk(clk),
        .enable(hold_write[engine + 1]),
        .test_enable(scan_en),
        .gated_clk(hold_clk)
      );

      always_ff @(posedge hold_clk) begin
        held_sum <= engine_sum[engine + 1];
        held_overflow <= engine_overflow[engine + 1];
      end

      // same carry-save compare as the engine accumulator
      assign total = {1'b0, engine_sum[engine]} + {1'b0, held_sum};
      assign compare_sum = {2'b00, engine_sum[engine]} ^ {2'b00, held_sum} ^ {2'b11, ~cut};
      assign compare_carry = {(({1'b0, engine_sum[engine]} & {1'b0, held_sum}) | ({1'b0, engine_sum[engine]} & {1'b1, ~cut}) | ({1'b0, held_sum} & {1'b1, ~cut})), 1'b0};
      assign compare = compare_sum + compare_carry;
      assign overflow = engine_overflow[engine] | held_overflow | total[CHI2_W];

      assign merged_chi2[engine] = overflow ? '1 : total[CHI2_W-1:0];
      assign merged_pass[engine] = engine_valid[engine] & ~overflow & compare[CHI2_W+1];
      assign merged_saturated[engine] = engine_valid[engine] & overflow;
    end else begin : g_whole
      assign merged_chi2[engine] = '0;
      assign merged_pass[engine] = 1'b0;
      assign merged_saturated[engine] = 1'b0;
    end
  end

  // each chain's result comes from the engine of its first term
  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    localparam int HOME = home_engine(chain);

    if (is_split(chain)) begin : g_split
      assign chain_chi2[chain] = merged_chi2[HOME];
      assign chain_pass[chain] = merged_pass[HOME];
      assign chain_saturated[chain] = merged_saturated[HOME];
    end else begin : g_whole
      assign chain_chi2[chain] = engine_sum[HOME];
      assign chain_pass[chain] = engine_valid[HOME] & ~engine_overflow[HOME] & engine_within_cut[HOME];
      assign chain_saturated[chain] = engine_valid[HOME] & engine_overflow[HOME];
    end

    assign chain_momentum[chain] = lane_momentum[HOME];
    assign chain_charge[chain] = lane_charge[HOME];
  end

endmodule
