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

[[allow]]
what = "unread_input"
names = [
  "cpl0_hdr[57]", "cpl0_hdr[56]", "cpl0_hdr[55]", "cpl0_hdr[54]", "cpl0_hdr[53]", "cpl0_hdr[52]",
  "cpl0_hdr[51]", "cpl0_hdr[46]", "cpl0_hdr[45]", "cpl0_hdr[44]", "cpl0_hdr[43]", "cpl0_hdr[42]",
  "cpl0_hdr[41]", "cpl0_hdr[40]", "cpl0_hdr[39]", "cpl0_hdr[38]", "cpl0_hdr[37]", "cpl0_hdr[36]",
  "cpl0_hdr[35]", "cpl0_hdr[34]", "cpl0_hdr[33]", "cpl0_hdr[32]", "cpl0_hdr[31]", "cpl0_hdr[30]",
  "cpl0_hdr[29]", "cpl0_hdr[28]", "cpl0_hdr[27]", "cpl0_hdr[26]", "cpl0_hdr[25]", "cpl0_hdr[24]",
  "cpl0_hdr[23]", "cpl0_hdr[22]", "cpl0_hdr[21]", "cpl0_hdr[20]", "cpl0_hdr[19]", "cpl0_hdr[18]",
  "cpl0_hdr[17]", "cpl0_hdr[16]", "cpl0_hdr[15]", "cpl0_hdr[14]", "cpl0_hdr[13]", "cpl0_hdr[12]",
  "cpl0_hdr[11]", "cpl0_hdr[10]", "cpl0_hdr[9]", "cpl0_hdr[8]", "cpl0_hdr[7]", "cpl0_hdr[6]",
  "cpl0_hdr[5]", "cpl0_hdr[4]", "cpl0_hdr[3]", "cpl0_hdr[2]", "cpl0_hdr[1]", "cpl0_hdr[0]",
  "cpl1_hdr[57]", "cpl1_hdr[56]", "cpl1_hdr[55]", "cpl1_hdr[54]", "cpl1_hdr[53]", "cpl1_hdr[52]",
  "cpl1_hdr[51]", "cpl1_hdr[46]", "cpl1_hdr[45]", "cpl1_hdr[44]", "cpl1_hdr[43]", "cpl1_hdr[42]",
  "cpl1_hdr[41]", "cpl1_hdr[40]", "cpl1_hdr[39]", "cpl1_hdr[38]", "cpl1_hdr[37]", "cpl1_hdr[36]",
  "cpl1_hdr[35]", "cpl1_hdr[34]", "cpl1_hdr[33]", "cpl1_hdr[32]", "cpl1_hdr[31]", "cpl1_hdr[30]",
  "cpl1_hdr[29]", "cpl1_hdr[28]", "cpl1_hdr[27]", "cpl1_hdr[26]", "cpl1_hdr[25]", "cpl1_hdr[24]",
  "cpl1_hdr[23]", "cpl1_hdr[22]", "cpl1_hdr[21]", "cpl1_hdr[20]", "cpl1_hdr[19]", "cpl1_hdr[18]",
  "cpl1_hdr[17]", "cpl1_hdr[16]", "cpl1_hdr[15]", "cpl1_hdr[14]", "cpl1_hdr[13]", "cpl1_hdr[12]",
  "cpl1_hdr[11]", "cpl1_hdr[10]", "cpl1_hdr[9]", "cpl1_hdr[8]", "cpl1_hdr[7]", "cpl1_hdr[6]",
  "cpl1_hdr[5]", "cpl1_hdr[4]", "cpl1_hdr[3]", "cpl1_hdr[2]", "cpl1_hdr[1]", "cpl1_hdr[0]",
  "cpl2_hdr[57]", "cpl2_hdr[56]", "cpl2_hdr[55]", "cpl2_hdr[54]", "cpl2_hdr[53]", "cpl2_hdr[52]",
  "cpl2_hdr[51]", "cpl2_hdr[46]", "cpl2_hdr[45]", "cpl2_hdr[44]", "cpl2_hdr[43]", "cpl2_hdr[42]",
  "cpl2_hdr[41]", "cpl2_hdr[40]", "cpl2_hdr[39]", "cpl2_hdr[38]", "cpl2_hdr[37]", "cpl2_hdr[36]",
  "cpl2_hdr[35]", "cpl2_hdr[34]", "cpl2_hdr[33]", "cpl2_hdr[32]", "cpl2_hdr[31]", "cpl2_hdr[30]",
  "cpl2_hdr[29]", "cpl2_hdr[28]", "cpl2_hdr[27]", "cpl2_hdr[26]", "cpl2_hdr[25]", "cpl2_hdr[24]",
  "cpl2_hdr[23]", "cpl2_hdr[22]", "cpl2_hdr[21]", "cpl2_hdr[20]", "cpl2_hdr[19]", "cpl2_hdr[18]",
  "cpl2_hdr[17]", "cpl2_hdr[16]", "cpl2_hdr[15]", "cpl2_hdr[14]", "cpl2_hdr[13]", "cpl2_hdr[12]",
  "cpl2_hdr[11]", "cpl2_hdr[10]", "cpl2_hdr[9]", "cpl2_hdr[8]", "cpl2_hdr[7]", "cpl2_hdr[6]",
  "cpl2_hdr[5]", "cpl2_hdr[4]", "cpl2_hdr[3]", "cpl2_hdr[2]", "cpl2_hdr[1]", "cpl2_hdr[0]",
  "cpl3_hdr[57]", "cpl3_hdr[56]", "cpl3_hdr[55]", "cpl3_hdr[54]", "cpl3_hdr[53]", "cpl3_hdr[52]",
  "cpl3_hdr[51]", "cpl3_hdr[46]", "cpl3_hdr[45]", "cpl3_hdr[44]", "cpl3_hdr[43]", "cpl3_hdr[42]",
  "cpl3_hdr[41]", "cpl3_hdr[40]", "cpl3_hdr[39]", "cpl3_hdr[38]", "cpl3_hdr[37]", "cpl3_hdr[36]",
  "cpl3_hdr[35]", "cpl3_hdr[34]", "cpl3_hdr[33]", "cpl3_hdr[32]", "cpl3_hdr[31]", "cpl3_hdr[30]",
  "cpl3_hdr[29]", "cpl3_hdr[28]", "cpl3_hdr[27]", "cpl3_hdr[26]", "cpl3_hdr[25]", "cpl3_hdr[24]",
  "cpl3_hdr[23]", "cpl3_hdr[22]", "cpl3_hdr[21]", "cpl3_hdr[20]", "cpl3_hdr[19]", "cpl3_hdr[18]",
  "cpl3_hdr[17]", "cpl3_hdr[16]", "cpl3_hdr[15]", "cpl3_hdr[14]", "cpl3_hdr[13]", "cpl3_hdr[12]",
  "cpl3_hdr[11]", "cpl3_hdr[10]", "cpl3_hdr[9]", "cpl3_hdr[8]", "cpl3_hdr[7]", "cpl3_hdr[6]",
  "cpl3_hdr[5]", "cpl3_hdr[4]", "cpl3_hdr[3]", "cpl3_hdr[2]", "cpl3_hdr[1]", "cpl3_hdr[0]",
]
reason = "The engine ignores group and addr of a member completion, so these bits are not wired to the slices (Geislingen-MCE interface, Requests and replicas; floorplan, Constant bits)."

[[allow]]
what = "unread_input"
names = [
  "req0_hdr[50]", "req0_hdr[49]", "req0_hdr[48]", "req0_hdr[47]", "req1_hdr[50]", "req1_hdr[49]",
  "req1_hdr[48]", "req1_hdr[47]", "req2_hdr[50]", "req2_hdr[49]", "req2_hdr[48]", "req2_hdr[47]",
  "req3_hdr[50]", "req3_hdr[49]", "req3_hdr[48]", "req3_hdr[47]",
]
reason = "The engine ignores status and slice of a request, so these bits are not wired to the slices (Geislingen-MCE interface, Requests and replicas; floorplan, Constant bits)."

# Crossings between pclk and clk: toggle handshakes through two-flop
# synchronizers, with the data that each toggle qualifies held in its
# source domain until the other side has acknowledged it
[[crossing]]
scheme = "synchroniser"
from = ["clear_ack_reg", "clear_toggle_reg", "cmd_ack_toggle_reg", "cmd_toggle_reg", "core_ready_reg", "stat_ack_reg", "stat_toggle_reg"]
reason = "Toggles, acknowledges and the core_ready level, each into an mce_sync of the other domain (Top level, Clock crossings)."

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.first_stage_reg", "u_core_reset_to_apb.first_stage_reg"]
reason = "Core reset, asserted asynchronously and released through two-flop synchronizers in each domain (Top level, Resets)."

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset_sync.first_stage_reg", "u_apb_reset_to_core.first_stage_reg"]
reason = "APB reset, asserted asynchronously and released through two-flop synchronizers in each domain (Top level, Resets)."

[[crossing]]
scheme = "reset"
from = ["apb_end_in_reset_reg"]
reason = "The pclk ends' reset level, synchronized into clk, holds the clk ends of the handshakes in reset (Top level, Handshake resets)."

[[crossing]]
scheme = "qualified"
from = ["cmd_write_reg", "cmd_target[*]_reg", "cmd_slice[*]_reg", "cmd_index[*]_reg", "cmd_data[*]_reg"]
reason = "Command register, held from the change of cmd_toggle until cmd_ack_toggle returns (Top level, Table command)."

[[crossing]]
scheme = "qualified"
from = ["answer_data[*]_reg"]
reason = "Answer beats, held from the change of cmd_ack_toggle until the next command (Top level, Table command)."

[[crossing]]
scheme = "qualified"
from = ["stat_hold[*]_reg"]
reason = "Status sample, held from the change of stat_toggle until stat_ack returns (Top level, Combiner status)."

[[crossing]]
scheme = "qualified"
from = ["clear_slices[*]_reg"]
reason = "Slices to clear, held from the change of clear_toggle until clear_ack returns (Top level, Clear)."

# Combiner status bits that the combiner holds constant have no arc in its
# timing view, so they look asynchronous here. Of the constant partition
# outputs, only these reach a pclk register (u_status.stat_hold): the top
# drives the other fixed header bits from constants and leaves the slices'
# constant pins open. Bits 7:4 are constant in this revision only; the
# second late change makes them the overflow flags, sampled through the
# stat_toggle handshake like bits 11:8 and 3:0.
[[crossing]]
scheme = "static"
from = [
    "u_combiner.stat_word[31]", "u_combiner.stat_word[30]", "u_combiner.stat_word[29]", "u_combiner.stat_word[28]", "u_combiner.stat_word[27]",
    "u_combiner.stat_word[26]", "u_combiner.stat_word[25]", "u_combiner.stat_word[24]", "u_combiner.stat_word[23]", "u_combiner.stat_word[22]",
    "u_combiner.stat_word[21]", "u_combiner.stat_word[20]", "u_combiner.stat_word[19]", "u_combiner.stat_word[18]", "u_combiner.stat_word[17]",
    "u_combiner.stat_word[16]", "u_combiner.stat_word[15]", "u_combiner.stat_word[14]", "u_combiner.stat_word[13]", "u_combiner.stat_word[12]",
    "u_combiner.stat_word[7]", "u_combiner.stat_word[6]", "u_combiner.stat_word[5]", "u_combiner.stat_word[4]",
]
reason = "Reserved status bits 31:12, and 7:4 of this revision, which the combiner holds at 0, each listed under constant_output in its configuration (Geislingen-MCE interface, Combiner status and the late changes)."
