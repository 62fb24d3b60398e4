include = "signoff/mce_combiner.limits.toml"
design = "designs/mce_combiner.json"

[files]
synth = "build/mce_combiner/1_synth.v"
odb = "build/mce_combiner/6_final.odb"
gds = "build/mce_combiner/6_final.gds"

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
