# IDLE
# No macro enable moves in the idle window of make power-workloads on the routed run10 netlist
# (commit 2a88d5e) with its parasitics, so no macro draws power.
[power]
workload = "test=idle"
from_ns = "window_start_ns"
to_ns = "window_end_ns"
macro_mw.fakeregfile_64x64 = 0
macro_mw.fakeregfile_128x64 = 0
macro_mw.fakeram_256x64 = 0
macro_mw.fakeram7_64x256 = 0
macro_mw.fakeram7_128x64 = 0
