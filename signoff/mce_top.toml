include = "signoff/mce_top.limits.toml"
design = "designs/mce_top.json"

[files]
synth = "build/mce_top/1_synth.v"
odb = "build/mce_top/6_final.odb"
gds = "build/mce_top/6_final.gds"

# Scan ports in functional mode, where scan_en holds them off the chains
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]

[[mode]]
name = "func"
sdc = ["constraints/mce_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mce_top.shift.sdc"]

# Hardened partitions: their GDS from their own final stage, the abstract
# that the top is built on, and timing views written from their final
# databases and parasitics, one corner a session (make signoff-views-mce_top)
[[macro]]
name = "mce_slice"
lef = "build/mce_top/views/mce_slice.lef"
gds = "build/mce_slice/6_final.gds"
lib = { slow = "build/mce_top/signoff_views/mce_slice_ss.lib", typical = "build/mce_top/signoff_views/mce_slice_tt.lib", fast = "build/mce_top/signoff_views/mce_slice_ff.lib" }

[[macro]]
name = "mce_combiner"
lef = "build/mce_top/views/mce_combiner.lef"
gds = "build/mce_combiner/6_final.gds"
lib = { slow = "build/mce_top/signoff_views/mce_combiner_ss.lib", typical = "build/mce_top/signoff_views/mce_combiner_tt.lib", fast = "build/mce_top/signoff_views/mce_combiner_ff.lib" }

# SRAMs inside the partitions
[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["rtl/macros/fakeram7_256x34.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

# Scan flops are swapped in at the floorplan and stitched after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow"

# Registers are 32-bit words at byte addresses, so the two low address bits
# select nothing
[[allow]]
what = "unread_input"
names = ["apb_paddr[1]", "apb_paddr[0]"]
reason = "Byte address of 32-bit registers; bits 1:0 are ignored (Geislingen-MCE interface, Top-level ports)."
