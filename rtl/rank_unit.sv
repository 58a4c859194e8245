module rank_unit
  import polecat_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic                        record_start,
  input  logic                        record_dropped,
  input  logic [CROSSING_W-1:0]       record_crossing,
  input  logic [2:0]                  record_flags,
  input  logic [8:0]                  record_slot_valid,
  input  logic [3*8-1:0]              record_middle_position,
  input  logic [3*3-1:0]              record_middle_quality,

  input  logic [CHAINS*CHI2_W-1:0]     result_chi2,
  input  logic [CHAINS-1:0]            result_pass,
  input  logic [CHAINS*MOMENTUM_W-1:0] result_momentum,
  input  logic [CHAINS-1:0]            result_charge,

  output logic                        word_valid,
  output logic                        word_last,
  output logic [31:0]                 word_data,
  output logic [CROSSING_W-1:0]       word_crossing,
  output logic                        idle,
  output logic                        sending_dropped
);

  // one-hot pick of three by chi-square with ties to the lower index
  // (below holds the comparisons 2 under 1, 2 under 0 and 1 under 0)
  function automatic logic [2:0] pick_best(input logic [2:0] alive, input logic [2:0] below);
    logic [2:0] choice;
    choice[0] = alive[0] & (!alive[1] | !below[0]) & (!alive[2] | !below[1]);
    choice[1] = alive[1] & (!alive[0] | below[0]) & (!alive[2] | !below[2]);
    choice[2] = alive[2] & (!alive[0] | below[1]) & (!alive[1] | below[2]);
    return choice;
  endfunction

  function automatic logic [2:0] compare_three(input logic [CHI2_W-1:0] value0,
                                                input logic [CHI2_W-1:0] value1,
                                                input logic [CHI2_W-1:0] value2);
    return {value2 < value1, value2 < value0, value1 < value0};
  endfunction

  logic copy;
  logic bank_clk;
  logic context_clk;

  assign copy = record_start & !record_dropped;

  // results bank
  logic [CHI2_W-1:0] bank_chi2 [CHAINS];
  logic [7:0]        bank_momentum [CHAINS];
  logic [CHAINS-1:0] bank_charge;
  logic [2:0]        bank_below [9];

  clock_gate u_bank_gate (
    .clk         (clk),
    .enable      (copy),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  // the order inside each outer-slot group never changes over the rounds, so it is compared once,
  // straight from the fitter's result registers
  always_ff @(posedge bank_clk) begin
    for (int c = 0; c < CHAINS; c++) begin
      bank_chi2[c] <= result_chi2[c*CHI2_W +: CHI2_W];
      bank_momentum[c] <= result_momentum[c*MOMENTUM_W+4 +: 8];
    end
    bank_charge <= result_charge;
    for (int g = 0; g < 9; g++) begin
      bank_below[g] <= compare_three(result_chi2[(3*g)*CHI2_W +: CHI2_W],
                                     result_chi2[(3*g+1)*CHI2_W +: CHI2_W],
                                     result_chi2[(3*g+2)*CHI2_W +: CHI2_W]);
    end
  end

  // record context
  logic [CROSSING_W-1:0] context_crossing;
  logic [2:0]            context_flags;
  logic [7:0]            context_position [3];
  logic [2:0]            context_quality [3];

  clock_gate u_context_gate (
    .clk         (clk),
    .enable      (record_start),
    .test_enable (scan_en),
    .gated_clk   (context_clk)
  );

  always_ff @(posedge context_clk) begin
    context_crossing <= record_crossing;
    context_flags <= record_flags;
    for (int m = 0; m < 3; m++) begin
      context_position[m] <= record_middle_position[m*8 +: 8];
      context_quality[m] <= record_middle_quality[m*3 +: 3];
    end
  end

  // chains still in the race
  logic [CHAINS-1:0] initial_alive;

  always_comb begin
    for (int c = 0; c < CHAINS; c++) begin
      initial_alive[c] = result_pass[c] & record_slot_valid[c/9] & record_slot_valid[3 + (c/3)%3] & record_slot_valid[6 + c%3];
    end
  end

  // round control
  logic              running;
  logic              final_cycle;
  logic [1:0]        round;
  logic              record_is_dropped;
  logic [CHAINS-1:0] alive;
  logic [CHAINS-1:0] removed;
  logic              round_end;
  logic              alive_clk;

  assign round_end = running & final_cycle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      final_cycle <= 1'b0;
      round <= 2'd0;
      record_is_dropped <= 1'b0;
    end else if (record_start) begin
      running <= 1'b1;
      final_cycle <= 1'b0;
      round <= 2'd0;
      record_is_dropped <= record_dropped;
    end else if (running) begin
      final_cycle <= !final_cycle;
      if (final_cycle) begin
        round <= round + 2'd1;
        running <= round != 2'd3;
      end
    end
  end

  clock_gate u_alive_gate (
    .clk         (clk),
    .enable      (!rst_n | record_start | round_end),
    .test_enable (scan_en),
    .gated_clk   (alive_clk)
  );

  always_ff @(posedge alive_clk) begin
    if (!rst_n) begin
      alive <= '0;
    end else if (record_start) begin
      alive <= copy ? initial_alive : '0;
    end else begin
      alive <= alive & ~removed;
    end
  end

  // first cycle of a round
  logic [2:0]        group_alive [3];
  logic [2:0]        group_outer [3][3];
  logic [CHI2_W-1:0] group_chi2 [3][3];
  logic [7:0]        group_momentum [3][3];
  logic [2:0]        group_charge [3];

  logic [2:0]        middle_choice [3];
  logic [2:0]        best_outer [3];
  logic [CHI2_W-1:0] best_chi2 [3];
  logic [7:0]        best_momentum [3];
  logic [2:0]        best_charge;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      for (int m = 0; m < 3; m++) begin
        group_alive[i][m] = |alive[9*i + 3*m +: 3];
        group_outer[i][m] = pick_best(alive[9*i + 3*m +: 3], bank_below[3*i + m]);
        group_chi2[i][m] = '0;
        group_momentum[i][m] = '0;
        group_charge[i][m] = 1'b0;
        for (int o = 0; o < 3; o++) begin
          group_chi2[i][m] |= {CHI2_W{group_outer[i][m][o]}} & bank_chi2[9*i + 3*m + o];
          group_momentum[i][m] |= {8{group_outer[i][m][o]}} & bank_momentum[9*i + 3*m + o];
          group_charge[i][m] |= group_outer[i][m][o] & bank_charge[9*i + 3*m + o];
        end
      end

      middle_choice[i] = pick_best(group_alive[i], compare_three(group_chi2[i][0], group_chi2[i][1], group_chi2[i][2]));
      best_outer[i] = '0;
      best_chi2[i] = '0;
      best_momentum[i] = '0;
      best_charge[i] = 1'b0;
      for (int m = 0; m < 3; m++) begin
        best_outer[i] |= {3{middle_choice[i][m]}} & group_outer[i][m];
        best_chi2[i] |= {CHI2_W{middle_choice[i][m]}} & group_chi2[i][m];
        best_momentum[i] |= {8{middle_choice[i][m]}} & group_momentum[i][m];
        best_charge[i] |= middle_choice[i][m] & group_charge[i][m];
      end
    end
  end

  logic [2:0]        stage_alive;
  logic [2:0]        stage_middle [3];
  logic [2:0]        stage_outer [3];
  logic [CHI2_W-1:0] stage_chi2 [3];
  logic [7:0]        stage_momentum [3];
  logic [2:0]        stage_charge;
  logic              stage_clk;

  // the stage is read only in the second cycle of a round, which always follows a first cycle
  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (running & !final_cycle),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    for (int i = 0; i < 3; i++) begin
      stage_alive[i] <= |group_alive[i];
      stage_middle[i] <= middle_choice[i];
      stage_outer[i] <= best_outer[i];
      stage_chi2[i] <= best_chi2[i];
      stage_momentum[i] <= best_momentum[i];
    end
    stage_charge <= best_charge;
  end

  // second cycle of a round
  logic [2:0]        inner_choice;
  logic              found;
  logic [2:0]        winner_middle;
  logic [2:0]        winner_outer;
  logic [CODE_W-1:0] winner_code;
  logic [7:0]        winner_momentum;
  logic              winner_charge;
  logic [7:0]        winner_position;
  logic [2:0]        winner_quality;
  logic [31:0]       word;

  always_comb begin
    inner_choice = pick_best(stage_alive, compare_three(stage_chi2[0], stage_chi2[1], stage_chi2[2]));
    found = |stage_alive;
    winner_middle = '0;
    winner_outer = '0;
    winner_code = '0;
    winner_momentum = '0;
    winner_charge = 1'b0;
    for (int i = 0; i < 3; i++) begin
      winner_middle |= {3{inner_choice[i]}} & stage_middle[i];
      winner_outer |= {3{inner_choice[i]}} & stage_outer[i];
      winner_code |= {CODE_W{inner_choice[i]}} & chi2_code(stage_chi2[i]);
      winner_momentum |= {8{inner_choice[i]}} & stage_momentum[i];
      winner_charge |= inner_choice[i] & stage_charge[i];
    end

    winner_position = '0;
    winner_quality = '0;
    for (int m = 0; m < 3; m++) begin
      winner_position |= {8{winner_middle[m]}} & context_position[m];
      winner_quality |= {3{winner_middle[m]}} & context_quality[m];
    end

    word = '0;
    word[FLAG_DROPPED_BIT] = context_flags[0];
    word[FLAG_NO_LAST_BIT] = context_flags[1];
    word[FLAG_EXTRA_SEGMENT_BIT] = context_flags[2];
    if (found) begin
      word[CAND_VALID_BIT] = 1'b1;
      word[CAND_CODE_LSB +: CODE_W] = winner_code;
      word[CAND_MOMENTUM_LSB +: 8] = winner_momentum;
      word[CAND_CHARGE_BIT] = winner_charge;
      word[CAND_POSITION_LSB +: 8] = winner_position;
      word[CAND_QUALITY_LSB +: 3] = winner_quality;
    end

    for (int c = 0; c < CHAINS; c++) begin
      removed[c] = inner_choice[c/9] | winner_middle[(c/3)%3] | winner_outer[c%3];
    end
  end

  // candidate word, sent as the round ends
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= round_end;
    end
  end

  // the word is read only while word_valid is high, so it is loaded only with it
  logic word_clk;

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (round_end),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_last <= round == 2'd3;
    word_data <= word;
    word_crossing <= context_crossing;
  end

  assign idle = !running;
  assign sending_dropped = running & record_is_dropped;

endmodule
