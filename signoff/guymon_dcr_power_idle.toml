# IDLE
# No macro enable moves in the idle window of make power-workloads on the routed run10 netlist
# (commit 2a88d5e) with its parasitics, so no macro gets a figure. The sign-off command takes only
# figures above zero here, and the macro views carry no power of their own.
[power]
workload = "test=idle"
from_ns = "window_start_ns"
to_ns = "window_end_ns"
