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

# Partition outputs that their own logic holds constant have no arc in the
# partitions' timing views, so they look asynchronous here
[[crossing]]
scheme = "static"
from = ["u_slice*.rsp_hdr", "u_slice*.rep_hdr", "u_slice*.cmb_status", "u_combiner.stat_word"]
reason = "Header and status bits that the slice and the combiner hold constant, each listed under constant_output in its own configuration (Geislingen-MCE interface, Links and Combiner status and the late changes)."
