# guymon-dcr

guymon-dcr is the compressibility-aware dedupe and compression router of an
all-flash array controller, one copy per ingest pipe. It watches each chunk at
one 256-bit beat a cycle, estimates its byte entropy from RAM-based histograms
and its near and far match densities, probes a sketch of recent fingerprints,
asks the dedupe index about probable duplicates, and releases one 128-bit route
descriptor per chunk in chunk order (dedupe-only, fast LZ, strong LZ or raw).
It also carries the compression engines' 512-bit write-data bus through exactly
two register stages. The block is implemented flat in ASAP7 at 1.47 GHz. The
released level has five probe lanes (about 80,000 placed cells and 20 SRAM
macros); release 1.2 is its eight-lane derivative `guymon_dcr_lanes8` (about
114,000 placed cells and 26 macros), laid out in its own outline.

![guymon-dcr after routing](doc/images/guymon_dcr_final.png)

The routed five-lane block, 222.9 x 139.3 um (`make readme-picture`; the derivative is in `runs/images/guymon_dcr_lanes8_final.png`): histogram contexts
along the south edge either side of the through bus, sketch ways north-west,
position tables and reorder buffer north-east, the bus bands under the north
and over the south pins.

**The whole sign-off passes on every release: the closing layout of release
1.0, the index-off ECO of release 1.1 and the eight-lane derivative of release
1.2 (SIGNOFF PASS each), and so do the project's own checks of scan shift,
four-state reset, SLVT share, workload power and the hand-off views.** One
project item stays open, the global router's overflow, at both sizes. It
stands in `signoff/pending` and below. The last `make signoff` from a clean
clone, on commit `2c0c2fd`, rebuilt and signed off all three releases.

## Targets and results

Release 1.0 has five lanes and 20 macros; release 1.2 has eight lanes and 26
macros. Release 1.0's figures come from the closing sign-off run on the layout
of run f13 (flow of commit `a9b6624`, record "Closing sign-off run"), release
1.2's from the sign-off run on the layout of run l8-4 (commit `8d16be4`,
record "Eight-lane derivative"); both ended SIGNOFF PASS and are in
`runs/signoff.csv`, except where the last column names another run. Power and
drop rest on typical-only SRAM views and the specification's macro figures,
so they are estimates.

| Target | Specification's limit | Release 1.0: five lanes, 20 macros | Release 1.2: eight lanes, 26 macros | Run |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 0.68 ns, 20 ps setup and 8 ps hold uncertainty | setup +30.8 ps over every mode and corner | setup +24.7 ps | sign-off, 3 modes x SS, TT, FF |
| Hold at SS and FF | no negative slack | +8.5 ps | +11.3 ps | sign-off |
| Port budgets, clock skew | from the mean clock arrival | met; port skew 22.0 ps at SS, clock slew 25.1 ps at TT | met; 26.1 ps, 34.5 ps | sign-off |
| Slew, capacitance, port buffers | Liberty limits | met (worst slew 0.287 of 0.32 ns at SS) | met (0.269 ns) | sign-off |
| Throughput | one beat a cycle, back-to-back 2 KiB chunks | 1.00 (6,144 beats in 6,144 cycles) | 1.00 (6,144 in 6,144) | bench `+test=workload` |
| Size | about 78,000 placed cells; LANES 4 to 9 | 80,254 cells routed, 11,968 um2 | 113,609 cells routed, 15,909 um2 (ceiling 216,000) | flow's final report, runs f13 and l8-4 |
| Floorplan | 1.6:1, long side east-west, 63% at start | 222.9 x 139.3 um, 63.0%; die 31,056 um2 (goal at most 31,100) | 248.8 x 155.5 um, 63.0%; die 38,698 um2 (no outline goal locked yet) | `make check-floorplan`, `make lanes8-check-floorplan`, sign-off goals |
| Routing layers | signals M1 to M7, M8 and M9 power only | met, 0 router violations, DRC and LVS pass | met, 0 router violations, DRC and LVS pass | sign-off |
| SLVT share | at most 25% of cells | 11.4% | 9.7% | `make checks`, `make lanes8-checks` |
| Static IR drop at 1.25 x full load | 3% per rail (2.4% at full load) | VDD 1.66%, VSS 2.07% | VDD 1.98%, VSS 1.96% | sign-off and `make power-ir`, fed at the 50 um bump lattice |
| Idle standard-cell power | within 15% of full load at TT | 6.5% (5.48 of 84.30 mW), no SRAM enabled | 6.3% (7.47 of 119.10 mW), no SRAM enabled | `make power-workloads` on the routed netlists with parasitics |
| Quarter-load standard-cell power | within 40% of full load at TT | 35.0% (29.49 of 84.30 mW) | 34.2% (40.72 of 119.10 mW) | `make power-workloads` |
| Global route overflow | none (project's target) | **6 gcell edges over the reduced capacity, open** (three attempts) | **24 edges after repair, open** (841 at the first floorplan; three attempts) | records "Global route overflow" and "Eight-lane derivative" |
| Flow's final timing | as above | setup +25.8 ps at SS, hold +8.7 ps at FF | setup +21.8 ps, hold +10.3 ps | flow's final checks |
| Testbench, coverage, mutants | 12 runs, 90% lines and branches | bench 17 of 17 items, coverage 3 of 3, mutants 2 of 2 pass | the same, with four faults of its own caught | sign-off |
| Equivalence, gate simulation | routed netlist equal to the RTL | proved; every run passes on both netlists | proved; gate simulation 24 of 24 | sign-off |
| Scan shift, four-state reset | every chain shifts; no control output unknown after reset | 16 chains, 12,811 flops, pass; pass on the RTL and the routed netlist | 16 chains, 14,913 flops, pass; pass on the RTL and the routed netlist | own checks |

### Power and drop per workload

The sign-off command's power and drop checks ran on each workload bench with
`make power-ir` at commit `a9b6624`, on the closing layout (run f13) with its
extracted parasitics at TT, the same bump feed and the same locked limit.
Power is in mW over each bench's measurement window. The macro figures and
the drops rest on typical-only SRAM views and on the specification's macro
figures scaled by each workload's enable duty, so they are estimates (marked
*). The records "Power and drop per workload" and "Closing sign-off run" in
`runs/` have the report excerpts, and `make power-ir` regenerates every figure
here.

| Workload | Standard cells | Macros* | Total | Drop VDD* | Drop VSS* |
|---|---|---|---|---|---|
| full load (`+test=workload`) | 82.09 | 21.47 | 103.56 | 1.66% | 2.07% |
| quarter load (`+test=quarter`) | 28.86 | 5.32 | 34.18 | 0.76% | 0.98% |
| idle (`+test=idle`) | 5.50 | 0.00 | 5.50 | 0.53% | 0.58% |

Release 1.2, from `make lanes8-power-ir` on the layout of run l8-4 (final
DEF sha256 `d919e607c2e3`). Its macro figures take the enable duties of
release 1.0's bench runs, which the derivative's own runs match (histogram
contexts 0.99 at full load and 0.24 to 0.25 at quarter load, position tables
1.00 and 0.25):

| Workload | Standard cells | Macros* | Total | Drop VDD* | Drop VSS* |
|---|---|---|---|---|---|
| full load (`+test=workload`) | 115.75 | 30.46 | 146.21 | 1.98% | 1.96% |
| quarter load (`+test=quarter`) | 39.76 | 7.54 | 47.30 | 0.80% | 0.73% |
| idle (`+test=idle`) | 7.46 | 0.00 | 7.46 | 0.38% | 0.41% |

Only the full-load drop is judged against the 2.4% limit. The quarter-load
and idle budgets are judged by `make power-workloads`, which stays the
reference for them (its own full-load figure is 84.30 mW, from the same
netlist and parasitics).

## Status

Closing layout: run f13, flow of commit `a9b6624` (finer clock gating in the
RTL, the routing fixes of the record "Global route overflow", slew repair
after the global-route hold repair, and an ECO round for hold on the routed
database). The whole sign-off run on it (record "Closing sign-off run",
`runs/signoff.csv`) ended SIGNOFF PASS: 28 checks passed, setup +30.8 ps, hold
+8.5 ps, drop VDD 1.66% and VSS 2.07% at full load. The project's own checks
pass on the same layout: scan shift, four-state reset, SLVT share, and idle
and quarter-load power.

Closed: the full-size RTL, testbench and reference model; the reorder buffer
protocol model-checked; the finer clock gating, which brought quarter load
from 43.1% to 35.0% of full load (record "Workload power"); the clock tree,
routing, GDS and hand-off views; timing in every mode with the hold margin of
run10 (+7.6 ps) exceeded; the electrical checks.

Open (each stands in `signoff/pending`):

- Global routing leaves 6 gcell edges over their reduced capacity, each by
  one track with free physical tracks, in the near-match array; the detailed
  router finishes with no violation. Three different attempts (209 to 31,
  11 and 6) are recorded, and what limits it is the horizontal demand of the
  history bytes across the array.
- Release 1.2's global routing leaves 24 gcell edges over their reduced
  capacity after repair (32 at the first route), in the near-match array, and
  its detailed router finishes with no violation. Three different attempts
  are recorded (the north row of tables, 841 to 39; interleaved M5 straps,
  54 to 32; the fingerprint pins below the ingest pins, 26, not kept), and
  what limits it is that the 256-bit ingest and fingerprint groups of the
  west edge both cross the west half of the near-match array.
- The block has no metal fill, as the platform gives no fill rules; SRAM
  power and timing rest on typical-only views.

The view mismatch that release 1.0 listed (the early clock-to-output of
`ahb_hrdata[0]` at SS, 8.8 ps short) is closed: the router's model writer
timed two inputs of a gate on one net as switching together, and now runs
with that off. `make views-check`, now comparing rise and fall of 20 ports,
passes 274 of 274 figures on the layout of run f13 (record "Hand-off
views").

Release 1.0 is the layout of run f13. `signoff run --release` on commit
`8382d04`, whose flow and RTL are those of `a9b6624`, ended SIGNOFF PASS
with 29 checks, the record check among them (its figures within 2% of
`runs/signoff.csv`). The open items above stay open in that release. A
`make signoff` from a clean clone of commit `60ca5f3` rebuilt the same layout
and gave every figure above (SIGNOFF PASS, own checks passing), and failed only
on the listed hand-off comparison. Records:
"Closing sign-off run", "Global route overflow", "Workload power", "Power and
drop per workload" and "Hand-off views" in `runs/`, and the run table in
`runs/index.rst`.

## Releases

| Release | Commit | Layout | Verdict | Setup, hold | Cells, area | Power (full load) | Open |
|---|---|---|---|---|---|---|---|
| 1.0 | `8382d04` (flow of `a9b6624`) | run f13 | SIGNOFF PASS, `--release` PASS | +30.8 ps, +8.5 ps | 80,254 cells, 11,968 um2 | 103.56 mW | global-route overflow |
| 1.1, index off | `70812a8` (design of `5e979c5`) | index-off ECO, run eco11, on run f13 | SIGNOFF PASS (30 checks, frozen and faults included), `--release` PASS (31 checks) | +30.8 ps, +8.1 ps | 81,231 cells, 12,070 um2 | 103.62 mW | global-route overflow (as 1.0) |
| 1.2, eight lanes | `7f7627a` (layout of `8d16be4`) | run l8-4, its own outline | SIGNOFF PASS (29 checks, faults included), `--release` PASS (30 checks, record 22 of 22) | +24.7 ps, +11.3 ps | 113,609 cells, 15,909 um2 | 146.21 mW | global-route overflow (24 edges) |

Release 1.1 adds the index-off control (INDEX_CTRL at 0x038, STATUS bit 6,
descriptor bit 5, ID 0x4443_5202 and IDCODE version 2), so that a copy runs
without a working dedupe index engine. It is a functional ECO on the routed
database of release 1.0: the RTL and bench changes are patches in
`eco/index_off/`, `make eco-layout` applies the change to a copy of release
1.0's final database, and `signoff/guymon_dcr_index_off.toml` signs it off
with the same locked limits and a `[frozen]` table (ports, pins, outline,
placement and clock tree kept; 1,266 cells added, 289 removed, 3,762 nets
routed again). Ports and pins are those of release 1.0, and the 72 new flops
join the scan chains of their clock, which stay balanced (15 core-clock
chains of 838 or 839 flops). Release 1.1 also holds each configuration send
while the core is in reset, so that the four-state reset check passes on its
netlist with `clk` stopped until INDEX_CTRL has been read (design review row
CR-4). The record "Index-off ECO" in `runs/` has the method, the runs and the
figures.

The last `make signoff`, from a clean clone of commit `2c0c2fd` with an empty
home folder, rebuilt all three layouts and exited 0 after 5 hours 21 minutes:
release 1.0 SIGNOFF PASS with 29 checks, release 1.1 with 31 and release 1.2
with 30, each with `make power-ir`, the own checks and the view read-back
passing. The three final DEFs were byte for byte those of the working build
(release 1.2: `d919e607`). Later commits change only documents, records and
`signoff/pending`.

Before that, a `make signoff` from a clean clone of commit `70812a8`, with an empty home
folder, rebuilt both releases and ran everything that it runs: release 1.0
SIGNOFF PASS with 28 checks and release 1.1 SIGNOFF PASS with 30, each with
`make power-ir`, the own checks and the view read-back passing (274 of 274
figures for each release), and exited 0 after 2 hours 35 minutes. Every
figure in this README came out again, and both final DEFs were byte for
byte those of the working build. The same run on commit `5e979c5` had
passed the same way.

`signoff run --release` on eco11 passed with 31 checks, the lock compared,
in 65 minutes on eight threads. Open in release 1.1: the global router's
overflow, as in release 1.0 (the ECO's incremental routes give no count of
their own), and one surviving mutant of the release draw, the init clear of
a histogram lane widened to every init cycle, which no port can see (record
"Mutants").

Release 1.2 is release 1.1's function at LANES = 8 under the top and cell
`guymon_dcr_lanes8`, so that none of its views shares a cell name with the
five-lane block. CONFIG reads 0x0000_1A08 and the TAP IDCODE 0x2DC0_8001 (part
number 0xDC08), because the MBIST fail map read through the TAP moves with the
lane count. Its sources are release 1.1's patched copy plus the patches in
`lanes8/` (top name, lane count, IDCODE, and in the bench the DUT's name, the
IDCODE and one stimulus length), and every make target runs for it as
`make lanes8-TARGET`, with its own settings in `flow/config_lanes8.mk` and its
build in `build/lanes8`. Its floorplan keeps release 1.0's plan with one south
row of sixteen histogram macros, the through bus's first stage on the last
bump row, the position tables in a row along the north edge and interleaved
M5 straps (record "Eight-lane derivative"). `signoff run --release` on
commit `7f7627a` passed with 30 checks, the lock and the record compared, in
90 minutes on eight threads. Releases 1.0 and 1.1 were built
again with the shared scripts as the derivative left them, and both final
DEFs came out byte for byte as before.

## Building

The flow needs the installed tools named in `tools/README.rst` (synthesis,
placement and routing, simulation and equivalence), Verilator, OpenROAD,
KLayout, the ASAP7 platform of OpenROAD-flow-scripts, and the `signoff`
command, which is the project's sign-off. Every result is rebuilt from the
committed files; a stage is redone only when the content of its inputs
changes. Build results go under `build/`.

| Command | What it does |
|---|---|
| `make ci` | the test command: for release 1.0, lint, four-state reset check, the sign-off groups lock, design, bench, coverage and mutants, the same groups but coverage and mutants on the patched design of release 1.1, the ECO compare's own check, synthesis, equivalence, floorplan, early IR, placement, the floorplan and scan check, scan shift, SLVT share, clock tree, routing with its checks, equivalence of the routed netlist and the early constraint check on the placed layout; beside it, for release 1.2, lint, four-state reset check, the groups lock, design and bench, synthesis, equivalence, floorplan, early IR, placement, the floorplan and scan check, clock tree, routing with its checks, equivalence of the routed netlist and the early check. A clean clone took 51 minutes with other runs on the machine; the two parts run at four threads each, and the derivative's early check (24 minutes) is its longest step, so CI does not come down to 30 minutes while both levels run through detailed routing |
| `make lanes8-TARGET` | any target of this table for release 1.2, for example `lanes8-final`, `lanes8-checks`, `lanes8-power-ir`, `lanes8-base-views-check`; `make lanes8-signoff` runs its whole sign-off, power and drop, own checks, view read-back and the four-state check on its final netlist |
| `make synth` | synthesis at SS, 0.68 ns |
| `make floorplan place cts route final` | the layout stages, each saved as a database and a DEF |
| `make views views-check` | hand-off views of both releases (GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode), each read back; `base-views` and `eco-views` name one release |
| `make eco` | the ECO round for hold on the routed database, which is part of the route stage |
| `make checks` | the project's own checks (four-state reset, scan shift, SLVT share, power at the three workloads) |
| `make model` | the Murphi models of the reorder buffer (outside CI; needs the rumur package) |
| `make power-ir` | sign-off power and drop at full load, quarter load and idle on the final layout (about 22 minutes on four threads) |
| `make final eco-layout` | release 1.1: patched sources, synthesis, netlist compare and the ECO stage on release 1.0's final database, which `make final` builds first |
| `make signoff` | rebuilds every stage of the three releases, runs the whole sign-off of each, then `make power-ir`, the project's own checks and the view read-back on each layout; release 1.0's sign-off runs beside the ECO's layout and sign-off and the derivative's layout, and the derivative's sign-off follows release 1.1's, with logs in `build/signoff/logs/` (releases 1.0 and 1.1 alone took 2 hours 35 minutes from a clean checkout; with release 1.2 it has not been run) |

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL of release 1.0, one module per file |
| `eco/` | release 1.1: RTL and bench patches, fault patches, and the ECO's make rules |
| `lanes8/` | release 1.2: the derivative's RTL and bench patches, fault patches, design file and make rules |
| `tb/` | testbench, reference model, drivers, macro models and the harnesses of the own checks |
| `constraints/` | SDC per mode (`func`, `shift`, `bist`) of each level |
| `flow/` | floorplan, pins, macros, power grid, scan, clock tree, routing, ECO and view scripts |
| `tools/` | everything that names the tools or holds their commands |
| `scripts/` | the project's own short checks |
| `model/` | Murphi models of the reorder buffer protocol |
| `signoff/` | sign-off configuration, the specification's locked limits, pending items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and records |
| `tests/cases/` | inputs that show each own check failing, and two diagnosis patches of the four-state check (on the ECO netlist) |
