# RELEASE 1.2: THE EIGHT-LANE DERIVATIVE
# Release 1.1's function at LANES = 8 under the top guymon_dcr_lanes8, laid out in its own outline.
# The sources are the copy that make lanes8-sources writes, and every build result lies in build/lanes8.
include = ["signoff/guymon_dcr_lanes8.limits.toml", "signoff/guymon_dcr_lanes8_bumps.toml", "signoff/guymon_dcr_power_$workload.toml"]
design = "lanes8/design.json"
patience = 3

[vars]
layout = "build/lanes8/flow/final/guymon_dcr_lanes8"
workload = "full"                # or quarter, idle: the bench that power and drop run

[files]
synth = "build/lanes8/synth/guymon_dcr_lanes8.v"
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
sdc = ["constraints/guymon_dcr_lanes8_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/guymon_dcr_lanes8_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/guymon_dcr_lanes8_bist.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["build/lanes8/src/tb/models/dcr_memory_model_pkg.sv", "build/lanes8/src/tb/models/dcr_regfile_model.sv", "build/lanes8/src/tb/models/fakeregfile_64x64.sv"]
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib", typical = "build/lanes8/macro_views/fakeregfile_64x64.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["build/lanes8/src/tb/models/dcr_memory_model_pkg.sv", "build/lanes8/src/tb/models/dcr_regfile_model.sv", "build/lanes8/src/tb/models/fakeregfile_128x64.sv"]
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", typical = "build/lanes8/macro_views/fakeregfile_128x64.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["build/lanes8/src/tb/models/dcr_memory_model_pkg.sv", "build/lanes8/src/tb/models/dcr_ram_model.sv", "build/lanes8/src/tb/models/fakeram_256x64.sv"]
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib", typical = "build/lanes8/macro_views/fakeram_256x64.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib" }

[[macro]]
name = "fakeram7_64x256"
model = ["build/lanes8/src/tb/models/dcr_memory_model_pkg.sv", "build/lanes8/src/tb/models/dcr_ram_model.sv", "build/lanes8/src/tb/models/fakeram7_64x256.sv"]
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib", typical = "build/lanes8/macro_views/fakeram7_64x256.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib" }

[[macro]]
name = "fakeram7_128x64"
model = ["build/lanes8/src/tb/models/dcr_memory_model_pkg.sv", "build/lanes8/src/tb/models/dcr_ram_model.sv", "build/lanes8/src/tb/models/fakeram7_128x64.sv"]
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_128x64.lib", typical = "build/lanes8/macro_views/fakeram7_128x64.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_128x64.lib" }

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
# Each undoes part of the derivative's own patch in the copy of the sources that make lanes8-sources writes.
[[fault]]
name = "lanes8_idcode_part_dc01"
build = "make lanes8-sources && patch -p1 --no-backup-if-mismatch -s -d build/lanes8/src < lanes8/faults/idcode_part_dc01.patch"
fails = "bench:run/test=tap,mbist,mbist_reset,power_up=hclk_late_quick,verilator+rand+reset+2,verilator+seed+27"

[[fault]]
name = "lanes8_bench_idcode_dc01"
build = "make lanes8-sources && patch -p1 --no-backup-if-mismatch -s -d build/lanes8/src < lanes8/faults/bench_idcode_dc01.patch"
fails = "bench:run/test=tap,mbist,mbist_reset,power_up=hclk_late_quick,verilator+rand+reset+2,verilator+seed+27"

# With five lanes the bench reads its lane count from CONFIG and adapts. Only the stuck-bit run on
# lane 7 names a macro that five lanes do not have.
[[fault]]
name = "lanes8_lanes_left_at_five"
build = "make lanes8-sources && patch -p1 --no-backup-if-mismatch -s -d build/lanes8/src < lanes8/faults/lanes_left_at_five.patch"
fails = "bench:run/test=mbist_fail,mem_stuck=_7__u_,mem_stuck_bit=63,mem_stuck_value=0,power_up=clk_late,verilator+rand"

[[fault]]
name = "lanes8_chunk_fixed_40000"
build = "make lanes8-sources && patch -p1 --no-backup-if-mismatch -s -d build/lanes8/src < lanes8/faults/chunk_fixed_40000.patch"
fails = "bench:run/test=lengths,end_of_stream,power_up=clk_late,verilator+rand+reset+2,verilator+seed+1"

# The revision field's bit 1 on the wrong tie of its pair, which the TAP's IDCODE read shows.
[[fault]]
name = "lanes8_revision_bit1_low"
build = "make lanes8-sources && patch -p1 --no-backup-if-mismatch -s -d build/lanes8/src < lanes8/faults/revision_bit1_low.patch"
fails = "bench:run/test=tap,mbist,mbist_reset,power_up=hclk_late_quick,verilator+rand+reset+2,verilator+seed+27"

# The reset and crossing mends of release 1.4, each undone in the copy of the sources.

# A register file that sends before and during its own reset, loaded by the core, which the hclk-late power-up of the register run shows.
[[fault]]
name = "crossing_load_in_fabric_reset"
build = "make lanes8-sources && patch -p1 --no-backup-if-mismatch -s -d build/lanes8/src < crossing/faults/load_in_fabric_reset.patch"
fails = "bench:run/test=regs,rob,power_up=hclk_late,verilator+rand+reset+2,verilator+seed+6"

# The epoch flipped on a request that the core holds from power-up, which the clk-late power-up of the lengths run shows.
[[fault]]
name = "crossing_request_unqualified"
build = "make lanes8-sources && patch -p1 --no-backup-if-mismatch -s -d build/lanes8/src < crossing/faults/request_unqualified.patch"
fails = "bench:run/test=lengths,end_of_stream,power_up=clk_late,verilator+rand+reset+2,verilator+seed+1"

# CORE_RUN read from the core's flop during its reset, which the STATUS reads of a clk-late power-up show.
[[fault]]
name = "crossing_status_core_run_unqualified"
build = "make lanes8-sources && patch -p1 --no-backup-if-mismatch -s -d build/lanes8/src < crossing/faults/status_core_run_unqualified.patch"
fails = "bench:run/test=lengths,end_of_stream,power_up=clk_late,verilator+rand+reset+2,verilator+seed+1"

# The MBIST copy kept through the core reset of a clk-late power-up.
[[fault]]
name = "crossing_mbist_copy_kept"
build = "make lanes8-sources && patch -p1 --no-backup-if-mismatch -s -d build/lanes8/src < crossing/faults/mbist_copy_kept.patch"
fails = "bench:run/test=lengths,end_of_stream,power_up=clk_late,verilator+rand+reset+2,verilator+seed+1"

# The core's status word for the register file kept through a core reset with hclk stopped, which STATUS shows once hclk restarts.
[[fault]]
name = "crossing_mbist_status_word_kept"
build = "make lanes8-sources && patch -p1 --no-backup-if-mismatch -s -d build/lanes8/src < crossing/faults/mbist_status_word_kept.patch"
fails = "bench:run/test=tap,mbist,mbist_reset,power_up=hclk_late_quick,verilator+rand+reset+2,verilator+seed+27"

# The core's status word for the TAP kept through a core reset with tck stopped, which the MBIST capture after the restart shows.
[[fault]]
name = "crossing_tap_status_word_kept"
build = "make lanes8-sources && patch -p1 --no-backup-if-mismatch -s -d build/lanes8/src < crossing/faults/tap_status_word_kept.patch"
fails = "bench:run/test=tap,mbist,mbist_reset,power_up=hclk_late_quick,verilator+rand+reset+2,verilator+seed+27"

# A snapshot requested while another is pending, lost.
[[fault]]
name = "crossing_second_snapshot_lost"
build = "make lanes8-sources && patch -p1 --no-backup-if-mismatch -s -d build/lanes8/src < crossing/faults/second_snapshot_lost.patch"
fails = "bench:run/test=regs,rob,power_up=hclk_late,verilator+rand+reset+2,verilator+seed+6"
