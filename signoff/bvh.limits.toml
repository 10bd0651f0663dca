kind = "block"
kit = "asap7"
cells = 100000

[limits]
# The block's share of the 3% static drop: the chip's grid down to the
# block's M8 and M9 pins takes the other 1% (the drops of the levels add).
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram7_256x256 = 6.0
fakeram7_64x256 = 3.0

# CORE CLOCK AND RING CLOCK
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# SCAN SHIFT
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# BINARY-NODE LINK
[[timing.port]]
name = "bn_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# AXI4 WRITE MASTER
[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]

# CONFIGURATION RING
[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# NODE RATE
[[goal]]
figure = "node_rate_excess_cycles"
value = "bench_node_cycles - max(8, 36 / bench_contexts)"
max = 0

# FULL-NODE RATE
# The same interval for treelets of full nodes already loaded, where the
# engine and not the link sets the pace.
[[goal]]
figure = "full_node_rate_excess_cycles"
value = "bench_full_node_cycles - max(8, 36 / bench_contexts)"
max = 0

# OUTLINE AT RTL FREEZE
# 2:1 die whose core holds the frozen design's cells and macros at 54%.
[[goal]]
figure = "die_area_um2"
min = 58600
max = 59750
