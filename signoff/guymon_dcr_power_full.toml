# FULL LOAD
# Duties from make power-workloads on the routed run10 netlist (commit 2a88d5e) with its parasitics,
# over the same window.
[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"
macro_mw.fakeregfile_64x64 = 1.492    # histogram contexts, duty 0.9945
macro_mw.fakeregfile_128x64 = 1.5     # position tables, duty 1.000
macro_mw.fakeram_256x64 = 0.04        # sketch ways, duty 0.016
macro_mw.fakeram7_64x256 = 0.078      # reorder fingerprints, duty 0.031
macro_mw.fakeram7_128x64 = 0.16       # reorder metadata, duty 0.064
