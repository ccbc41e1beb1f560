kind = "block"
kit = "asap7"

# The eight-lane derivative: about 108,000 placed cells are expected (trial
# placement at LANES = 8 gave 102,233 on early RTL, and the released block places
# 1.23 cells a synthesized cell). This ceiling is twice that, because synthesis
# settings alone move the count by half.
cells = 216000

[limits]
# 3% per rail at 1.25 times full-load power; static drop is linear in current,
# and the run measures drop at the full-load workload's own power.
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Core clock: 1.47 GHz at SS, uncertainty 20 ps setup and 8 ps hold.
[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 0.68
uncertainty_ns = [0.008, 0.020]

# Scan shift at 250 MHz.
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.020]

# Fabric clock, 367 MHz, asynchronous to the core clock.
[[timing.clock]]
name = "hclk"
modes = ["func", "bist"]
period_ns = 2.724

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 4.0

# Test clock, 50 MHz, asynchronous to the core clock.
[[timing.clock]]
name = "tck"
period_ns = 20.0

# Ingest and fingerprint: neighbours abut.
[[timing.port]]
name = "ing_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.270]
output_ns = [0.0, 0.270]

[[timing.port]]
name = "fp_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.270]
output_ns = [0.0, 0.270]

[[timing.port]]
name = "desc_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.305]
output_ns = [0.0, 0.305]

# Index channel: the index engine is across the die.
[[timing.port]]
name = "idx_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.370]
output_ns = [0.0, 0.370]

[[timing.port]]
name = "thru_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.340]

# AHB-Lite: half of HCLK.
[[timing.port]]
name = "ahb_*"
modes = ["func", "bist"]
input_pct = [0, 50]
output_pct = [0, 50]

# One beat per cycle with back-to-back 2 KiB chunks: the workload run prints
# FIGURE ingest_beats and FIGURE ingest_cycles over its measured window.
[[goal]]
figure = "ingest_beats_per_cycle"
value = "bench_ingest_beats / bench_ingest_cycles"
min = 1.0

# Outline of the derivative: 1.6:1, long side east-west, 63% starting
# utilization of its own netlist with scan flops and macros (248.832 x 155.52 um).
[[goal]]
figure = "die_area_um2"
max = 38750
