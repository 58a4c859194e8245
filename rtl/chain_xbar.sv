module chain_xbar
  import polecat_pkg::*;
(
  input  logic [9*POSITION_W-1:0]                     bank_position,
  input  logic [9*ANGLE_W-1:0]                        bank_angle,
  input  logic [8:0]                                  bank_slot_valid,
  input  logic [NUM_ENGINES-1:0][8:0]                 position_select,
  input  logic [NUM_ENGINES-1:0][8:0]                 angle_select,
  output logic [NUM_ENGINES-1:0][2:0][POSITION_W-1:0] position,
  output logic [NUM_ENGINES-1:0]                      chain_valid,
  output logic [NUM_ENGINES-1:0][ANGLE_W-1:0]         angle
);

  for (genvar engine = 0; engine < NUM_ENGINES; engine++) begin : g_engine
    logic [2:0][POSITION_W-1:0] station_position;
    logic [2:0]                 station_valid;
    logic [ANGLE_W-1:0]         slot_angle;

    // positions of the chain's three slots, one-hot select per station
    always_comb begin
      for (int station = 0; station < 3; station++) begin
        station_position[station] = '0;
        station_valid[station] = 1'b0;
        for (int slot = 0; slot < 3; slot++) begin
          station_position[station] |= bank_position[POSITION_W*(3*station + slot) +: POSITION_W] & {POSITION_W{position_select[engine][3*station + slot]}};
          station_valid[station] |= bank_slot_valid[3*station + slot] & position_select[engine][3*station + slot];
        end
      end
    end

    // angle of the term's own slot
    always_comb begin
      slot_angle = '0;
      for (int slot = 0; slot < 9; slot++) begin
        slot_angle |= bank_angle[ANGLE_W*slot +: ANGLE_W] & {ANGLE_W{angle_select[engine][slot]}};
      end
    end

    assign position[engine] = station_position;
    assign chain_valid[engine] = &station_valid;
    assign angle[engine] = slot_angle;
  end

endmodule
