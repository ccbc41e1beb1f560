# RELEASE 1.4 OF THE FIVE-LANE BLOCK
# Release 1.1's function with the reset and crossing mends, laid out afresh in release 1.0's outline.
# The sources are the copy that make lanes5-sources writes, and every build result lies in build/lanes5.
include = ["signoff/guymon_dcr.limits.toml", "signoff/guymon_dcr_bumps.toml", "signoff/guymon_dcr_power_$workload.toml"]
design = "crossing/design.json"
patience = 3

[vars]
layout = "build/lanes5/flow/final/guymon_dcr"
workload = "full"                # or quarter, idle: the bench that power and drop run

[files]
synth = "build/lanes5/synth/guymon_dcr.v"
def = "$layout.def"
gds = "$layout.gds"

# Uncertainty of the fabric and test clocks, taken as the core clock's; the specification gives
# no separate figure for them.
[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.020]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

# hresetn also clears the AHB address-phase flops synchronously, so it is timed as a bus input.
[[timing.port]]
name = "hresetn"
input_pct = [0, 50]

[[timing.port]]
name = "tms"
input_ns = [0.0, 4.0]

[[timing.port]]
name = "tdi"
input_ns = [0.0, 4.0]

[[timing.port]]
name = "tdo"
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# In functional and BIST modes the scan ports keep a quarter of the core period; they carry no
# functional data but stay timed, so no endpoint is left unconstrained.
[[timing.port]]
name = "scan_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.17]
output_ns = [0.0, 0.17]

[[mode]]
name = "func"
sdc = ["constraints/guymon_dcr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/guymon_dcr_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/guymon_dcr_bist.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/dcr_memory_model_pkg.sv", "tb/models/dcr_regfile_model.sv", "tb/models/fakeregfile_64x64.sv"]
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib", typical = "build/lanes5/macro_views/fakeregfile_64x64.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/dcr_memory_model_pkg.sv", "tb/models/dcr_regfile_model.sv", "tb/models/fakeregfile_128x64.sv"]
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", typical = "build/lanes5/macro_views/fakeregfile_128x64.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/dcr_memory_model_pkg.sv", "tb/models/dcr_ram_model.sv", "tb/models/fakeram_256x64.sv"]
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib", typical = "build/lanes5/macro_views/fakeram_256x64.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib" }

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/dcr_memory_model_pkg.sv", "tb/models/dcr_ram_model.sv", "tb/models/fakeram7_64x256.sv"]
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib", typical = "build/lanes5/macro_views/fakeram7_64x256.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib" }

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/dcr_memory_model_pkg.sv", "tb/models/dcr_ram_model.sv", "tb/models/fakeram7_128x64.sv"]
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_128x64.lib", typical = "build/lanes5/macro_views/fakeram7_128x64.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_128x64.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# POWER
# Power and drop run the bench that the variable workload names, with the [power] settings of
# guymon_dcr_power_$workload.toml. The typical macro views (make macro-views) carry no power of their
# own, so each macro draws the specification's figure for a macro enabled every cycle (1.5 mW a
# two-clock macro, 2.5 mW a single-port one) times its enable duty in that bench's window. The duty is
# the mean over the macro's instances of the read enable of a two-clock macro and the chip enable of
# a single-port one.

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["desc_data[6]", "desc_data[7]", "desc_data[73]", "desc_data[74]", "desc_data[75]", "desc_data[76]", "desc_data[77]", "desc_data[78]", "desc_data[79]"]
reason = "reserved descriptor fields, zero by the interface specification"

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "every AHB-Lite beat is handled as its own transfer, so burst type, protection and SEQ against NONSEQ change nothing"

# CROSSINGS
[[crossing]]
scheme = "other"
from = ["hresetn"]
to = ["u_regs.dp_valid_q", "u_regs.err_phase_q"]
reason = "the AHB address-phase flops take hresetn as a synchronous clear, so that a transfer in the first cycle after the reset is kept; the bus releases hresetn on an hclk edge and the SDC times it as a bus input"

[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
reason = "each reset is asserted asynchronously and released through its own two-flop synchroniser"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "trst_n clears the TAP state and instruction registers directly, as IEEE 1149.1 expects; TMS is held high while it rises, so the released state stays Test-Logic-Reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_ctrl.cfg_ack_q", "u_core_ctrl.cfg_index_off", "u_core_ctrl.cfg_request_q", "u_core_ctrl.u_release_sync.release_q", "u_core_ctrl.core_run_q", "u_core_ctrl.snap_ack_q", "u_mbist.fabric_toggle_q", "u_mbist.tap_toggle_q", "u_regs.cfg_toggle_q", "u_regs.mbist_ack_q", "u_regs.request_seen_q", "u_regs.snap_request_q", "u_regs.u_reset_sync.stage2_q", "u_tap.start_q", "u_tap.status_ack_q"]
reason = "single-bit toggles, requests and acknowledges of the held-data handshakes between clk, hclk and tck, the index-off bit that the core uses, a level that changes only with a configuration load, the output of the core's second reset synchroniser, a level that holds the configuration send, qualifies the core's request and status and clears the MBIST copy, and the register file's reset synchroniser output, a level that holds the core's configuration load and snapshot"

[[crossing]]
scheme = "qualified"
from = ["u_regs.cfg_held_thr_raw", "u_regs.cfg_held_thr_fast", "u_regs.cfg_held_near_den", "u_regs.cfg_held_far_den", "u_regs.cfg_held_epoch", "u_regs.cfg_held_fresh", "u_regs.cfg_held_index_off"]
reason = "configuration held stable in hclk until the core acknowledges the synchronised load toggle"

[[crossing]]
scheme = "qualified"
from = ["u_core_ctrl.snap_desc", "u_core_ctrl.snap_dedupe", "u_core_ctrl.snap_sketch_hit", "u_core_ctrl.snap_index_hit", "u_core_ctrl.snap_stale"]
reason = "counter snapshot held in clk until the register file takes it on the synchronised acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.tap_status_q", "u_mbist.fabric_status_q"]
reason = "MBIST status held in clk until the TAP or the register file acknowledges the synchronised toggle; the core reset clears it with the toggle, and the register file clears its copy while it sees the core reset"

# FAULTS
# Each breaks the changed code in the patched copy of the RTL, which make lanes5-sources writes. The
# release 1.1 faults that no longer apply to the mended sources have renewed copies in crossing/faults.
[[fault]]
name = "index_off_rob_ignores_off"
build = "make lanes5-sources && patch -p1 --no-backup-if-mismatch -s -d build/lanes5/src < eco/index_off/faults/rob_ignores_off.patch"
fails = "bench:run/test=off_power_up,off_behind_flush,off_resets"

[[fault]]
name = "index_off_desc_bit5_zero"
build = "make lanes5-sources && patch -p1 --no-backup-if-mismatch -s -d build/lanes5/src < eco/index_off/faults/desc_index_off_zero.patch"
fails = "bench:run/test=off_power_up,off_behind_flush,off_resets"

[[fault]]
name = "index_off_hresetn_clears_index_ctrl"
build = "make lanes5-sources && patch -p1 --no-backup-if-mismatch -s -d build/lanes5/src < crossing/faults/hresetn_clears_index_ctrl.patch"
fails = "bench:run/test=off_power_up,off_behind_flush,off_resets"

[[fault]]
name = "index_off_reset_load_drops_off"
build = "make lanes5-sources && patch -p1 --no-backup-if-mismatch -s -d build/lanes5/src < crossing/faults/reset_load_drops_off.patch"
fails = "bench:run/test=off_power_up,off_behind_flush,off_resets"

# The reset and crossing mends of release 1.4, each undone in the copy of the sources.

# A register file that sends before and during its own reset, loaded by the core, which the hclk-late power-up of the register run shows.
[[fault]]
name = "crossing_load_in_fabric_reset"
build = "make lanes5-sources && patch -p1 --no-backup-if-mismatch -s -d build/lanes5/src < crossing/faults/load_in_fabric_reset.patch"
fails = "bench:run/test=regs,power_up=hclk_late,verilator+rand+reset+2,verilator+seed+6"

# The epoch flipped on a request that the core holds from power-up, which the clk-late power-up of the lengths run shows.
[[fault]]
name = "crossing_request_unqualified"
build = "make lanes5-sources && patch -p1 --no-backup-if-mismatch -s -d build/lanes5/src < crossing/faults/request_unqualified.patch"
fails = "bench:run/test=lengths,end_of_stream,power_up=clk_late,verilator+rand+reset+2,verilator+seed+1"

# CORE_RUN read from the core's flop during its reset, which the STATUS reads of a clk-late power-up show.
[[fault]]
name = "crossing_status_core_run_unqualified"
build = "make lanes5-sources && patch -p1 --no-backup-if-mismatch -s -d build/lanes5/src < crossing/faults/status_core_run_unqualified.patch"
fails = "bench:run/test=lengths,end_of_stream,power_up=clk_late,verilator+rand+reset+2,verilator+seed+1"

# The MBIST copy kept through the core reset of a clk-late power-up.
[[fault]]
name = "crossing_mbist_copy_kept"
build = "make lanes5-sources && patch -p1 --no-backup-if-mismatch -s -d build/lanes5/src < crossing/faults/mbist_copy_kept.patch"
fails = "bench:run/test=lengths,end_of_stream,power_up=clk_late,verilator+rand+reset+2,verilator+seed+1"

# The core's status word for the register file kept through a core reset with hclk stopped, which STATUS shows once hclk restarts.
[[fault]]
name = "crossing_mbist_status_word_kept"
build = "make lanes5-sources && patch -p1 --no-backup-if-mismatch -s -d build/lanes5/src < crossing/faults/mbist_status_word_kept.patch"
fails = "bench:run/test=tap,mbist,mbist_reset,power_up=hclk_late_quick,verilator+rand+reset+2,verilator+seed+27"

# The core's status word for the TAP kept through a core reset with tck stopped, which the MBIST capture after the restart shows.
[[fault]]
name = "crossing_tap_status_word_kept"
build = "make lanes5-sources && patch -p1 --no-backup-if-mismatch -s -d build/lanes5/src < crossing/faults/tap_status_word_kept.patch"
fails = "bench:run/test=tap,mbist,mbist_reset,power_up=hclk_late_quick,verilator+rand+reset+2,verilator+seed+27"

# A snapshot requested while another is pending, lost.
[[fault]]
name = "crossing_second_snapshot_lost"
build = "make lanes5-sources && patch -p1 --no-backup-if-mismatch -s -d build/lanes5/src < crossing/faults/second_snapshot_lost.patch"
fails = "bench:run/test=regs,power_up=hclk_late,verilator+rand+reset+2,verilator+seed+6"
