Eight-lane derivative
=====================

Release 1.2 is release 1.1's function at LANES = 8, under the top and cell
``guymon_dcr_lanes8``, laid out in its own outline. Its sources, settings and
build folder are ``lanes8/``, ``flow/config_lanes8.mk`` and ``build/lanes8``;
every run below is ``make lanes8-TARGET`` at four threads on the SS and FF
libraries.

Trial counts
------------

.. list-table::
   :header-rows: 1

   * - Run
     - Synthesized cells
     - Flops
     - Cell area (um2)
     - Placed cells
     - Placed area (um2)
   * - trial at LANES = 8 (record "Trial synthesis and the choice of LANES")
     - 86,505
     - 14,886
     - 12,368.1
     - 102,233
     - 14,480
   * - l8-1, first synthesis and placement
     - 87,504
     - 14,998
     - 12,611.7
     - 102,081
     - 14,734.8
   * - l8-2, tables in the north row
     - same netlist
     -
     -
     - 101,889
     - 14,728.2

The derivative places 1.16 cells a synthesized cell, against the 1.23 of
release 1.0's final layout, which counts the tree, hold buffers and the
route round as well. The first floorplan took 14,913 scan flops (growth
1,087.2 um2) and 26 macros (9,595.1 um2), so 63% of the frozen formula gives
a core of 244.512 x 151.2 um and a die of 248.832 x 155.52 um (38,698 um2),
at 63.01%.

Floorplan decisions
-------------------

* One south macro row of eight facing pairs, lanes 0 to 3 west and 4 to 7
  east, with a 32.2 um centre gap under ``clk`` and ``rst_n``. The pairs of
  lanes 3 and 4 lie under the through-bus pins and share M5 and M7 with the
  bus, as release 1.0's east pairs already did.
* Stage 1 of the through bus sits on the last bump row (y 116.16 um) instead
  of under its north pins, 37 um higher. The early IR run places the band's
  cells in the band and reads 1.61% on VDD and 1.70% on VSS, with the worst
  points at the west and east core edges, not at the band.
* The position tables stand in one row along the north edge east of the bus
  pins, all MY with their pins facing east. The metadata macro takes the
  north-east corner, its pins facing the last table, and the fingerprint
  macro the east edge below the row, from y 69.12 um, so that the top 20
  index pins lie beside it.

Congestion
----------

The first floorplan kept release 1.0's column of tables, two pairs stacked
against the east side of the bus corridor. With four lanes east of the bus
the near-match and reorder wires had to cross that column on M6, and the
first global route (run l8-1) left 841 edges over the reduced capacity, 513 of
them on M6. The router put the tightest area at the upper pair's west face,
from (165.3, 136.8) to (167.6, 139.1) um, at 121% of what detailed routing
can fill, with 9.3% of the die above 100%.

Moving the tables into the north row (run l8-2) left no flow that has to
cross them. The placer's own estimate fell from 2,139 to 135, and the global
route to 39 edges, the tightest area now in the near-match array at the die
centre. The pictures ``global_route_lanes8_grt1.png`` to
``global_route_lanes8_grt3.png`` in ``runs/images`` show the three routes.

Failing paths
-------------

At global route, run l8-1 missed by 268.7 ps on a hold-buffer chain to a
position table's read address, the table 40 um below the far-match logic.
In run l8-2 that path was gone, and the worst were four ``thru_in`` inputs
at -6.0 ps. After detailed routing and extraction, 92 endpoints missed, all
of them ``thru_in_data`` to stage 1::

    FAIL setup slack in func at slow: WNS -14.1 ps, TNS -449.8 ps, 92 endpoints

The stage-1 flops now lie 37 um below their pins, behind an input buffer that
repair had sized down to a delay cell for hold (``HB1xp67``, 102 ps into
7.8 fF), and their gated clock arrives about 65 ps before the mean arrival
that the port budget counts from. Run l8-3 keeps 20 ps of setup in hand in
the repair after the tree and in the route round (``SETUP_SLACK_MARGIN``,
the derivative's setting only), which sizes those buffers up.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold SS / FF (ps)
     - Overflow
     - Router DRC
   * - l8-1
     - global route
     - -268.7
     - -503.9
     - +30.0 / +10.1
     - 841
     - not routed
   * - l8-2
     - detailed route
     - -14.1
     - -449.8
     - +34.5 / +12.1
     - 39
     - 0
   * - l8-3
     - GDS
     - +2.7
     - 0
     - +32.4 / +12.0
     - 54 (45 after repair)
     - 0

   * - l8-4
     - GDS, sign-off
     - +21.8
     - 0
     - +23.3 / +10.3
     - 32 (24 after repair)
     - 0

The figures of l8-3 and l8-4 are the flow's own checks on the routed
database (``build/lanes8/flow/final/timing.txt``).

First sign-off and the slew limit
---------------------------------

The whole sign-off run on l8-3 (``signoff run --record``) passed every group
but one::

    FAIL  electrical   16 of 19 items passed, 1810 s

Its other figures: setup +21.8 ps and hold +10.8 ps (FF) over every mode,
static drop 2.02% at full load (144.5 mW), DRC, LVS, gate simulation, faults
and mutants passing. At SS, in each of the three modes, 33 pins broke the
0.32 ns slew limit:
the test-enable pins of 32 clock gates (17 in the near-match unit, 10 in the
reorder buffer, 3 in the core control, 2 in the fingerprint macro's March
engine), up to 0.362 ns, and one hold buffer that the route round had added
(``hold32120``, 0.425 ns). ``test_mode`` reaches 2,006 clock gates at eight
lanes. The functional constraints hold it at 0, and the flow's repair passes
over a net that a case holds, so the tree was never repaired on extracted
wires; the hold buffer came after the last slew repair. TT and FF passed.

Run l8-4 repairs slew and capacitance in the route round as well, after the
hold repair and with the case on ``test_mode`` lifted while it runs
(``ROUTE_ECO_REPAIR_DESIGN``, the derivative's setting only). The round found
13 nets over the limit with its 10% margin and buffered them, and reports no
violator after its own extraction.

Interleaved M5 straps
---------------------

The 45 edges left after repair in l8-3 were not at the fingerprint macro,
where the router's tightest-area line pointed after the first route, but on
the gcell columns beside the M5 supply straps. Each VDD and VSS strap pair
stood 0.192 um apart, so the M2-to-M5 stacks of both nets, one M4 track
each, fell into one gcell column, and every horizontal wire through the
near-match array crossed a column about one track short. Removing those
stacks from l8-3's clock-tree database in a session of its own (not kept)
left 7 edges instead of 54, which showed the cause. Release 1.0 had moved
the stacks onto the M3 and M4 tracks; the derivative moves the straps
themselves: the two nets' straps stand 1.344 um apart, about half the
2.7 um pitch (``M5_STRAPS_INTERLEAVED``), so that each column carries the
stacks of one net.

.. list-table::
   :header-rows: 1

   * - Run
     - Edges over the reduced capacity, first route
     - After repair
   * - l8-3
     - 54
     - 45
   * - l8-4
     - 32
     - 24

By layer after the first route, l8-4 has 14 on M2, 14 on M4 and 4 on M6.
About 11 of the 24 left after repair lie in one column just west of the die
centre, where the array's east-west traffic crosses
(``global_route_lanes8_l8-4.png``). The interleaved straps cost some vertical
capacity (M3 and M5 about 2 and 3% less). Setup at the route check rose from
+2.7 to +21.8 ps, hold at FF fell from +12.0 to +10.3 ps, cells came to
113,609 (15,908.7 um2), and the early IR run reads VDD 1.82% (was 1.61%),
VSS 1.70%.

Fingerprint pins below the ingest pins (l8-5, not kept)
-------------------------------------------------------

We traced the 292 nets of l8-4's congested column (x 120.8 um, y 93 to
106 um, 11 of its 24 edges) back through their buffers to the cells that
drive them. 84 start at ``u_rob.fp_data_q``, the fingerprint capture register,
which stood by the fingerprint pins at the west edge (x 2 to 81 um, y 83 to
101 um) and sends 256 wires to the fingerprint macro's pins on the east edge
(x 213 um, y 69 to 116 um). The rest were the near-match array's own
history and window nets (73 from ``west_history``, 83 from the two window
registers). The fingerprint bundle thus ran level through the upper half of
the array, while the horizontal band between the array's two halves
(y 80 to 87 um) and the strip above the histogram row stayed cool.

Run l8-5 swapped the two west-edge groups, fingerprint pins from y 4.3 um
and ingest pins above them up to 83.4 um, so that the capture register sits
by the histogram row and the bundle can reach the east edge south of the
array. Only ``flow/pins.tcl`` changed, through a setting of the derivative.

.. list-table::
   :header-rows: 1

   * - Figure at global route
     - l8-4
     - l8-5
   * - Edges over capacity, first route
     - 32
     - 14
   * - Edges over capacity after repair
     - 24
     - 26

Every edge over capacity in l8-5 still had free physical tracks, as in
l8-4.

At global route l8-5 read setup +24.0 ps at SS and hold +10.0 ps at FF,
with 112,500 cells (15,847 um2). The column at the die centre was gone, but the edges moved to a column at
x 84 to 95 um, y 44 to 81 um, just west of the through-bus bands
(``global_route_lanes8_l8-5.png``). Traced the same way, 87 of its 265 nets
now start at ``u_ingest.i0_data``, the ingest capture register, whose
256 wires to the history registers at the centre run level through the
array from their new pins, and only 7 at the fingerprint register. The
cool band between the array's halves filled. Timing repair then added about
as many edges as before (12 after design repair, 34 after setup repair,
26 at the end).

Both 256-bit groups of the west edge have to cross the west half of the
array, one to the history at the centre and one to the reorder buffer on
the east edge, and whichever runs level through it makes the hot column.
The layout of l8-4 stays the release layout, and the pin order of l8-4 is
kept. Run l8-5 stopped at global route. Its settings are not in the
repository, so the picture and figures above can be made again only by
putting the fingerprint group ahead of the ingest group in the west edge of
``flow/pins.tcl``.

Overflow after three attempts
-----------------------------

Three different attempts aimed at the project's target of no overflow at
global route have now been made on the derivative: the north row of tables
(841 to 39 edges), the interleaved M5 straps (54 to 32, and 24 after
repair) and the fingerprint pins below the ingest pins (26 after repair,
not kept). Run l8-3 changed only the repair margin and is not counted as
one. The item stays open in ``signoff/pending`` with its best figure, 24
edges of one track each on l8-4, and the cause above. Detailed routing of
l8-4 finishes with no violation.

Releases 1.0 and 1.1 unchanged
------------------------------

The derivative shares the layout scripts with release 1.0, and some of them
gained settings of their own for it (the stage-1 band on a bump row and the
north row of tables in ``flow/macros.tcl``, the level's flow settings in the
make include and the stage hashes). With the scripts of commit ``37d3859``
both earlier releases were rebuilt in the working build from their
floorplans on (``make final``, then ``make eco-layout``), and both DEFs came
out byte for byte as before:

.. code-block:: text

   build/flow/final/guymon_dcr.def            d967909b9ced3b88b2ec070aa148dabad4cd7782966de01f72b976dac45776d5
   build/eco/index_off/final/guymon_dcr.def   9ecb4e986accc3063d0fafb15a12d850ed000f9ee10e9f98edcebb006839bfdf

Release 1.0's synthesis ran again as well, since the derivative's mode
constraints join the constraint files that its hash reads, and gave the same
netlist.

Commit ``8d16be4`` added two more derivative settings to shared scripts (the
interleaved M5 straps in ``flow/pdn.tcl`` and the slew repair in the route
round, ``flow/eco.tcl``). Release 1.0 was built again from its floorplan, and
its final DEF came out with the same checksum. Its final database was then
byte for byte the one that the ECO stage had started from, so make did not
redo the ECO, whose DEF keeps the checksum above.

Sign-off of l8-4
----------------

The whole sign-off run on l8-4 (commit ``8d16be4``, ``signoff run --record``,
eight threads, about 95 minutes while other runs shared the machine) ended::

    PASS  electrical   19 of 19 items passed, 1377 s
    PASS  slack        63 of 63 items passed, 1387 s
    PASS  ir           2 of 2 items passed, 3767 s
    PASS  drc          3 of 3 items passed, 3858 s
    SIGNOFF PASS guymon_dcr_lanes8: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The worst slew is now 0.269 ns at SS (``hold21574/Y``), against 0.425 ns on
l8-3. The drop at full load is 1.98% on VDD, at a clock buffer beside the
stage-1 band (102.06, 113.67 um), and 1.96% on VSS in the north strip above
the band (128.52, 150.12 um), against the specification's 2.4%; the band on
the last bump row keeps the point that the design review put at about 2.5%
under the limit.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run f13)
     - Release 1.2 (run l8-4)
   * - Setup, every mode and corner
     - +30.8 ps
     - +24.7 ps
   * - Hold, every mode and corner
     - +8.5 ps
     - +11.3 ps
   * - Port skew at SS, clock slew at TT
     - 22.0 ps, 25.1 ps
     - 26.1 ps, 34.5 ps
   * - Drop at full load, VDD and VSS
     - 1.66%, 2.07%
     - 1.98%, 1.96%
   * - Power at full load
     - 103.56 mW
     - 146.21 mW
   * - Placed cells, cell area
     - 80,254, 11,968 um2
     - 113,609, 15,909 um2
   * - Die
     - 222.9 x 139.3 um, 31,056 um2
     - 248.8 x 155.5 um, 38,698 um2

Full-load power grew by 41%, more than the third that the plan expected.
The split of that power by unit was not run for the derivative.

The release run (``signoff run --release`` on commit ``7f7627a``, whose
layout is that of ``8d16be4``, in the working build, where the derivative's
final DEF came out byte for byte the signed-off one) ended::

    PASS  faults       4 of 4 items passed, 440 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS guymon_dcr_lanes8: 30 passed; not applicable: frozen, antenna, rebuilt, levels

A ``make signoff`` from a clean clone of commit ``2c0c2fd``, with an empty
home folder, rebuilt all three layouts and exited 0 after 5 hours 21 minutes.
Its lines for the derivative::

    SIGNOFF PASS guymon_dcr_lanes8: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    scan-shift: PASS 16 chains of 302 to 975 flops (14913 in all)
    slvt: PASS SLVT share 9.68% of 113609 standard cells
    power: PASS idle 6.3% (limit 15%) and quarter 34.2% (limit 40%) of full-load standard-cell power 119.10 mW at TT

Releases 1.0 and 1.1 gave SIGNOFF PASS with 29 and 31 checks. The final DEFs
of all three releases were byte for byte those of the working build.
