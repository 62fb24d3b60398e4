# Expansion slice, first late change (retired members): the ECO on the frozen
# routed database, with the same limits as the base revision. The design file,
# netlist and layouts below are written by the ECO stage into
# build/mce_slice_eco1/, from the patched sources in build/eco/eco1/src.
include = "signoff/mce_slice.limits.toml"
design = "build/mce_slice_eco1/mce_slice.json"

[files]
synth = "build/mce_slice_eco1/1_synth.v"
odb = "build/mce_slice_eco1/6_final.odb"
gds = "build/mce_slice_eco1/6_final.gds"

# Outline, pins, ports, every placed cell (the five SRAMs among them) and the
# clock tree as in the frozen routed slice. The new flops join existing clock
# leaves (the slot row gates and the plain clock), so they are the only new
# sinks of the tree. New cells take free sites: the ECO stage keeps the cells
# that were there locked while it legalizes, so that only new and resized
# cells can move, and the patch leaves a cell of the frozen netlist that its
# change makes dead in place, driving nothing. A cell of the frozen slice that
# must still move or go is listed under except by name, within the 1% below;
# except now lists only the new flops. The supply straps share every layer up
# to M6 with signal wires that the ECO reroutes, so no layer is held here: the
# ECO stage touches no special net, and the grid and IR checks judge the grid.
[frozen]
start = "build/mce_slice/6_final.odb"
keep = ["outline", "pins", "pin_order", "ports", "placement", "clock_tree"]
# Neither the [[]n] form of a bit index nor one ? for each bracket matched
# the new registers (every row flop was reported as an unexcused clock tree
# change), so the bit index is framed by wildcards
except = [
    "open_retired*", "u_request.u_emitter.member_valid*", "u_request.u_emitter.head_done*",
    "u_request.u_emitter.g_slot*.first_row*33*_reg", "u_request.u_emitter.g_slot*.first_row*67*_reg",
    "u_request.u_emitter.g_slot*.first_row*101*_reg", "u_request.u_emitter.g_slot*.first_row*135*_reg",
    "u_request.u_emitter.g_slot*.second_row*33*_reg", "u_request.u_emitter.g_slot*.second_row*67*_reg",
    "u_request.u_emitter.g_slot*.second_row*101*_reg", "u_request.u_emitter.g_slot*.second_row*135*_reg",
]
reason = "The first late change adds 42 flops (Retired members, Resets): bit 33 of each offset in the four request slots (32), which the frozen netlist dropped because nothing read it, on the slot's existing row clock gates; the opening request's eight retired bits, member_valid and head_done on the plain clock."

# The change's own targets: at most 1% of the placed instances moved, the
# cells that the ECO copies in from the patched netlist's synthesis with a
# sixth again for repair, and no register beyond the 42 new flops (8,974 in
# the frozen slice). The copy is 603 gates and 42 flops since the pop and
# the all-retired refusal come from registers (f7c0f3c, scripts/eco_compare.py
# on the routed base); the first patch's copy was 501 gates and 35 flops,
# with a target of 625.
[[goal]]
figure = "moved_pct"
value = "cells_moved * 100.0 / placed_cells"
max = 1.0

[[goal]]
figure = "cells_added"
max = 752

[[goal]]
figure = "registers"
max = 9016

# Port budgets from the top floorplan (doc/floorplan.rst)
[[timing.port]]
name = ["req*"]
modes = ["func"]
input_ns = [0.0, 0.545]
output_ns = [0.0, 0.545]

[[timing.port]]
name = ["rep*"]
modes = ["func"]
input_ns = [0.0, 0.535]
output_ns = [0.0, 0.535]

[[timing.port]]
name = ["cpl*"]
modes = ["func"]
input_ns = [0.0, 0.575]
output_ns = [0.0, 0.575]

[[timing.port]]
name = ["rsp*"]
modes = ["func"]
input_ns = [0.0, 0.475]
output_ns = [0.0, 0.475]

[[timing.port]]
name = ["cmb*"]
modes = ["func"]
input_ns = [0.0, 0.150]
output_ns = [0.0, 0.150]

[[timing.port]]
name = ["res*", "tbl*", "slice_id*", "rst_n", "scan*", "test_mode"]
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

# Header fields that the slice fixes
[[allow]]
what = "constant_output"
names = [
    "rsp_hdr[57]", "rsp_hdr[56]", "rsp_hdr[55]", "rsp_hdr[54]", "rsp_hdr[53]", "rsp_hdr[52]",
    "rsp_hdr[51]", "rsp_hdr[48]", "rsp_hdr[47]", "rsp_hdr[46]", "rsp_hdr[45]", "rsp_hdr[44]",
    "rsp_hdr[43]", "rsp_hdr[42]", "rsp_hdr[41]", "rsp_hdr[40]", "rsp_hdr[39]", "rsp_hdr[38]",
    "rsp_hdr[37]", "rsp_hdr[36]", "rsp_hdr[35]", "rsp_hdr[34]", "rsp_hdr[33]", "rsp_hdr[32]",
    "rsp_hdr[31]", "rsp_hdr[30]", "rsp_hdr[29]", "rsp_hdr[28]", "rsp_hdr[27]", "rsp_hdr[26]",
    "rsp_hdr[25]", "rsp_hdr[24]", "rsp_hdr[23]", "rsp_hdr[22]", "rsp_hdr[21]", "rsp_hdr[20]",
    "rsp_hdr[19]", "rsp_hdr[18]", "rsp_hdr[17]", "rsp_hdr[16]", "rsp_hdr[15]", "rsp_hdr[14]",
    "rsp_hdr[13]", "rsp_hdr[12]", "rsp_hdr[11]", "rsp_hdr[10]", "rsp_hdr[9]", "rsp_hdr[8]",
    "rsp_hdr[7]", "rsp_hdr[6]", "rsp_hdr[5]", "rsp_hdr[4]", "rsp_hdr[3]", "rsp_hdr[2]",
    "rsp_hdr[1]", "rsp_hdr[0]",
]
reason = "A requester completion carries group, slice and addr as 0 (Geislingen-MCE interface, Requester completions). Its header starts from zero, and only cls, port, tag and status are set."

[[allow]]
what = "constant_output"
names = ["rsp_hdr[73]"]
reason = "A requester completion has cls 2 or 3, so the upper cls bit is always 1 (Geislingen-MCE interface, Requester completions)."

[[allow]]
what = "constant_output"
names = [
    "rep_hdr[57]", "rep_hdr[56]", "rep_hdr[55]", "rep_hdr[54]", "rep_hdr[53]", "rep_hdr[52]",
    "rep_hdr[51]", "rep_hdr[50]", "rep_hdr[49]",
]
reason = "A replica carries group 0 and status 0 (Geislingen-MCE interface, Requests and replicas)."

[[allow]]
what = "constant_output"
names = ["cmb_status[1]"]
reason = "cmb_status is the entry's merged status so far, which is 0 or 1 because refusals never go to the combiner (Expansion slice, Combiner link and credits)."

# Header fields that the slice ignores
[[allow]]
what = "unread_input"
names = ["req_hdr[50]", "req_hdr[49]", "req_hdr[48]", "req_hdr[47]"]
reason = "The engine ignores status and slice on requests (Geislingen-MCE interface, Links). A replica takes status 0 and the slice's own number."

[[allow]]
what = "unread_input"
names = [
    "cpl_hdr[57]", "cpl_hdr[56]", "cpl_hdr[55]", "cpl_hdr[54]", "cpl_hdr[53]", "cpl_hdr[52]",
    "cpl_hdr[51]", "cpl_hdr[46]", "cpl_hdr[45]", "cpl_hdr[44]", "cpl_hdr[43]", "cpl_hdr[42]",
    "cpl_hdr[41]", "cpl_hdr[40]", "cpl_hdr[39]", "cpl_hdr[38]", "cpl_hdr[37]", "cpl_hdr[36]",
    "cpl_hdr[35]", "cpl_hdr[34]", "cpl_hdr[33]", "cpl_hdr[32]", "cpl_hdr[31]", "cpl_hdr[30]",
    "cpl_hdr[29]", "cpl_hdr[28]", "cpl_hdr[27]", "cpl_hdr[26]", "cpl_hdr[25]", "cpl_hdr[24]",
    "cpl_hdr[23]", "cpl_hdr[22]", "cpl_hdr[21]", "cpl_hdr[20]", "cpl_hdr[19]", "cpl_hdr[18]",
    "cpl_hdr[17]", "cpl_hdr[16]", "cpl_hdr[15]", "cpl_hdr[14]", "cpl_hdr[13]", "cpl_hdr[12]",
    "cpl_hdr[11]", "cpl_hdr[10]", "cpl_hdr[9]", "cpl_hdr[8]", "cpl_hdr[7]", "cpl_hdr[6]",
    "cpl_hdr[5]", "cpl_hdr[4]", "cpl_hdr[3]", "cpl_hdr[2]", "cpl_hdr[1]", "cpl_hdr[0]",
]
reason = "The engine ignores group and addr on member completions (Geislingen-MCE interface, Links)."

[[allow]]
what = "unread_input"
names = ["cpl_hdr[71]", "cpl_hdr[70]", "cpl_hdr[69]", "cpl_hdr[68]", "cpl_hdr[67]", "cpl_hdr[66]"]
reason = "A member completion is matched by slice, tag and cls alone (Geislingen-MCE interface, Member completions). The requester completion takes the port stored when the entry opened, so the member port is never read."
