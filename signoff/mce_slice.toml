include = "signoff/mce_slice.limits.toml"
design = "designs/mce_slice.json"

[files]
synth = "build/mce_slice/1_synth.v"
odb = "build/mce_slice/6_final.odb"
gds = "build/mce_slice/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mce_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mce_slice.shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["rtl/macros/fakeram7_256x34.sv"]

# Scan flops are swapped in at the floorplan and stitched after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow"
