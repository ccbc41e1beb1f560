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
them on M6, with the tightest area at the upper pair's west face::

    [INFO GRT-9011] Tightest area (165.3, 136.8) (167.6, 139.1) um: 121% of what
    detailed routing can fill; 9.3% of the die is above 100%.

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

The figures of l8-3 are the flow's own checks on the routed database
(``build/lanes8/flow/final/timing.txt``).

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
