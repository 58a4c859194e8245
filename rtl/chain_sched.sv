module chain_sched
  import polecat_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          start,
  output logic                          ready,
  output logic                          bank_release,
  output logic [NUM_ENGINES-1:0][8:0]   position_select,
  output logic [NUM_ENGINES-1:0]        position_load,
  output logic [NUM_ENGINES-1:0][8:0]   angle_select,
  output logic [NUM_ENGINES-1:0][2:0]   issue_station,
  output logic [NUM_ENGINES-1:0][2:0]   weight_station,
  output logic [NUM_ENGINES-1:0]        chain_first,
  output logic [NUM_ENGINES-1:0]        hold_write,
  output logic [CHAINS-1:0]             momentum_write,
  output logic [CHAINS-1:0]             result_write,
  output logic                          results_valid
);

  localparam int STEPS = TERMS_PER_ENGINE;
  localparam int START_SPACING = STEPS + 4;

  // cycles after the position read of a term, fixed by the lane and engine pipelines
  localparam int ANGLE_STAGE = 3;
  localparam int WEIGHT_STAGE = 9;
  localparam int ACCUMULATE_STAGE = 12;
  localparam int MERGE_STAGE = 13;

  function automatic int width_for(input int value);
    int width;
    width = 1;
    while ((1 << width) <= value) begin
      width++;
    end
    return width;
  endfunction

  localparam int STEP_W = width_for(STEPS - 1);
  localparam int SPACING_W = width_for(START_SPACING);

  // schedule geometry
  function automatic int term_of(input int engine, input int step);
    return engine * STEPS + step;
  endfunction

  function automatic logic [8:0] position_row(input int engine, input int step);
    logic [8:0] row;
    int term;
    int chain;
    row = '0;
    term = term_of(engine, step);
    if (term < TERMS) begin
      chain = term / 3;
      row[chain / 9] = 1'b1;
      row[3 + (chain / 3) % 3] = 1'b1;
      row[6 + chain % 3] = 1'b1;
    end
    return row;
  endfunction

  function automatic logic [8:0] angle_row(input int engine, input int step);
    logic [8:0] row;
    logic [8:0] slots;
    int station;
    row = '0;
    slots = position_row(engine, step);
    station = term_of(engine, step) % 3;
    row[3 * station +: 3] = slots[3 * station +: 3];
    return row;
  endfunction

  function automatic logic [2:0] station_row(input int engine, input int step);
    logic [2:0] row;
    row = '0;
    if (term_of(engine, step) < TERMS) begin
      row[term_of(engine, step) % 3] = 1'b1;
    end
    return row;
  endfunction

  function automatic logic first_row(input int engine, input int step);
    return (step == 0) || (term_of(engine, step) % 3 == 0);
  endfunction

  // engine of a chain's first term, and the step at which that engine ends the chain
  function automatic int home_engine(input int chain);
    return (3 * chain) / STEPS;
  endfunction

  function automatic int home_last_step(input int chain);
    int step;
    step = 3 * chain + 2 - home_engine(chain) * STEPS;
    return (step < STEPS) ? step : STEPS - 1;
  endfunction

  // an engine whose first term is not a chain's station 0 completes a split part first
  function automatic logic holds_split(input int engine);
    return (engine > 0) && (term_of(engine, 0) < TERMS) && (term_of(engine, 0) % 3 != 0);
  endfunction

  function automatic int split_last_step(input int engine);
    return 2 - term_of(engine, 0) % 3;
  endfunction

  // table lookups on a run-time step
  function automatic logic [8:0] position_lookup(input int engine, input logic [STEP_W-1:0] step);
    logic [8:0] row;
    row = '0;
    for (int k = 0; k < STEPS; k++) begin
      if (step == STEP_W'(k)) begin
        row = position_row(engine, k);
      end
    end
    return row;
  endfunction

  function automatic logic [8:0] angle_lookup(input int engine, input logic [STEP_W-1:0] step);
    logic [8:0] row;
    row = '0;
    for (int k = 0; k < STEPS; k++) begin
      if (step == STEP_W'(k)) begin
        row = angle_row(engine, k);
      end
    end
    return row;
  endfunction

  function automatic logic [2:0] station_lookup(input int engine, input logic [STEP_W-1:0] step);
    logic [2:0] row;
    row = '0;
    for (int k = 0; k < STEPS; k++) begin
      if (step == STEP_W'(k)) begin
        row = station_row(engine, k);
      end
    end
    return row;
  endfunction

  function automatic logic first_lookup(input int engine, input logic [STEP_W-1:0] step);
    logic first;
    first = 1'b0;
    for (int k = 0; k < STEPS; k++) begin
      if (step == STEP_W'(k)) begin
        first = first_row(engine, k);
      end
    end
    return first;
  endfunction

  // start spacing
  logic [SPACING_W-1:0] spacing_count;
  logic                 accept;

  assign accept = start & ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spacing_count <= '0;
      ready <= 1'b1;
    end else if (accept) begin
      spacing_count <= SPACING_W'(START_SPACING - 1);
      ready <= 1'b0;
    end else if (spacing_count != '0) begin
      spacing_count <= spacing_count - 1'b1;
      ready <= (spacing_count == SPACING_W'(1));
    end
  end

  // issue counter
  logic                running;
  logic                issue;
  logic [STEP_W-1:0]   issue_step;
  logic [STEP_W-1:0]   next_step;
  logic                last_step;

  assign issue = running | accept;
  assign last_step = (issue_step == STEP_W'(STEPS - 1));

  always_comb begin
    next_step = issue_step;
    if (issue) begin
      next_step = last_step ? '0 : issue_step + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      issue_step <= '0;
    end else begin
      running <= issue & ~last_step;
      issue_step <= next_step;
    end
  end

  // step of each pipeline stage
  logic [MERGE_STAGE:1]               stage_active;
  logic [MERGE_STAGE:1][STEP_W-1:0]   stage_step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_active <= '0;
    end else begin
      stage_active <= {stage_active[MERGE_STAGE-1:1], issue};
    end
  end

  always_ff @(posedge clk) begin
    stage_step <= {stage_step[MERGE_STAGE-1:1], issue_step};
  end

  // per-engine controls, decoded a cycle ahead
  logic [NUM_ENGINES-1:0] position_first;

  for (genvar engine = 0; engine < NUM_ENGINES; engine++) begin : g_engine
    always_ff @(posedge clk) begin
      position_select[engine] <= position_lookup(engine, next_step);
      position_first[engine] <= first_lookup(engine, next_step);
      angle_select[engine] <= angle_lookup(engine, stage_step[ANGLE_STAGE-1]);
      issue_station[engine] <= station_lookup(engine, stage_step[ANGLE_STAGE-1]);
      weight_station[engine] <= station_lookup(engine, stage_step[WEIGHT_STAGE-1]);
      chain_first[engine] <= first_lookup(engine, stage_step[ACCUMULATE_STAGE-1]);
    end

    // the lane takes a chain's positions as its first term issues
    assign position_load[engine] = issue & position_first[engine];

    if (holds_split(engine)) begin : g_hold
      assign hold_write[engine] = stage_active[MERGE_STAGE] && (stage_step[MERGE_STAGE] == STEP_W'(split_last_step(engine)));
    end else begin : g_no_hold
      assign hold_write[engine] = 1'b0;
    end
  end

  // result writes
  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    assign momentum_write[chain] = stage_active[WEIGHT_STAGE] && (stage_step[WEIGHT_STAGE] == STEP_W'(home_last_step(chain)));
    assign result_write[chain] = stage_active[MERGE_STAGE] && (stage_step[MERGE_STAGE] == STEP_W'(home_last_step(chain)));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_release <= 1'b0;
      results_valid <= 1'b0;
    end else begin
      bank_release <= stage_active[ANGLE_STAGE-1] && (stage_step[ANGLE_STAGE-1] == STEP_W'(STEPS - 1));
      results_valid <= stage_active[MERGE_STAGE] && (stage_step[MERGE_STAGE] == STEP_W'(STEPS - 1));
    end
  end

endmodule
