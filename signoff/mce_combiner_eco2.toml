# ECO 2 of the combiner (overflow flags): the same limits as the base, the
# frozen base layout, and the change's own targets. The files below and the
# design file are written by the ECO stage into build/mce_combiner_eco2/: the
# netlist resynthesized from the patched copy in build/eco/eco2/src, the
# database after the ECO script, and a copy of designs/mce_combiner.json whose
# sources point into that copy.
include = "signoff/mce_combiner.limits.toml"
design = "build/mce_combiner_eco2/mce_combiner.json"

[files]
synth = "build/mce_combiner_eco2/1_synth.v"
odb = "build/mce_combiner_eco2/6_final.odb"
gds = "build/mce_combiner_eco2/6_final.gds"

# Port budgets from the top floorplan (doc/floorplan.rst)
[[timing.port]]
name = ["ld*"]
modes = ["func"]
input_ns = [0.0, 0.150]
output_ns = [0.0, 0.150]

[[timing.port]]
name = ["res*"]
modes = ["func"]
input_ns = [0.0, 0.150]
output_ns = [0.0, 0.150]

[[timing.port]]
name = ["stat*", "rst_n", "scan*", "test_mode"]
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

# Half the shift period each way in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Driven and loaded as at the top
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[mode]]
name = "func"
sdc = ["constraints/mce_combiner.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mce_combiner.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

# Scan flops are swapped in at the floorplan and stitched after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow"

# Reserved bits of the status word
[[allow]]
what = "constant_output"
names = [
    "stat_word[31]", "stat_word[30]", "stat_word[29]", "stat_word[28]", "stat_word[27]", "stat_word[26]",
    "stat_word[25]", "stat_word[24]", "stat_word[23]", "stat_word[22]", "stat_word[21]", "stat_word[20]",
    "stat_word[19]", "stat_word[18]", "stat_word[17]", "stat_word[16]", "stat_word[15]", "stat_word[14]",
    "stat_word[13]", "stat_word[12]",
]
reason = "Reserved and read as 0 (Geislingen-MCE interface, Combiner status and the late changes)."

# Outline, pins, ports, every placed cell (the four partial banks among them)
# and the clock tree as in the frozen routed combiner. The four flag registers
# are the only new sinks of the tree, each on an existing clock leaf. New
# cells take free sites: the ECO stage keeps the cells that were there locked
# while it legalizes, so that only new and resized cells can move, and the
# patch leaves a cell of the frozen netlist that its change makes dead in
# place, driving nothing. A cell of the frozen combiner that must still move
# or go is listed under except by name, within the 1% below; except now lists
# only the new flags. The supply straps share every layer up to M6 with the
# signal wires that the ECO reroutes, so no layer is held here; the ECO stage
# touches no special net, and the grid and IR checks judge the grid.
[frozen]
start = "build/mce_combiner/6_final.odb"
keep = ["outline", "pins", "pin_order", "ports", "placement", "clock_tree"]
# Bit indices framed by wildcards, as in the first change's configuration,
# where the [[]n] form matched none of the new registers
except = ["stat_word*4*_reg", "stat_word*5*_reg", "stat_word*6*_reg", "stat_word*7*_reg"]
reason = "The second late change adds four flops, the overflow flags of bits 7:4 of the status word (Overflow flags, Hardware), on existing clock leaves of the frozen combiner."

# The change's own targets: at most 1% of the placed instances moved, and the
# cells added within the requirements' estimate of about 80 gates and four
# flops with half again for buffers and hold repair on the new paths (a
# copy from the synthesis of the patched RTL plans 46 gates and the four
# flops, scripts/eco_compare.py on ac2f798)
[[goal]]
figure = "cells_moved_pct"
value = "100.0 * cells_moved / placed_cells"
max = 1.0

[[goal]]
figure = "cells_added"
max = 126
