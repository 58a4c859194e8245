module duplicate_filter
  import polecat_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  load,
  input  logic [NUM_TILES-1:0][3:0]             valid,
  input  logic [NUM_TILES-1:0][3:0][CODE_W-1:0] code,
  input  logic [NUM_TILES-1:0][3:0][7:0]        momentum,
  input  logic [NUM_TILES-1:0][3:0][7:0]        position,
  input  logic [7:0]                            position_window,
  input  logic [7:0]                            momentum_window,
  output logic [NUM_TILES-1:0][3:0]             drop
);

  localparam int PLACES = 4;
  localparam int BOUNDARIES = NUM_TILES - 1;

  logic [NUM_TILES-1:0][PLACES-1:0]                   near_upper;
  logic [NUM_TILES-1:0][PLACES-1:0]                   near_lower;
  logic [NUM_TILES-1:0][PLACES-1:0][8:0]              momentum_reach;
  logic [BOUNDARIES-1:0][PLACES-1:0][PLACES-1:0]      lower_loses;
  logic [BOUNDARIES-1:0][PLACES-1:0][PLACES-1:0]      upper_loses;
  logic [BOUNDARIES-1:0][PLACES-1:0][PLACES-1:0]      lower_lost;
  logic [BOUNDARIES-1:0][PLACES-1:0][PLACES-1:0]      upper_lost;

  // edge distances as unsigned codes, 127 - position and position + 128
  always_comb begin
    for (int tile = 0; tile < NUM_TILES; tile++) begin
      for (int place = 0; place < PLACES; place++) begin
        near_upper[tile][place] = (position[tile][place] ^ 8'h7F) <= position_window;
        near_lower[tile][place] = (position[tile][place] ^ 8'h80) <= position_window;
        momentum_reach[tile][place] = {1'b0, momentum[tile][place]} + {1'b0, momentum_window};
      end
    end
  end

  // pairs at each boundary, judged on the lists as received
  always_comb begin
    logic duplicate;
    for (int tile = 0; tile < BOUNDARIES; tile++) begin
      for (int lower = 0; lower < PLACES; lower++) begin
        for (int upper = 0; upper < PLACES; upper++) begin
          duplicate = valid[tile][lower] && valid[tile + 1][upper]
                  && near_upper[tile][lower] && near_lower[tile + 1][upper]
                  && {1'b0, momentum[tile + 1][upper]} <= momentum_reach[tile][lower]
                  && {1'b0, momentum[tile][lower]} <= momentum_reach[tile + 1][upper];
          lower_loses[tile][lower][upper] = duplicate && code[tile][lower] > code[tile + 1][upper];
          upper_loses[tile][lower][upper] = duplicate && code[tile][lower] <= code[tile + 1][upper];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      lower_lost <= lower_loses;
      upper_lost <= upper_loses;
    end
  end

  // a candidate that loses any pair is dropped
  always_comb begin
    drop = '0;
    for (int tile = 0; tile < BOUNDARIES; tile++) begin
      for (int lower = 0; lower < PLACES; lower++) begin
        for (int upper = 0; upper < PLACES; upper++) begin
          drop[tile][lower] = drop[tile][lower] | lower_lost[tile][lower][upper];
          drop[tile + 1][upper] = drop[tile + 1][upper] | upper_lost[tile][lower][upper];
        end
      end
    end
  end

endmodule
