# guymon-dcr

guymon-dcr is the compressibility-aware dedupe and compression router of an
all-flash array controller, one copy per ingest pipe. It watches each chunk at
one 256-bit beat a cycle, estimates its byte entropy from RAM-based histograms
and its near and far match densities, probes a sketch of recent fingerprints,
asks the dedupe index about probable duplicates, and releases one 128-bit route
descriptor per chunk in chunk order (dedupe-only, fast LZ, strong LZ or raw).
It also carries the compression engines' 512-bit write-data bus through exactly
two register stages. The block is implemented flat in ASAP7 at 1.47 GHz, in two
sizes: `guymon_dcr` with five probe lanes and 20 SRAM macros (releases 1.0 and
1.1), and the eight-lane derivative `guymon_dcr_lanes8` with 26 macros
(releases 1.2 and 1.3). Release 1.3 is the derivative's tapeout base, with
spare-cell clusters and a revision field that a metal-only change can set.

![guymon-dcr after routing](doc/images/guymon_dcr_final.png)

The routed five-lane block, 222.9 x 139.3 um (`make readme-picture`):
histogram contexts along the south edge either side of the through bus,
sketch ways north-west, position tables and reorder buffer north-east, the
bus bands under the north and over the south pins. The derivative with its
spare clusters is in `runs/images/guymon_dcr_lanes8_spares.png`.

Every release ends SIGNOFF PASS, and the project's own checks pass on each.
One project target is open at both sizes, global routing without overflow
(see Open items).

## Targets and results

Release 1.0's figures come from its closing sign-off run on the layout of
run f13 (flow of commit `a9b6624`, record "Closing sign-off run"), release
1.3's from the sign-off runs on the layout of run l8-8 (flow of commit
`9d601a0`, record "Spare-cell base"). Both releases' figures are in `runs/signoff.csv`. Power and drop
rest on typical-only SRAM views and the specification's macro figures, so
they are estimates.

| Target | Specification's limit | Release 1.0: five lanes, 20 macros (run f13) | Release 1.3: eight lanes, 26 macros, spares (run l8-8) |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 0.68 ns, 20 ps setup and 8 ps hold uncertainty | setup +30.8 ps over every mode and corner | setup +25.3 ps over every mode and corner |
| Hold at SS and FF | no negative slack | +8.5 ps | +11.3 ps |
| Slew, capacitance, port buffers | Liberty limits | met (worst slew 0.287 of 0.32 ns at SS) | met (worst slew 0.260 ns at SS) |
| Throughput | one beat a cycle, back-to-back 2 KiB chunks | 1.00 (6,144 beats in 6,144 cycles) | 1.00 (6,144 in 6,144) |
| Size | about 78,000 placed cells; LANES 4 to 9 | 80,254 cells routed, 11,968 um2 | 116,023 cells routed, 16,102 um2, 1,230 of them spares (ceiling 216,000) |
| Floorplan | 1.6:1, long side east-west, 63% at start | 222.9 x 139.3 um, 63.0%; die 31,056 um2 (goal at most 31,100) | 248.8 x 155.5 um, 63.0%; die 38,698 um2 (goal at most 38,750) |
| Routing layers | signals M1 to M7, M8 and M9 power only | met, 0 router violations, DRC and LVS pass | met, 0 router violations, DRC and LVS pass |
| SLVT share | at most 25% of cells | 11.4% | 15.1% |
| Static IR drop at 1.25 x full load | 3% per rail (2.4% at full load) | VDD 1.66%, VSS 2.07% | VDD 1.97%, VSS 1.92% |
| Idle standard-cell power | within 15% of full load at TT | 6.5% (5.48 of 84.30 mW), no SRAM enabled | 6.4% (7.47 of 117.20 mW), no SRAM enabled |
| Quarter-load standard-cell power | within 40% of full load at TT | 35.0% (29.49 of 84.30 mW) | 33.9% (39.73 of 117.20 mW) |
| Full-load power (sign-off, TT) | estimate | 103.56 mW | 144.44 mW |
| Spare cells | a cluster within 15 um of every placed cell | none | 82 clusters of 15 cells on a 20 um lattice, worst reach 14.2 um; four revision tie pairs |
| Global route overflow | none (project's target) | **6 gcell edges over the reduced capacity, open** | **21 edges after repair, open** (33 at the first route) |
| Testbench, coverage, mutants | 12 runs, 90% lines and branches | bench 17 of 17, coverage 3 of 3, mutants 2 of 2 | the same, five faults of its own caught |
| Equivalence, gate simulation | routed netlist equal to the RTL | proved; every run passes on both netlists | proved; gate simulation 24 of 24, the TAP and register runs on the final netlist among them |
| Scan shift, four-state reset | every chain shifts; no control output unknown after reset | 16 chains, 12,811 flops, pass; pass on the RTL and the routed netlist | 16 chains, 14,913 flops (164 spare flops outside), pass; pass on the RTL and the routed netlist |
| Hand-off views read back | every view readable, models within 5 ps | 274 of 274 figures | 274 of 274 figures, cell `guymon_dcr_lanes8` |

The idle and quarter-load shares come from `make power-workloads` (`make
lanes8-checks`) on the routed netlists with parasitics, the rest from the
sign-off command. Power and drop per workload are in the records "Power and
drop per workload" (release 1.0) and "Spare-cell base" (release 1.3, full
144.44, quarter 46.39 and idle 7.47 mW); release 1.2's figures (run l8-4) are
in the record "Eight-lane derivative".

## Releases

| Release | Commit | Layout | Verdict | Setup, hold | Cells, area | Power (full load) | Open |
|---|---|---|---|---|---|---|---|
| 1.0 | `8382d04` (flow of `a9b6624`) | run f13 | SIGNOFF PASS, `--release` PASS | +30.8 ps, +8.5 ps | 80,254 cells, 11,968 um2 | 103.56 mW | global-route overflow |
| 1.1, index off | `70812a8` (design of `5e979c5`) | index-off ECO on run f13 | SIGNOFF PASS, `--release` PASS (31 checks) | +30.8 ps, +8.1 ps | 81,231 cells, 12,070 um2 | 103.62 mW | global-route overflow (as 1.0) |
| 1.2, eight lanes | `7f7627a` (layout of `8d16be4`) | run l8-4, its own outline | SIGNOFF PASS, `--release` PASS (30 checks) | +24.7 ps, +11.3 ps | 113,609 cells, 15,909 um2 | 146.21 mW | global-route overflow (24 edges) |
| 1.3, spare cells | `22d638a` (layout of `9d601a0`) | run l8-8 | `--release` SIGNOFF PASS (30 checks, five faults and record 22 of 22 included) | +25.3 ps, +11.3 ps | 116,023 cells, 16,102 um2 | 144.44 mW | global-route overflow (21 edges) |

Releases 1.0 and 1.1 still build byte for byte as released (final DEF
sha256 `d967909b` and `9ecb4e98`). The last `make signoff` from a clean
clone, of commit `2c0c2fd`, rebuilt releases 1.0 to 1.2 and signed off each
(SIGNOFF PASS with 29, 31 and 30 checks) in 5 hours 21 minutes. With release
1.3 in place of 1.2 it has not been run.

Release 1.2 stays buildable from its release commit:
`git worktree add ../guymon-dcr-1.2 7f7627a && make -C ../guymon-dcr-1.2 lanes8-final`
rebuilds its layout (final DEF sha256 `d919e607`), and `lanes8-signoff` there
runs its sign-off. Its copy of the locked limits predates the derivative's
outline goal, which its layout meets: the lock, placement and goals groups
passed on it with the current limits (die 38,698 um2). On main, the
`lanes8-` targets build release 1.3.

The records in `runs/` hold each release's method, runs and report lines:
"Closing sign-off run" (1.0), "Index-off ECO" (1.1), "Eight-lane derivative"
(1.2) and "Spare-cell base" (1.3), with the run table in `runs/index.rst`.

## Building

The flow needs the installed tools named in `tools/README.rst` (synthesis,
placement and routing, simulation and equivalence), Verilator, OpenROAD,
KLayout, the ASAP7 platform of OpenROAD-flow-scripts, and the `signoff`
command, which is the project's sign-off. Every result is rebuilt from the
committed files into `build/`, and a stage is redone only when the content of
its inputs changes.

| Command | What it does |
|---|---|
| `make ci` | the test command (`.ci/run`): lint, four-state reset check, the bench groups, synthesis, equivalence, floorplan, early IR, placement, floorplan and scan checks, clock tree, routing with its checks, equivalence of the routed netlist and the early check, for release 1.0 (with release 1.1's bench and the checks' bad cases) and release 1.3 side by side; a clean clone of `1e6d0db` passed in 28 minutes (record "Spare-cell base") |
| `make TARGET`, `make lanes8-TARGET` | any target for the five-lane block or for the derivative (release 1.3) |
| `make synth floorplan place cts route final` | the layout stages, each saved as a database and a DEF |
| `make checks` | own checks: four-state reset, scan shift, SLVT share, power at the three workloads |
| `make power-ir` | sign-off power and drop at full load, quarter load and idle on the final layout |
| `make views views-check` | hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode) of releases 1.0 and 1.1, each read back; `make lanes8-base-views lanes8-base-views-check` for release 1.3 |
| `make final eco-layout` | release 1.1: patched sources and the ECO stage on release 1.0's final database |
| `make lanes8-signoff` | release 1.3's whole sign-off, power and drop per workload, own checks, view read-back and the four-state check on its final netlist |
| `make signoff` | rebuilds releases 1.0, 1.1 and 1.3 from the sources and runs all of the above on each, with logs in `build/signoff/logs/` |
| `make model` | the Murphi models of the reorder buffer (outside CI; needs the rumur package) |

## Open items

- Global routing leaves gcell edges over their reduced capacity, each by one
  track with free physical tracks, in the near-match array: 6 in release
  1.0 and 1.1, 21 in release 1.3. The detailed router ends with no violation.
  Three different attempts at each size are recorded ("Global route
  overflow", "Eight-lane derivative"), and both stand in `signoff/pending`.
- `make signoff` from a clean clone with release 1.3 has not been run; its
  three sign-offs take about five and a half hours on this machine.
- Two mutants of the derivative's draw (93 and 111) survive with no effect
  that a port shows; the mutant bars pass (record "Mutants").
- The block has no metal fill, as the platform gives no fill rules, and SRAM
  power and timing rest on typical-only views.

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL of release 1.0, one module per file |
| `eco/` | release 1.1: RTL and bench patches, fault patches, and the ECO's make rules |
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
