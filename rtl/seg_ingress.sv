module seg_ingress
  import polecat_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   run,
  input  logic [NUM_TILES-1:0]                   seg_valid,
  input  logic [NUM_TILES-1:0][SEG_LAST_BIT:0]   seg_data,
  input  logic [NUM_TILES-1:0][CROSSING_W-1:0]   seg_crossing,
  output logic [NUM_TILES-1:0]                   tile_seg_valid,
  output logic [NUM_TILES-1:0][SEG_LAST_BIT:0]   tile_seg_data,
  output logic [NUM_TILES-1:0][CROSSING_W-1:0]   tile_seg_crossing,
  output logic                                   open_valid,
  output logic [CROSSING_W-1:0]                  open_crossing,
  output logic                                   busy
);

  logic [NUM_TILES-1:0]                 port_valid;
  logic [NUM_TILES-1:0][SEG_LAST_BIT:0] port_data;
  logic [NUM_TILES-1:0][CROSSING_W-1:0] port_crossing;
  logic                                 port_run;

  logic [NUM_TILES-1:0]                 admitted_valid;
  logic [NUM_TILES-1:0][SEG_LAST_BIT:0] admitted_data;
  logic [NUM_TILES-1:0][CROSSING_W-1:0] admitted_crossing;

  logic                  have_current;
  logic [CROSSING_W-1:0] current_crossing;
  logic                  current_admit;
  logic                  have_previous;
  logic [CROSSING_W-1:0] previous_crossing;
  logic                  previous_admit;

  logic [NUM_TILES-1:0]  admit;
  logic [NUM_TILES-1:0]  fresh;
  logic                  new_found;
  logic [CROSSING_W-1:0] new_crossing;

  // port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= '0;
    end else begin
      port_valid <= seg_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_data <= seg_data;
    port_crossing <= seg_crossing;
  end

  // sample the run bit with the words, so a write landing on the edge that
  // takes a crossing's first word applies only to later crossings
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_run <= 1'b0;
    end else begin
      port_run <= run;
    end
  end

  // admission decision
  always_comb begin
    new_found = 1'b0;
    new_crossing = port_crossing[0];
    for (int sector = NUM_TILES - 1; sector >= 0; sector--) begin
      fresh[sector] = 1'b0;
      if (have_current && port_crossing[sector] == current_crossing) begin
        admit[sector] = current_admit;
      end else if (have_previous && port_crossing[sector] == previous_crossing) begin
        admit[sector] = previous_admit;
      end else begin
        admit[sector] = port_run;
        fresh[sector] = port_valid[sector];
      end
      if (fresh[sector]) begin
        new_found = 1'b1;
        new_crossing = port_crossing[sector];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      have_current <= 1'b0;
      have_previous <= 1'b0;
    end else if (new_found) begin
      have_previous <= have_current;
      have_current <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (new_found) begin
      previous_crossing <= current_crossing;
      previous_admit <= current_admit;
      current_crossing <= new_crossing;
      current_admit <= port_run;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_valid <= 1'b0;
    end else begin
      open_valid <= new_found & port_run;
    end
  end

  always_ff @(posedge clk) begin
    open_crossing <= new_crossing;
  end

  // pipeline to the tiles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      admitted_valid <= '0;
      tile_seg_valid <= '0;
    end else begin
      admitted_valid <= port_valid & admit;
      tile_seg_valid <= admitted_valid;
    end
  end

  always_ff @(posedge clk) begin
    admitted_data <= port_data;
    admitted_crossing <= port_crossing;
    tile_seg_data <= admitted_data;
    tile_seg_crossing <= admitted_crossing;
  end

  assign busy = (|admitted_valid) | (|tile_seg_valid) | open_valid;

endmodule
