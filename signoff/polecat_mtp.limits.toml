kind = "block"
kit = "asap7"

# 14,000 cells estimated for the top's own logic; the ceiling is twice that
cells = 28000

[limits]
# 3% per rail at 1.25 times full-occupancy power, 2.5% of it in the top grid.
# Static drop scales with current, so at the workload's own power the top keeps 2.0%.
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.926
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.028]

# segment streams
[[timing.port]]
name = ["seg_*"]
modes = ["func"]
input_ns = [0.0, 0.380]

# candidate stream
[[timing.port]]
name = ["cand_*"]
modes = ["func"]
output_ns = [0.0, 0.425]

# register port
[[timing.port]]
name = ["reg_req", "reg_write", "reg_addr", "reg_wdata"]
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["reg_ack", "reg_rdata"]
modes = ["func"]
output_ns = [0.0, 5.0]

# one sector-event every ceil(81/E)+4 cycles; four engines came nearest the
# planned tile size at the first synthesis, so 25 cycles
[[goal]]
figure = "bench_event_interval_cycles"
max = 25

# first segment word in to last candidate word out, full occupancy
[[goal]]
figure = "bench_latency_cycles"
max = 72

# outline at RTL freeze: 358.88 um square, tiles in two columns of four with
# 10 um channels and margins
[[goal]]
figure = "die_area_um2"
min = 128794
max = 128795
