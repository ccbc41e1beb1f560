# QUARTER LOAD
# Duties from make power-workloads on the routed run10 netlist (commit 2a88d5e) with its parasitics,
# over the same window.
[power]
workload = "test=quarter"
from_ns = "window_start_ns"
to_ns = "window_end_ns"
macro_mw.fakeregfile_64x64 = 0.368    # histogram contexts, duty 0.245
macro_mw.fakeregfile_128x64 = 0.375   # position tables, duty 0.250
macro_mw.fakeram_256x64 = 0.01        # sketch ways, duty 0.004
macro_mw.fakeram7_64x256 = 0.02       # reorder fingerprints, duty 0.008
macro_mw.fakeram7_128x64 = 0.04       # reorder metadata, duty 0.016
