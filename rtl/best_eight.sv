module best_eight
  import polecat_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  clear,
  input  logic                                  advance,
  input  logic [NUM_TILES-1:0][3:0]             keep,
  input  logic [NUM_TILES-1:0][3:0][CODE_W-1:0] code,
  output logic                                  pick_valid,
  output logic [2:0]                            pick_tile,
  output logic [1:0]                            pick_place
);

  localparam int PLACES = 4;

  // an exhausted list sorts after every list with an entry left
  localparam int KEY_W = 1 + CODE_W;

  logic [NUM_TILES-1:0][PLACES-1:0]    taken;
  logic [NUM_TILES-1:0][PLACES-1:0]    left;
  logic [NUM_TILES-1:0][1:0]           head_place;
  logic [NUM_TILES-1:0][KEY_W-1:0]     head_key;
  logic [NUM_TILES-1:0][NUM_TILES-1:0] head_beats;
  logic [NUM_TILES-1:0]                first_head;

  // the head of a list is its first entry neither dropped nor taken, so
  // the lists need no compaction and keep their order
  always_comb begin
    for (int tile = 0; tile < NUM_TILES; tile++) begin
      left[tile] = keep[tile] & ~taken[tile];
      head_place[tile] = 2'd0;
      for (int place = PLACES - 1; place >= 0; place--) begin
        if (left[tile][place]) begin
          head_place[tile] = 2'(place);
        end
      end
      head_key[tile] = {~(|left[tile]), code[tile][head_place[tile]]};
    end
  end

  // ties go to the lower tile
  always_comb begin
    for (int tile = 0; tile < NUM_TILES; tile++) begin
      for (int other = 0; other < NUM_TILES; other++) begin
        if (other == tile) begin
          head_beats[tile][other] = 1'b1;
        end else if (tile < other) begin
          head_beats[tile][other] = head_key[tile] <= head_key[other];
        end else begin
          head_beats[tile][other] = head_key[tile] < head_key[other];
        end
      end
      first_head[tile] = &head_beats[tile];
    end
  end

  always_comb begin
    pick_valid = 1'b0;
    pick_tile = '0;
    pick_place = '0;
    for (int tile = 0; tile < NUM_TILES; tile++) begin
      if (first_head[tile]) begin
        pick_valid = |left[tile];
        pick_tile = 3'(tile);
        pick_place = head_place[tile];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      taken <= '0;
    end else if (advance) begin
      for (int tile = 0; tile < NUM_TILES; tile++) begin
        if (first_head[tile] && (|left[tile])) begin
          taken[tile][head_place[tile]] <= 1'b1;
        end
      end
    end
  end

endmodule
