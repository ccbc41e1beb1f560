# guymon-dcr

guymon-dcr is the compressibility-aware dedupe and compression router of an
all-flash array controller, one copy per ingest pipe. It watches each chunk at
one 256-bit beat a cycle, estimates its byte entropy from RAM-based histograms
and its near and far match densities, probes a sketch of recent fingerprints,
asks the dedupe index about probable duplicates, and releases one 128-bit route
descriptor per chunk in chunk order (dedupe-only, fast LZ, strong LZ or raw).
It also carries the compression engines' 512-bit write-data bus through exactly
two register stages. The block is implemented flat in ASAP7 at 1.47 GHz, with
five probe lanes (about 75,000 placed cells and 20 SRAM macros).

![guymon-dcr after routing](doc/images/guymon_dcr_final.png)

The routed block, 222.9 x 139.3 um (`make readme-picture`): histogram contexts
along the south edge either side of the through bus, sketch ways north-west,
position tables and reorder buffer north-east, the bus bands under the north
and over the south pins.

**The block is not signed off.** The open items are listed in
`signoff/pending` and below.

## Targets and results

Figures come from the closing sign-off run on the layout of run f5 (flow of
commit `dd88cdc`, `runs/signoff.csv`, record "Closing sign-off run"), which
ended SIGNOFF FAIL on the electrical check alone, except where the last column
names another run. Power and drop rest on typical-only SRAM
views and the specification's macro figures, so they are estimates.

| Target | Specification's limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 0.68 ns, 20 ps setup and 8 ps hold uncertainty | setup +20.8 ps over every mode and corner | sign-off, 3 modes x SS, TT, FF |
| Hold at SS and FF | no negative slack | +4.0 ps | sign-off |
| Port budgets, clock skew | from the mean clock arrival | met; skew 38.8 ps, port skew 20.5 ps, clock slew 29.5 ps at TT | third sign-off run, run10 layout |
| Throughput | one beat a cycle, back-to-back 2 KiB chunks | 1.00 (6,144 beats in 6,144 cycles) | bench `+test=workload` |
| Size | about 78,000 placed cells; LANES 4 to 9 | LANES 5: 81,041 cells routed, 11,999 um2; 20 macros | flow's final report, run f5 |
| Floorplan | 1.6:1, long side east-west, 63% at start | 222.9 x 139.3 um, 63.0% at the floorplan | `make check-floorplan` |
| Routing layers | signals M1 to M7, M8 and M9 power only | met, 0 router violations, DRC and LVS pass | sign-off |
| SLVT share | at most 25% of cells | 6.5% | flow's final report, run f5 |
| Static IR drop at 1.25 x full load | 3% per rail (2.4% at full load) | VDD 1.72%, VSS 1.96% at full-load power over the bench window, fed at the 50 um bump lattice | closing sign-off run and `make power-ir` at commit `a017efc` |
| Idle standard-cell power | within 15% of full load at TT | 6.9% (5.69 of 82.60 mW), no SRAM enabled | `make power-workloads`, routed netlist of commit `dd88cdc` (run f5) with parasitics |
| Quarter-load standard-cell power | within 40% of full load at TT | 34.8% (28.73 of 82.60 mW), met | `make power-workloads`, routed netlist of commit `dd88cdc` (run f5) with parasitics |
| Global route overflow | none (project's target) | **31 gcell edges over the reduced capacity, open** (209 before) | run f5, record "Global route overflow" |
| Flow's final timing, closing layout | as above | setup +7.6 ps at SS, hold +5.7 ps at FF (func, shift, BIST) | flow's final report, run f5 |
| Testbench, coverage, mutants | 12 runs, 90% lines and branches | bench 17 of 17 items, coverage 3 of 3, mutants 2 of 2 pass | sign-off |
| Equivalence, gate simulation | routed netlist equal to the RTL | proved; every run passes on both netlists | sign-off, `make equivalence-layout` |

### Power and drop per workload

The sign-off command's power and drop checks ran on each workload bench with
`make power-ir` at commit `a017efc`, on the closing layout (run f5, flow of
commit `dd88cdc`) with its extracted parasitics at TT, the same bump feed and the same
locked limit. Power is in mW over each bench's measurement window. The macro
figures and the drops rest on typical-only SRAM views and on the
specification's macro figures scaled by each workload's enable duty, so they
are estimates (marked *). The record "Power and drop per workload" in `runs/`
has the report excerpts, and `make power-ir` regenerates every figure here.

| Workload | Standard cells | Macros* | Total | Drop VDD* | Drop VSS* |
|---|---|---|---|---|---|
| full load (`+test=workload`) | 80.38 | 21.48 | 101.86 | 1.72% | 1.96% |
| quarter load (`+test=quarter`) | 28.08 | 5.32 | 33.41 | 0.66% | 0.89% |
| idle (`+test=idle`) | 5.67 | 0.00 | 5.67 | 0.44% | 0.52% |

Only the full-load drop is judged against the 2.4% limit. The quarter-load
and idle budgets are judged by `make power-workloads`, which stays the
reference for them.

## Status

Closing layout: run f5, commit `dd88cdc` (finer clock gating in the RTL,
the routing fixes of the record "Global route overflow"). The rows above that
name run10 come from the earlier layout. The whole sign-off run on the closing
layout (record "Closing sign-off run", `runs/signoff.csv`) ended SIGNOFF FAIL
on the electrical check alone: setup +20.8 ps, hold +4.0 ps, drop VDD 1.72%
and VSS 1.96% at full load, every other check passing.

Closed: the full-size RTL, testbench and reference model; the reorder buffer
protocol model-checked; the finer clock gating, which brought quarter load
from 43.1% to 34.8% of full load (record "Workload power"); the clock tree,
routing, GDS and hand-off views; the scan chains shifting on the routed
layout; the four-state reset check on the RTL and the routed netlist.

Open (each stands in `signoff/pending`):

- Two hold buffers inserted by the repair after global routing exceed the
  0.32 ns slew limit at SS and TT (0.615 and 0.398 ns), since no slew repair
  runs after the hold repair; and input `fp_valid` reaches the reorder
  buffer's clock-gate enable with no port buffer. The sign-off command fails
  the electrical check on these.
- Hold slack on the closing layout is +4.0 ps, below run10's +7.6 ps.

- Global routing leaves 31 gcell edges over their reduced capacity, each by
  one track with free physical tracks, in the near-match array; the detailed
  router finishes with no violation. One round of fixes was run (209 to 31).
- Release 1.0 has not been run: the closing run fails the electrical check,
  so there is no released configuration yet.
- The block has no metal fill, as the platform gives no fill rules; SRAM
  power and timing rest on typical-only views.

The block is therefore not signed off.

## Building

The flow needs the installed tools named in `tools/README.rst` (synthesis,
placement and routing, simulation and equivalence), Verilator, OpenROAD,
KLayout, the ASAP7 platform of OpenROAD-flow-scripts, and the `signoff`
command, which is the project's sign-off. Every result is rebuilt from the
committed files; a stage is redone only when the content of its inputs
changes. Build results go under `build/`.

| Command | What it does |
|---|---|
| `make ci` | the test command (about 19 minutes on four threads): lint, four-state reset check, the sign-off groups lock, design, bench, coverage and mutants, synthesis, equivalence, floorplan, early IR, placement, the floorplan and scan check, scan shift, SLVT share, clock tree, routing with its checks, and the early constraint check on the placed layout |
| `make synth` | synthesis at SS, 0.68 ns |
| `make floorplan place cts route final` | the layout stages, each saved as a database and a DEF |
| `make views` | hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode |
| `make eco` | the ECO stage on the routed database |
| `make checks` | the project's own checks (four-state reset, scan shift, SLVT share, power at the three workloads) |
| `make model` | the Murphi models of the reorder buffer (outside CI; needs the rumur package) |
| `make power-ir` | sign-off power and drop at full load, quarter load and idle on the final layout (about 22 minutes on four threads) |
| `make signoff` | rebuilds every stage, runs the whole sign-off, then `make power-ir` and the project's own checks |

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | testbench, reference model, drivers, macro models and the harnesses of the own checks |
| `constraints/` | SDC per mode (`func`, `shift`, `bist`) |
| `flow/` | floorplan, pins, macros, power grid, scan, clock tree, routing, ECO and view scripts |
| `tools/` | everything that names the tools or holds their commands |
| `scripts/` | the project's own short checks |
| `model/` | Murphi models of the reorder buffer protocol |
| `signoff/` | sign-off configuration, the specification's locked limits, pending items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and records |
| `tests/cases/` | inputs that show each own check failing |
