# ==============================================================================
# pollack_cfr.limits.toml -- Pollack-CFR sign-off limits
# ==============================================================================

kind = "block"
kit  = "ihp-sg13g2"

# Ceiling on synthesized cells, twice the 32,000-cell estimate
cells = 64000

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# Core clock, 143 MHz, 528 times the symbol rate
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 6.993
uncertainty_ns = [0.05, 0.21]

# Register-port clock, 50 MHz, asynchronous to clk
[[timing.clock]]
name           = "reg_clk"
modes          = ["func"]
period_ns      = 20.0
uncertainty_ns = [0.05, 0.21]

# Scan shift, 25 MHz on every clock
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.21]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# West edge, symbols from the burst formatter across the die, frame strobe back
[[timing.port]]
name     = ["sym_valid", "sym_data*"]
modes    = ["func"]
input_ns = [0.0, 3.5]

[[timing.port]]
name      = "sym_frame"
modes     = ["func"]
output_ns = [0.0, 3.5]

# East edge, composite I/Q to the abutting predistortion block
[[timing.port]]
name      = ["iq_valid", "iq_data*"]
modes     = ["func"]
output_ns = [0.0, 2.8]

# South edge, register port on reg_clk
[[timing.port]]
name     = ["reg_req", "reg_we", "reg_addr*", "reg_wdata*", "reg_rst_n"]
modes    = ["func"]
input_ns = [0.0, 9.0]

[[timing.port]]
name      = ["reg_ack", "reg_rdata*"]
modes     = ["func"]
output_ns = [0.0, 9.0]

# South edge, reset and memory test on clk
[[timing.port]]
name     = ["rst_n", "bist_start"]
modes    = ["func"]
input_ns = [0.0, 3.5]

[[timing.port]]
name      = ["bist_done", "bist_fail"]
modes     = ["func"]
output_ns = [0.0, 3.5]

# Scan shift, tester timing on every port
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 18.0]
output_ns = [0.0, 18.0]

# Drive and load at every port, clocks included
[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 10

# ------------------------------------------------------------------------------
# Memories
# ------------------------------------------------------------------------------

# Pulse table
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Phase-to-I/Q table, two NCO tables, delay line
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Excess-gain table, apply and feedback windows
[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

# Metal1 to Metal5 for signals, TopMetal1 for the grid, TopMetal2 left to the chip
[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

# Static IR drop per rail
[limits]
ir_drop_pct = 2

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

# One composite sample every 4 cycles, in every run that measures it
[[goal]]
figure = "bench_min_cycles_per_sample"
min    = 4.0

[[goal]]
figure = "bench_max_cycles_per_sample"
max    = 4.0

# Symbol arrival to pulse centre at the output
[[goal]]
figure = "bench_max_latency_cycles"
max    = 1600

# Same latency for every carrier, modulation and window length
[[goal]]
figure = "bench_max_latency_spread_cycles"
max    = 0

[[goal]]
figure = "latency_change_cycles"
value  = "bench_max_latency_cycles - bench_min_latency_cycles"
max    = 0

# ------------------------------------------------------------------------------
# Outline, fixed at RTL freeze
# ------------------------------------------------------------------------------

# 1,942.92 x 971.46 um, twice as wide as tall, sized for 53% utilization
[[goal]]
figure = "die_area_um2"
min    = 1887460
max    = 1887480

[[goal]]
figure = "die_width_um"
min    = 1942.91
max    = 1942.93

[[goal]]
figure = "die_height_um"
min    = 971.45
max    = 971.47
