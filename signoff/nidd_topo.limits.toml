# Nidd-TOPO calorimeter topological clustering engine: the specification's limits.
kind = "block"
kit = "ihp-sg13g2"

# Planned size about 32,000 placed cells; this is the ceiling at twice that.
cells = 64000

[limits]
# 2% per rail at 1.25 times the power-virus power: 2.0 / 1.25 at the virus power itself.
ir_drop_pct = 1.6

[routing]
# Metal1 to Metal5 for signals; Metal5 and TopMetal1 for the grid; TopMetal2 belongs to the chip.
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[power]
# The power virus, timed over its sustained phase only.
workload = "test=virus"
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# Clocks. Capture and memory BIST run at the functional periods; shift runs every clock at 25 MHz.
[[timing.clock]]
name = "core_clk"
modes = ["func", "capture", "mbist"]
period_ns = 8.316
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "hclk"
modes = ["func", "capture", "mbist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "tck"
modes = ["func", "capture", "mbist"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# Port budgets, counted from the mean clock arrival at the port registers.
[[timing.port]]
name = "twr_*"
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "clu_*"
modes = ["func", "capture", "mbist"]
output_ns = [0.0, 4.2]

[[timing.port]]
name = "ahb_*"
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# Memories: claim banks, growth FIFOs, adjacency tables, noise table.
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Sustained growth throughput under the power virus, against the engines' peak.
[[goal]]
figure = "growth_efficiency"
value = "bench_towers_per_window / bench_peak_towers_per_window"
min = 0.85

# Outline at RTL freeze: the L for 52% starting utilization, 3,797.76 by 2,373.84 um with the
# upper-right quarter notched. The figure counts the bounding rectangle.
[[goal]]
figure = "die_area_um2"
max = 9015275
