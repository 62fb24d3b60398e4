# Geislingen-MCE expansion slice: the specification's limits
kind = "block"
kit = "asap7"
cells = 38000

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[limits]
ir_drop_pct = 0.8

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram7_128x64 = 2.5, fakeram7_256x34 = 2.5 }

# Outline at RTL freeze: 3:2 at 44% utilization of the frozen netlist,
# 157.032 x 106.110 um with its pin margin
[[goal]]
figure = "die_area_um2"
max = 16670
