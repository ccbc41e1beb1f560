Spare-cell base
===============

Release 1.3 lays the eight-lane derivative ``guymon_dcr_lanes8`` out again
with spare cells and a revision field set by metal, so that a later change
can be made in the metal layers alone. Function, ports, outline, macros,
pins, bump lattice and chains are those of release 1.2 (run l8-4). Every run
below is ``make lanes8-final`` at four threads. Run l8-6 (flow of commit
``c23675e``, RTL of ``897a75c``) failed sign-off on slew at three pins, l8-7
tried a fix at placement and was not kept, and l8-8 (commit ``9d601a0``) is
the release layout: l8-6's placement, tree and global route with the fix
made in the route round.

Netlist
-------

The derivative's RTL patch adds the wrapper ``dcr_metal_revision`` with a
TIEHIx1 and a TIELOx1 for each of the four bits. Synthesis keeps all eight
cells and the four bit nets (``make lanes8-synth`` prints ``kept 8 cells``
and ``kept 4 nets``), and the open tie of each pair keeps a net of its own
with no load.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (l8-4)
     - Release 1.3 (l8-6 to l8-8)
   * - Synthesized cells
     - 87,504
     - 87,361
   * - Cell area after synthesis (um2)
     - 12,611.7
     - 12,598.8
   * - Estimated slack after synthesis
     - +8.9 ps
     - +6.7 ps
   * - Floorplan utilisation, frozen formula
     - 63.01%
     - 62.97%

The netlists differ by more than the eight ties, because the IDCODE and ID
constants now come in through ports and synthesis maps the read multiplexer
and the TAP capture again.

Spares
------

The spare step (``flow/spare_cells.tcl``, after the chains are stitched)
printed::

    spares: 82 clusters, 80 on the 20 um lattice (18 of them moved off macros and keep-outs), 0 in pin channels and 2 for row area out of reach
    spares: 14 macro pin channels, 0 of them with rows that no lattice cluster serves
    spares: cells SDFHx1 82, DFFASRHQNx1 82, XOR2x1 82, AOI22x1 82, OAI22x1 82, BUFx4f 82, HB1xp67 82, INVx2 164, NAND2x1 164, NOR2x1 164, TIEHIx1 82, TIELOx1 82
    spares: start utilisation 65.75% without spares, 66.18% with their 159.0 um2
    spares: 46 clusters in bins over the placement density
    spares: worst reach 14.2 um against 15.0, from spare_c44 to u_near.west_history\[861\]$_DFFE_PP_, 0 cells beyond

The plan expected about 60 clusters. A lattice of 12 columns left the cells
along the west and east core edges about 15.8 um from a cluster, so the
lattice has 13 columns and 8 rows, and points that fell on macros, halos,
bands or keep-outs moved to the nearest free rows. Two clusters were added
for the corners of the gap between the south histogram pairs. The macro pin
channels have no rows at all (the tap step removes row pieces under 14 um),
so no channel cluster was needed.

The start utilisation above is that of the placed cells over the core,
port buffers included, at global placement; the spares add 0.43 points. Of
the 82 cluster points, 46 lie in 20 x 20 um bins whose padded cell density
is over the placement density of 0.68, most of them in the near-match array
and along the west and east edges (about 0.99 at (4.4, 47.8), (4.4, 87.8),
(184.4, 47.8) and (224.4, 47.8) um). Legalisation moved no cell far: the
worst reach is the same 14.2 um after detailed placement, the clock tree and
global routing.

The revision pairs were placed abutting near the centre of their two loads
and fixed::

    revision: u_metal_revision.g_bit[0] fixed at 86.292 46.980 um, 2 loads
    revision: u_metal_revision.g_bit[1] fixed at 134.190 40.230 um, 2 loads
    revision: u_metal_revision.g_bit[2] fixed at 89.424 42.390 um, 2 loads
    revision: u_metal_revision.g_bit[3] fixed at 119.880 46.170 um, 2 loads

In a test on the router with tie pairs of its own, ``repair_tie_fanout``
replaced the driving ties, gave each load its own tie and deleted a tie
without a load, and kept both cells and nets whole once they were
``dont_touch``. ``eliminate_dead_logic`` removed no tie cell in either case.

.. image:: images/guymon_dcr_lanes8_spares.png
   :width: 100%

The picture (``make lanes8-spare-picture``) shows the routed block with its
macros, the spare clusters, one box each, and the four revision pairs as
dots north-west of the die centre.

Slew of the revision logic (l8-6 to l8-8)
-----------------------------------------

The whole sign-off run on l8-6 (``signoff run --record``, eight threads)
passed every group that it reached (placement, size, structure, grid,
design, equiv, crossings, LVS, bench, rtl, coverage, parasitics, slack,
corners, power, gatesim, macros, routing, IR, DRC and mutants) but one::

    FAIL  electrical   16 of 19 items passed, 1791 s
            fail slew/func/SS: 3 pins over; worst _4724_/B2 0.3884 ns (at most 0.32), _4724_/B3 0.3884 ns (at most 0.32)

The third pin was ``_4413_/Y``, at 0.372 ns, in all three modes. ``_4413_``
is the INVx1 that synthesis put on ``revision[1]`` for the register read
multiplexer, and ``_4724_`` the OA332 that it drives. The revision pairs
stand between their loads, the TAP capture at x 161 um and the read
multiplexer at x 12 um. The placer left the inverter at x 107 um, since any
place on the line between its input and its load costs the same wire, and
its 94 um output wire was never repaired: its input is a tie, so the
resizer takes the output as a constant net, as it says in one warning for
all 112 constant outputs of the spares and revision ties. The flow's own
checks do not judge slew on such a net either. The run was stopped at that
point, with the faults, goals, constraint and record checks not yet run.

Run l8-7 moved each gate on a bit net beside its own loads in the spare
step, before detailed placement. The inverter then stood 3 um from the
multiplexer, but the new placement drew another tree and route, and the
route check read setup -1.8 ps at SS on ``thru_in_data[423]`` into its
stage-1 flop, where the round had estimated +10.0 ps. It was not kept.

Run l8-8 makes the same move in the route round instead
(``flow/eco.tcl``), on l8-6's routed database, ahead of the round's hold,
slew and setup repairs. Placement, tree and global route are l8-6's, and the
round moved the eight gates on the four bit nets (four in the TAP capture,
four in the read path)::

    eco: before: setup slow 16.2 ps, hold slow 14.0 ps, setup fast 158.4 ps, hold fast 3.9 ps
    eco: _4413_ moved beside its 2 loads
    eco: 4552 nets routed again
    eco: after: setup slow 17.0 ps, hold slow 31.7 ps, setup fast 145.3 ps, hold fast 11.4 ps

``_4413_`` now stands 1 um from ``_4724_``. Release 1.0 has no revision
ties, so the round does nothing new there, and its route stage, run again
with the changed script, gave the same final DEF (see Releases 1.0 and 1.1
below).

Layout
------

.. list-table::
   :header-rows: 1

   * - Figure (flow's own checks)
     - Release 1.2 (l8-4)
     - Release 1.3 (l8-8)
   * - Setup at SS, func, routed
     - +21.8 ps
     - +17.0 ps
   * - Hold at SS / FF, func, routed
     - +23.3 / +10.3 ps
     - +29.6 / +9.6 ps
   * - Global route overflow, first route (after repair)
     - 32 (24)
     - 33 (21)
   * - Router violations
     - 0
     - 0
   * - Placed cells, cell area (final DEF)
     - 113,609, 15,909 um2
     - 116,023, 16,102 um2
   * - SLVT share of the final cells
     - 9.7%
     - 15.1%

The worst setup path is the one of l8-4, a histogram count into a context's
write data. The final DEF of l8-8 has sha256 ``5825eeee5e01``. It has 2,414 cells more than l8-4, of which 1,230
are spares and 8 revision ties, and its SLVT share is higher: the floorplan
repair and the tree repair of the new netlist spent more SLVT, which the
synthesis estimate (+6.7 ps against +8.9) foreshadowed. The share stays under
the specification's 25%.

Sign-off of l8-8
----------------

The figures of the record (``signoff run --record --only`` the groups that
give them, ten threads) passed every group that ran::

    PASS  bench        17 of 17 items passed, 283 s
    PASS  electrical   19 of 19 items passed, 1005 s
    PASS  slack        63 of 63 items passed, 1012 s
    PASS  power        5 of 5 items passed, 1166 s
    PASS  routing      6 of 6 items passed, 1496 s
    PASS  sdc          31 of 31 items passed, 4066 s
    PASS  goals        2 of 2 items passed, 0 s

The worst slew at SS is now 0.260 ns (``rebuffer5414/A``). The goals are the
throughput and the outline (die 38,698 um2 against at most 38,750).

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Release 1.2 (l8-4)
     - Release 1.3 (l8-8)
   * - Setup, every mode and corner
     - +24.7 ps
     - +25.3 ps
   * - Hold, every mode and corner
     - +11.3 ps
     - +11.3 ps
   * - Power at full load, TT
     - 146.21 mW
     - 144.44 mW
   * - Cell area
     - 15,909 um2
     - 16,102 um2
   * - Wire length
     - 1,208,850 um
     - 1,184,390 um
   * - Timed endpoints
     - 103,721
     - 103,721

The release run (``signoff run --release``, eight threads, 85 minutes, on
commit ``22d638a`` with the layout of ``9d601a0``) ran every group and
ended::

    PASS  gatesim      24 of 24 items passed, 2763 s
    PASS  drc          3 of 3 items passed, 3073 s
    PASS  mutants      2 of 2 items passed, 3327 s
    PASS  sdc          31 of 31 items passed, 4084 s
    PASS  faults       5 of 5 items passed, 662 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS guymon_dcr_lanes8: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Gate simulation runs every bench run on the synthesized and the final
netlist, the TAP run (IDCODE 0x2DC0_8001) and the register run (ID
0x4443_5202) among them. Structure, equivalence, crossings and LVS pass with
the spares in the netlist, so no check needed a spare listed by name, and no
pending row was needed for the command. The hand-off views of l8-8
(``make lanes8-base-views lanes8-base-views-check``) read back 274 of 274
figures, under the cell name ``guymon_dcr_lanes8`` in the GDS, LEF and
Liberty.

Power and drop per workload
---------------------------

``make lanes8-power-ir`` on l8-8, at TT with the extracted parasitics and
the bump feed of release 1.2. Power is in mW over each bench's window; the
macro figures and the drops rest on typical-only SRAM views and the
specification's macro figures, so they are estimates (*).

.. list-table::
   :header-rows: 1

   * - Workload
     - Standard cells
     - Macros*
     - Total
     - Drop VDD*
     - Drop VSS*
   * - full load (``+test=workload``)
     - 113.96
     - 30.48
     - 144.44
     - 1.97%
     - 1.92%
   * - quarter load (``+test=quarter``)
     - 38.85
     - 7.54
     - 46.39
     - 0.67%
     - 0.69%
   * - idle (``+test=idle``)
     - 7.47
     - 0.00
     - 7.47
     - 0.32%
     - 0.39%

Release 1.2 read 146.21, 47.30 and 7.46 mW and drops of 1.98% and 1.96% at
full load. The worst VDD point at full load is now the read clock gate of a
position table on the north row (162.1, 150.9 um), and the worst VSS point a
clock buffer beside the stage-1 band (133.8, 113.9 um). Only the full-load
drop is judged against the 2.4% limit; the quarter-load and idle budgets are
judged by ``make lanes8-checks`` (see Checks of the layout).

Checks of the layout
--------------------

On the final DEF of l8-8 the floorplan and scan check (``check_floorplan.py``
with the floorplan DEF and the final DEF) passed 38 of 38, among them::

    PASS spare clusters: 82 lattice and 0 channel clusters of 15 cells, 164 INVx2, 164 NAND2x1, 164 NOR2x1, 82 AOI22x1, 82 OAI22x1, 82 XOR2x1, 82 BUFx4f, 82 HB1xp67, 82 SDFHx1, 82 DFFASRHQNx1, 82 TIEHIx1, 82 TIELOx1
    PASS spares fixed: 1230 cells
    PASS spare inputs on their cluster's tie nets: 2460 pins
    PASS spare outputs open: 1066 pins
    PASS spare reach: worst 14.19 um from u_near.west_history\[861\]$_DFFE_PP_ (centre 14.283 77.895 um) to spare_c44, against at most 15 um
    PASS metal revision pairs fixed side by side: 4 pairs in the same or next row, at most 2 um apart
    PASS metal revision outputs: 4'b0010, 4 open outputs on a net of their own
    PASS every scan flop in a chain: 0 left out (15162 flops, 14913 in chains, 81 TAP, 4 reset synchroniser, 164 spare)
    check_floorplan: 38 passed, 0 failed

and the scan shift counted every flop::

    scan-shift: 15162 flops, 14913 in chains, 81 TAP, 4 reset synchroniser, 164 spare
    scan-shift: PASS 16 chains of 302 to 975 flops (14913 in all) in build/lanes8/flow/final/guymon_dcr_lanes8.def shift 1103 bits with the traced length and inversion

The four-state reset check passed on the RTL and on l8-8's final netlist,
and the workload power check (``make lanes8-checks``) read::

    power: PASS idle 6.4% (limit 15%) and quarter 33.9% (limit 40%) of full-load standard-cell power 117.20 mW at TT, no macro enabled at idle

against 6.3% and 34.2% of 119.10 mW on l8-4. The spares add leakage only,
and the higher SLVT share adds some more.

Each bad case of ``make check-floorplan-cases`` and ``make scan-shift-cases``
fails with its expected lines: an untied spare input, a spare output on a
net, a spare flop in a chain, a missing revision pair, an unchained flop that
is no spare, a missing list of spares and a list that disagrees with the
layout. The equivalence of the routed netlist (``make lanes8-equivalence-layout``)
passes with the 164 spare flops present, and so do the sign-off command's
structure, equivalence, crossing and LVS checks (run l8-6).

Releases 1.0 and 1.1 unchanged
------------------------------

The shared scripts changed for release 1.3 are ``tools/synth.tcl``,
``flow/floorplan.tcl``, ``flow/scan_swap.tcl`` and ``flow/eco.tcl``. Release
1.0 was built again after each change, from synthesis on, and release 1.1's
ECO after it. The synthesis netlist kept sha256 ``2cc1fc97``, and the final
DEFs came out byte for byte as released:

.. list-table::
   :header-rows: 1

   * - Release
     - Final DEF, sha256
   * - 1.0 (``make final``)
     - ``d967909b9ced3b88b2ec070aa148dabad4cd7782966de01f72b976dac45776d5``
   * - 1.1 (``make eco-layout``)
     - ``9ecb4e986accc3063d0fafb15a12d850ed000f9ee10e9f98edcebb006839bfdf``

Release 1.2 stays buildable from its release commit ``7f7627a``, whose
sources and settings give its final DEF ``d919e607``.

CI
--

CI now runs each level's source checks beside its layout and starts the
early check as soon as the placed layout is written. On a clean clone of
commit ``df61693``, with an empty home folder and a whole sign-off run and
the view writer of l8-6 sharing the machine, ``.ci/run`` passed in 1,849 s
(31 minutes) after the package step. The derivative's route DEF came out
byte for byte that of the working build. The longest part is the
derivative's placement followed by its early check:

.. list-table::
   :header-rows: 1

   * - Step
     - Release 1.0 (s)
     - Release 1.3 (s)
   * - bench groups (1.0: with coverage and mutants)
     - 737
     - 200
   * - synthesis, equivalence, floorplan, early IR, placement
     - 171
     - 233
   * - clock tree, global route, routing with its checks
     - 619
     - 660
   * - early check on the placed layout
     - 1,367
     - 1,615

On a clean clone of commit ``1e6d0db``, the release 1.3 commit, with the
machine otherwise idle, ``.ci/run`` passed in 1,705 s (28 minutes); the
derivative's early check took 1,354 s and its route DEF again equalled the
release build's.

Before, the steps ran one after another in each level, and a clean clone
took 51 minutes. The early check alone took 24 minutes on four threads and
18 minutes on eight, while it kept under two cores busy on average, so CI
stays near 30 minutes while both levels are routed.
