# guymon-dcr

guymon-dcr is the compressibility-aware dedupe and compression router of an
all-flash array controller, one copy per ingest pipe. It watches each chunk at
one 256-bit beat a cycle, estimates its byte entropy from RAM-based histograms
and its near and far match densities, probes a sketch of recent fingerprints,
asks the dedupe index about probable duplicates, and releases one 128-bit route
descriptor per chunk in chunk order (dedupe-only, fast LZ, strong LZ or raw).
It also carries the compression engines' 512-bit write-data bus through exactly
two register stages. The block is implemented flat in ASAP7 at 1.47 GHz, in two
sizes: `guymon_dcr` with five probe lanes and 20 SRAM macros, and the
eight-lane derivative `guymon_dcr_lanes8` with 26 macros, spare-cell clusters
and a revision field that a metal-only change can set. Release 1.5, on main,
carries the reset and crossing mends of release 1.4 and the clear of the
core's MBIST status words in its reset, and lays both blocks out afresh.

![guymon-dcr after routing](doc/images/guymon_dcr_final.png)

The routed five-lane block of release 1.5, 222.9 x 139.3 um (`make
lanes5-picture`): histogram contexts along the south edge either side of the
through bus, sketch ways north-west, position tables and reorder buffer
north-east, the bus bands under the north and over the south pins. The
derivative with its spare clusters is in
`runs/images/guymon_dcr_lanes8_spares.png`.

Both blocks of release 1.5 end `signoff run --release` with SIGNOFF PASS, and
the project's own checks pass on each. One project target is open at both
sizes, global routing without overflow (see Open items).

## Targets and results

The figures of release 1.5 come from the sign-off runs on the layouts of runs
l5-10 and l8-16 (flow of commit `c7f97bc`, record "MBIST status in the core
reset") and are in `runs/signoff.csv` under `guymon_dcr_lanes5` and
`guymon_dcr_lanes8`. Power and drop rest on typical-only SRAM views and the
specification's macro figures, so they are estimates.

| Target | Specification's limit | Release 1.5, `guymon_dcr`: five lanes, 20 macros (run l5-10) | Release 1.5, `guymon_dcr_lanes8`: eight lanes, 26 macros, spares (run l8-16) |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 0.68 ns, 20 ps setup and 8 ps hold uncertainty | setup +12.8 ps over every mode and corner | setup +13.2 ps over every mode and corner |
| Hold at SS and FF | no negative slack | +6.7 ps | +11.6 ps |
| Slew, capacitance, port buffers | Liberty limits | met (worst slew 0.311 of 0.32 ns at SS) | met (worst slew 0.282 ns at SS) |
| Throughput | one beat a cycle, back-to-back 2 KiB chunks | 1.00 (6,144 beats in 6,144 cycles) | 1.00 (6,144 in 6,144) |
| Size | about 78,000 placed cells; LANES 4 to 9 | 80,053 cells routed, 12,086 um2 | 112,940 cells routed, 15,957 um2, 1,230 of them spares (ceiling 216,000) |
| Floorplan | 1.6:1, long side east-west, 63% at start | 222.9 x 139.3 um; die 31,056 um2 (goal at most 31,100) | 248.8 x 155.5 um; die 38,698 um2 (goal at most 38,750) |
| Routing layers | signals M1 to M7, M8 and M9 power only | met, 0 router violations, DRC and LVS pass | met, 0 router violations, DRC and LVS pass |
| SLVT share | at most 25% of cells | 6.1% | 8.9% |
| Static IR drop at 1.25 x full load | 3% per rail (2.4% at full load) | VDD 1.67%, VSS 2.02% | VDD 1.89%, VSS 1.97% |
| Idle standard-cell power | within 15% of full load at TT | 6.8% (5.64 of 83.00 mW), no SRAM enabled | 5.5% (6.36 of 115.80 mW), no SRAM enabled |
| Quarter-load standard-cell power | within 40% of full load at TT | 34.9% (28.97 of 83.00 mW) | 33.5% (38.85 of 115.80 mW) |
| Full-load power (sign-off, TT) | estimate | 102.16 mW | 142.96 mW |
| Spare cells | a cluster within 15 um of every placed cell | none | 82 clusters of 15 cells on a 20 um lattice, worst reach 14.2 um; four revision tie pairs |
| Global route overflow | none (project's target) | **6 gcell edges after repair, open** (22 at the first route) | **8 edges after repair, open** (15 at the first route) |
| Testbench, coverage, mutants | 12 runs, 90% lines and branches | bench 17 of 17, coverage 3 of 3 (lines 100%, branches 98.9%), mutants 2 of 2 (survivors 23, 111), eleven faults caught | bench 17 of 17, coverage 3 of 3 (lines 100%, branches 98.9%), mutants 2 of 2 (survivors 23, 93, 111), twelve faults caught |
| Equivalence, gate simulation | routed netlist equal to the RTL | proved; gate simulation 24 of 24, the power-up orders from random starts on the final netlist among them | proved; gate simulation 24 of 24, the power-up orders from random starts on the final netlist among them |
| Scan shift, four-state reset | every chain shifts; no control output unknown after reset | 16 chains, 12,887 flops, pass; pass in both power-up orders on the RTL and the routed netlist | 16 chains, 14,917 flops (164 spare flops outside), pass; pass in both orders on the RTL and the routed netlist |
| Hand-off views read back | every view readable, models within 5 ps | 274 of 274 figures | 274 of 274 figures, cell `guymon_dcr_lanes8` |

The idle and quarter-load shares come from `make lanes5-power-workloads` and
`make lanes8-power-workloads` on the routed netlists with parasitics, the rest
from the sign-off command. Earlier releases' figures are in their records:
"Closing sign-off run" (1.0), "Index-off ECO" (1.1), "Eight-lane derivative"
(1.2) and "Spare-cell base" (1.3).

## Releases

| Release | Commit | Layout | Verdict | Setup, hold | Cells, area | Power (full load) | Open |
|---|---|---|---|---|---|---|---|
| 1.0 | `8382d04` (flow of `a9b6624`) | run f13 | SIGNOFF PASS, `--release` PASS | +30.8 ps, +8.5 ps | 80,254 cells, 11,968 um2 | 103.56 mW | global-route overflow |
| 1.1, index off | `70812a8` (design of `5e979c5`) | index-off ECO on run f13 | SIGNOFF PASS, `--release` PASS (31 checks) | +30.8 ps, +8.1 ps | 81,231 cells, 12,070 um2 | 103.62 mW | global-route overflow (as 1.0) |
| 1.2, eight lanes | `7f7627a` (layout of `8d16be4`) | run l8-4, its own outline | SIGNOFF PASS, `--release` PASS (30 checks) | +24.7 ps, +11.3 ps | 113,609 cells, 15,909 um2 | 146.21 mW | global-route overflow (24 edges) |
| 1.3, spare cells | `22d638a` (layout of `9d601a0`) | run l8-8 | `--release` SIGNOFF PASS (30 checks) | +25.3 ps, +11.3 ps | 116,023 cells, 16,102 um2 | 144.44 mW | global-route overflow (21 edges) |
| 1.4, five lanes | `ed9db4d` (layout of `c88f6fc`) | run l5-8, a new layout of 1.1's function with the mends | `--release` SIGNOFF PASS (30 checks, nine faults and record 22 of 22 included) | +30.0 ps, +7.6 ps | 80,594 cells, 11,941 um2 | 101.52 mW | global-route overflow (8 edges) |
| 1.4, eight lanes | `ed9db4d` (layout of `c88f6fc`) | run l8-13, a new layout of 1.3's function with the mends | `--release` SIGNOFF PASS (30 checks, ten faults and record 22 of 22 included) | +2.6 ps, +11.1 ps | 115,250 cells, 16,035 um2 | 146.35 mW | global-route overflow (54 edges) |
| 1.5, five lanes | `8b690ba` (layout of `c7f97bc`) | run l5-10, 1.4 with the MBIST status words cleared in the core reset | `--release` SIGNOFF PASS (30 checks, eleven faults and record 22 of 22 included) | +12.8 ps, +6.7 ps | 80,053 cells, 12,086 um2 | 102.16 mW | global-route overflow (6 edges) |
| 1.5, eight lanes | `8b690ba` (layout of `c7f97bc`) | run l8-16, likewise | `--release` SIGNOFF PASS (30 checks, twelve faults and record 22 of 22 included) | +13.2 ps, +11.6 ps | 112,940 cells, 15,957 um2 | 142.96 mW | global-route overflow (8 edges) |

Releases 1.0 to 1.4 are built from their own commits, for example
`git worktree add ../guymon-dcr-1.3 61bfe41 && make -C ../guymon-dcr-1.3
lanes8-final`. At `61bfe41` `make final eco-layout` builds releases 1.0 and
1.1 (the index-off ECO on release 1.0's database, with `make eco-signoff`), and
`make lanes8-final lanes8-signoff` release 1.3. Release 1.4 builds at
`9938944` with `make lanes5-final lanes8-final`. Release 1.1's ECO scripts and
configuration (`eco/eco.mk`, `flow/eco_index_off.tcl`, `scripts/eco_compare.py`,
`signoff/guymon_dcr_index_off*.toml`) stay in the tree, outside the build and
CI of release 1.5, which does not need them; release 1.2 builds at `7f7627a`.

## Building

The flow needs the installed tools named in `tools/README.rst` (synthesis,
placement and routing, simulation and equivalence), Verilator, OpenROAD,
KLayout, the ASAP7 platform of OpenROAD-flow-scripts, and the `signoff`
command, which is the project's sign-off. Every result is rebuilt from the
committed files into `build/`, and a stage is redone only when the content of
its inputs changes.

| Command | What it does |
|---|---|
| `make ci` | the test command (`.ci/run`): lint, four-state reset check, the bench groups (with coverage and mutants at five lanes), synthesis, equivalence, floorplan, early IR, placement, floorplan and scan checks, clock tree, routing with its checks, equivalence of the routed netlist and the early check, for both blocks of release 1.5 side by side, and the own checks' bad cases |
| `make lanes5-TARGET`, `make lanes8-TARGET` | any target below for the five-lane block or the derivative of release 1.5 (sources, results and configuration of each in `build/lanes5` and `build/lanes8`) |
| `make lanes5-synth floorplan place cts route final` | the layout stages, each saved as a database and a DEF (likewise `lanes8-`) |
| `make lanes5-checks` | own checks: four-state reset, scan shift, SLVT share, power at the three workloads |
| `make lanes5-power-ir` | sign-off power and drop at full load, quarter load and idle on the final layout |
| `make lanes5-base-views lanes5-base-views-check` | hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode), each read back |
| `make lanes5-signoff`, `make lanes8-signoff` | a block's whole sign-off, power and drop per workload, own checks, view read-back and the four-state check on its final netlist |
| `make signoff` | rebuilds both blocks from the sources and runs all of the above on each, with logs in `build/signoff/logs/` |
| `make model` | the Murphi models of the reorder buffer (outside CI; needs the rumur package) |

Plain targets without a prefix (`make final`) run the same flow on release
1.0's RTL in `rtl/`, which the patches of later releases leave untouched. The
released layouts of 1.0 to 1.4 are built at their own commits (see Releases).

## Open items

- Global routing leaves gcell edges over their reduced capacity, each by one
  track with free physical tracks: 6 in the five-lane layout and 8 in the
  eight-lane one (release 1.0 had 6, release 1.3 21, release 1.4 8 and 54).
  The detailed router ends with no violation. Three different attempts at
  each size are recorded ("Global route overflow", "Eight-lane derivative"),
  and both stand in `signoff/pending`.
- `make signoff` from a clean clone, which rebuilds and signs off the two
  blocks of release 1.5, has not been run; each block's layout and sign-off
  were run one stage at a time in the working build (record "MBIST status in
  the core reset").
- A copy of release 1.4 or 1.5 reads the IDCODE and ID of release 1.1 or 1.3,
  so software cannot tell whether the mends are present.
- The TAP's MBIST register can capture the word from before a core reset
  during the reset, and holds no defined value at power-up before `clk` has
  run; after a core reset that `tck` did not run through, the host must clock
  one more edge in Run-Test/Idle before a capture (interface document, TAP;
  design review RX-10 and RX-11). A `rst_n` pulse shorter than two `clk`
  edges is not supported (RX-8, RX-12) and not tested.
- The four-state reset check runs the `hclk`-late order but passes on the
  unmended RTL as well; the random-start bench runs are what catch those
  faults. One fault patch of the mends (the release taken from the first
  synchroniser) fails no bench run, and mutant 23, the same synchroniser's
  shift register without its reset, survives at both sizes (record "Reset and
  crossing mends").
- The block has no metal fill, as the platform gives no fill rules, and SRAM
  power and timing rest on typical-only views.

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL of release 1.0, one module per file; later releases patch a copy |
| `eco/` | release 1.1: RTL and bench patches, fault patches, and the ECO's make rules (the patches are sources of release 1.5, the ECO is not run) |
| `crossing/` | releases 1.4 and 1.5: the reset and crossing mends as RTL and bench patches, fault patches, the five-lane design file and make rules |
| `lanes8/` | the derivative: RTL and bench patches (eight lanes, IDCODE, revision field), fault patches, design file and make rules |
| `tb/` | testbench, reference model, drivers, macro models and the harnesses of the own checks |
| `constraints/` | SDC per mode (`func`, `shift`, `bist`) of each level |
| `flow/` | floorplan, pins, macros, power grid, scan, spare cells, clock tree, routing, ECO and view scripts |
| `tools/` | everything that names the tools or holds their commands |
| `scripts/` | the project's own short checks |
| `model/` | Murphi models of the reorder buffer protocol |
| `signoff/` | sign-off configurations, the specification's locked limits, pending items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and records |
| `tests/cases/` | inputs that show each own check failing, and two diagnosis patches of the four-state check |
