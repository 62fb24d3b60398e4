include = "signoff/mce_combiner.limits.toml"
design = "designs/mce_combiner.json"

[files]
synth = "build/mce_combiner/1_synth.v"
odb = "build/mce_combiner/6_final.odb"
gds = "build/mce_combiner/6_final.gds"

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

[[allow]]
what = "constant_output"
names = ["stat_word[7]", "stat_word[6]", "stat_word[5]", "stat_word[4]"]
reason = "Reserved for the overflow flags of the next stepping and read as 0 until then (Geislingen-MCE interface, Combiner status and the late changes, and Combiner, Status word)."
