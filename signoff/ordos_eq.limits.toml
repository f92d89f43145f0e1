# ------------------------------------------------------------------------------
# ordos_eq.limits.toml
# Sign-off limits of the Ordos-EQ macro
# ------------------------------------------------------------------------------

kind = "block"
kit = "ihp-sg13g2"

# twice the planned size of about 95,000 synthesized cells at 24 feedback
# taps, as corrected from the first synthesis (the hand-off sheet's 32,000
# cells was an estimate)
cells = 190000

[limits]
ir_drop_pct = 3

# corners of the hand-off sheet
[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[timing]
max_delay_ns = 7.147

# clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.147
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.21]

# sample stream from the abutting timing recovery
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 2.7]
driver = "sg13g2_buf_4"

# symbol stream across the channel to the trellis decoder
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
output_ns = [0.0, 3.6]
load_ff = 20.0

# register ring
[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

# scan pins, where the functional mode times them
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

# clock and reset pins in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# sustained throughput of the workload run
[[goal]]
figure = "bench_cycles_per_block"
max = 1664

# outline fixed at RTL freeze: 2:1, long side south, 53% starting utilization
[[goal]]
figure = "die_area_um2"
max = 3149850

[[goal]]
figure = "die_width_um"
min = 2509.91
max = 2509.93

[[goal]]
figure = "die_height_um"
min = 1254.95
max = 1254.97
