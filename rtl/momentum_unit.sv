module momentum_unit
  import polecat_pkg::*;
(
  input  logic                         clk,
  input  logic                         scan_en,
  input  logic                         load,
  input  logic signed [POSITION_W-1:0] inner_position,
  input  logic signed [POSITION_W-1:0] middle_position,
  input  logic signed [POSITION_W-1:0] outer_position,
  input  logic                         chain_valid,
  input  logic [15:0]                  fraction,
  input  logic [15:0]                  slope_scale,
  input  logic [15:0]                  momentum_scale,
  output logic signed [15:0]           sagitta,
  output logic signed [15:0]           slope,
  output logic [MOMENTUM_W-1:0]        momentum,
  output logic                         charge,
  output logic [BIN_W-1:0]             momentum_bin,
  output logic                         momentum_valid
);

  function automatic logic signed [15:0] clamp16(input logic signed [16:0] value);
    if (value > 17'sd32767) begin
      return 16'sd32767;
    end
    if (value < -17'sd32768) begin
      return -16'sd32768;
    end
    return value[15:0];
  endfunction

  // A chain's positions stay on the inputs for all its terms, so each stage
  // is clocked only on the cycle that its chain's first term reaches it.
  localparam int STAGES = 9;

  logic [STAGES-1:1] load_stage;
  logic [STAGES-1:0] stage_enable;
  logic [STAGES-1:0] stage_clk;

  always_ff @(posedge clk) begin
    load_stage <= {load_stage[STAGES-2:1], load};
  end

  assign stage_enable = {load_stage, load};

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    clock_gate u_stage_gate (
      .clk(clk),
      .enable(stage_enable[stage]),
      .test_enable(scan_en),
      .gated_clk(stage_clk[stage])
    );
  end

  // chord span and middle offset
  logic signed [16:0] span;
  logic signed [16:0] middle_offset;
  logic               valid_span;

  always_ff @(posedge stage_clk[0]) begin
    span <= 17'(outer_position) - 17'(inner_position);
    middle_offset <= 17'(middle_position) - 17'(inner_position);
    valid_span <= chain_valid;
  end

  // span products, low and high byte of each scale
  logic signed [25:0] chord_low;
  logic signed [25:0] chord_high;
  logic signed [25:0] slope_low;
  logic signed [25:0] slope_high;
  logic signed [16:0] middle_offset_product;
  logic               valid_product;

  always_ff @(posedge stage_clk[1]) begin
    chord_low <= span * $signed({1'b0, fraction[7:0]});
    chord_high <= span * $signed({1'b0, fraction[15:8]});
    slope_low <= span * $signed({1'b0, slope_scale[7:0]});
    slope_high <= span * $signed({1'b0, slope_scale[15:8]});
    middle_offset_product <= middle_offset;
    valid_product <= valid_span;
  end

  logic signed [16:0] chord_offset;
  logic signed [16:0] slope_offset;
  logic signed [16:0] middle_offset_chord;
  logic               valid_chord;

  always_ff @(posedge stage_clk[2]) begin
    chord_offset <= 17'(((34'(chord_high) <<< 8) + 34'(chord_low)) >>> 16);
    slope_offset <= 17'(((34'(slope_high) <<< 8) + 34'(slope_low)) >>> 16);
    middle_offset_chord <= middle_offset_product;
    valid_chord <= valid_product;
  end

  // sagitta, its magnitude computed beside it
  logic signed [18:0] sagitta_raw;
  logic signed [18:0] sagitta_negated;
  logic [14:0]        magnitude;
  logic               negative;
  logic               valid_sagitta;

  assign sagitta_raw = 19'(middle_offset_chord) - 19'(chord_offset);
  assign sagitta_negated = 19'(chord_offset) - 19'(middle_offset_chord);

  always_ff @(posedge stage_clk[3]) begin
    if (sagitta_raw > 19'sd32767) begin
      sagitta <= 16'sd32767;
    end else if (sagitta_raw < -19'sd32767) begin
      sagitta <= -16'sd32767;
    end else begin
      sagitta <= sagitta_raw[15:0];
    end
    if (sagitta_raw[18]) begin
      magnitude <= (sagitta_negated > 19'sd32767) ? 15'h7FFF : sagitta_negated[14:0];
    end else begin
      magnitude <= (sagitta_raw > 19'sd32767) ? 15'h7FFF : sagitta_raw[14:0];
    end
    slope <= clamp16(slope_offset);
    negative <= sagitta_raw[18];
    valid_sagitta <= valid_chord;
  end

  // normalisation
  logic [19:0]  magnitude_padded;
  logic [3:0]   shift_found;
  logic [4:0]   index_found;
  logic [3:0]   shift;
  logic [4:0]   index;
  logic         magnitude_zero;
  logic         negative_index;
  logic         valid_index;

  assign magnitude_padded = {magnitude, 5'b0};

  always_comb begin
    shift_found = 4'd0;
    index_found = 5'd0;
    for (int bit_index = 0; bit_index < 15; bit_index++) begin
      if (magnitude[bit_index]) begin
        shift_found = 4'(14 - bit_index);
        index_found = magnitude_padded[bit_index +: 5];
      end
    end
  end

  always_ff @(posedge stage_clk[4]) begin
    shift <= shift_found;
    index <= index_found;
    magnitude_zero <= (magnitude == 15'd0);
    negative_index <= negative;
    valid_index <= valid_sagitta;
  end

  // reciprocal table
  logic [15:0] reciprocal_found;
  logic [15:0] reciprocal_value;
  logic [3:0]  shift_reciprocal;
  logic        zero_reciprocal;
  logic        negative_reciprocal;
  logic        valid_reciprocal;

  always_comb begin
    reciprocal_found = '0;
    for (int entry = 0; entry < 32; entry++) begin
      if (index == 5'(entry)) begin
        reciprocal_found = reciprocal(5'(entry));
      end
    end
  end

  always_ff @(posedge stage_clk[5]) begin
    reciprocal_value <= reciprocal_found;
    shift_reciprocal <= shift;
    zero_reciprocal <= magnitude_zero;
    negative_reciprocal <= negative_index;
    valid_reciprocal <= valid_index;
  end

  // scale product
  logic [23:0] scale_low;
  logic [23:0] scale_high;
  logic [3:0]  shift_scale;
  logic        zero_scale;
  logic        negative_scale;
  logic        valid_scale;

  always_ff @(posedge stage_clk[6]) begin
    scale_low <= reciprocal_value * momentum_scale[7:0];
    scale_high <= reciprocal_value * momentum_scale[15:8];
    shift_scale <= shift_reciprocal;
    zero_scale <= zero_reciprocal;
    negative_scale <= negative_reciprocal;
    valid_scale <= valid_reciprocal;
  end

  logic [19:0] scaled;
  logic [3:0]  shift_scaled;
  logic        zero_scaled;
  logic        negative_scaled;
  logic        valid_scaled;

  always_ff @(posedge stage_clk[7]) begin
    scaled <= 20'(((32'(scale_high) << 8) + 32'(scale_low)) >> 12);
    shift_scaled <= shift_scale;
    zero_scaled <= zero_scale;
    negative_scaled <= negative_scale;
    valid_scaled <= valid_scale;
  end

  // final shift and saturation
  logic [19:0]           shifted;
  logic [MOMENTUM_W-1:0] momentum_found;

  assign shifted = scaled >> (4'd14 - shift_scaled);

  always_comb begin
    momentum_found = shifted[MOMENTUM_W-1:0];
    if (zero_scaled || (shifted[19:MOMENTUM_W] != '0)) begin
      momentum_found = '1;
    end
  end

  // an invalid chain gets zero momentum and charge, so its result never depends on empty slots
  always_ff @(posedge stage_clk[8]) begin
    momentum <= valid_scaled ? momentum_found : '0;
    charge <= valid_scaled & negative_scaled;
    momentum_valid <= valid_scaled;
  end

  assign momentum_bin = momentum[MOMENTUM_W-1 -: BIN_W];

endmodule
