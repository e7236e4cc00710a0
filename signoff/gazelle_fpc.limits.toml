# Gazelle-FPC sign-off limits, from the specification's targets

kind = "block"
kit = "asap7"

# Planned size with three lanes, corrected at trial synthesis to about
# 128,000 cells; the size check allows 1.5 times this, twice that estimate
cells = 170000

[limits]
ir_drop_pct = 2.5

# Signals on M1 to M7, power alone on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# The SRAM views carry no power, so each instance adds the specification's estimate.
# Power and static IR drop at SS, where the requirements set every target
[power]
corner = "SS"
macro_mw = { fakeram_256x128 = 1.5, fakeregfile_64x64 = 0.6 }

# Crossings between clk and reg_clk, and the asynchronous resets
[timing]
max_delay_ns = 1.0

# Clocks
[[timing.clock]]
name = ["clk"]
modes = ["func", "mbist"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func", "mbist"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

# Scan shift runs every clock at 200 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

# Stream ports
[[timing.port]]
name = ["s_axis_*", "m_axis_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# Pass-through bus, whose neighbors sit beyond other blocks
[[timing.port]]
name = ["pt_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

# Register port, on reg_clk
[[timing.port]]
name = ["reg_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Test ports, and every port during shift
[[timing.port]]
name = ["*"]
modes = ["func", "mbist", "shift"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

# Drivers and loads outside the block
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Sustained rate of the slowest lane in the workload, in values per cycle
[[goal]]
figure = "bench_lane_values_per_cycle"
min = 0.5

# March C- from start to the last lane's done, in clk cycles
[[goal]]
figure = "bench_mbist_cycles"
max = 39999

# Outline fixed at RTL freeze: 372.06 x 186.03 um, twice as wide as tall,
# which puts the first full pass's routed cells and macros at 54%
[[goal]]
figure = "die_area_um2"
min = 69000
max = 69250
