Runs
====

Every layout run below used the SS and FF libraries and the constraints of
its commit, at four threads up to run10 and at four or eight from f5 on. The
layout of f13 came out the same at two, four and eight threads (equal DEF). Slacks are at SS unless a column says otherwise:
placement figures are the placer's estimate with ideal clocks, later ones use
propagated clocks, and routed ones extracted parasitics. Overflow is the global
router's count of edges over their adjusted capacity. The records beside this
table give the cause and the fix of each run that decided something. Runs
eco1 to eco11 are the index-off ECO of release 1.1 on the layout of f13, at
eight threads; their incremental global routes report no overflow count.
Runs l8-1 to l8-5 are the eight-lane derivative of release 1.2, at four
threads; l8-3 failed sign-off on slew, l8-4 is its release layout, and l8-5
was an overflow attempt that stopped at global route and was not kept. Runs
l8-6 to l8-8 are release 1.3, the derivative with spare cells and the metal
revision (record "Spare-cell base"): l8-6 failed sign-off on slew, l8-7 was
not kept, and l8-8 is the release layout. Runs l5-1 to l5-8 (``guymon_dcr``) and l8-9 to
l8-13 (the derivative) are release 1.4, each block laid out afresh with the
reset and crossing mends (record "Reset and crossing mends"): l5-8 and l8-13
are the release layouts. Runs l5-2, l5-3 and l5-5 redid the route stage
alone, on the placement and tree of the run before them. Runs l5-9, l5-10
and l8-14 to l8-16 are release 1.5, each block laid out afresh with the MBIST
status words cleared in the core reset (record "MBIST status in the core
reset"): l5-10 and l8-16 are the release layouts, and l8-16 redid the route
stage alone on the global route of l8-15.

.. list-table::
   :header-rows: 1
   :widths: 12 12 9 9 10 10 8 14 16

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold SS / FF (ps)
     - Overflow
     - Router DRC
     - Area (cells, um2)
     - Record
   * - L8 place
     - placement
     - -251.2
     - -7,657
     - not timed
     - 667
     - not routed
     - 102,233, 14,480
     - Trial synthesis and the choice of LANES
   * - L5 place
     - placement
     - -46.3
     - -98.4
     - not timed
     - 250
     - not routed
     - 74,946, 11,125
     - Trial synthesis and the choice of LANES
   * - place1
     - placement
     - -18.4
     - -24.6
     - not timed
     - 314
     - not routed
     - 74,381, 11,058
     - Clock tree and routing
   * - cts1
     - clock tree
     - +0.8
     - 0
     - -27.6 / -25.8
     - not run
     - not routed
     - 80,018, 11,807
     - Clock tree and routing
   * - cts4
     - clock tree
     - +0.1
     - 0
     - +27.1 / +10.0
     - not run
     - not routed
     - 80,171, 11,714
     - Clock tree and routing
   * - cts6
     - clock tree
     - +5.8
     - 0
     - +18.0 / +10.0
     - not run
     - not routed
     - 78,845, 11,712
     - Clock tree and routing
   * - route1
     - detailed route
     - not extracted
     - not extracted
     - not extracted
     - 530
     - 719
     - 78,845, 11,712
     - Clock tree and routing
   * - route2
     - detailed route
     - not extracted
     - not extracted
     - not extracted
     - about 530
     - 733
     - about 78,800
     - Clock tree and routing
   * - run6
     - GDS
     - +15.8
     - 0
     - +27.5 / +9.4
     - 594
     - 0
     - 80,221, 11,679
     - Clock tree and routing; First sign-off run
   * - place9
     - placement
     - -95.7
     - -368.1
     - not timed
     - 412
     - not routed
     - 73,219, 10,977
     - Clock tree and routing
   * - place10
     - placement
     - -4.0
     - -4.3
     - not timed
     - not run
     - not routed
     - 72,434, 10,966
     - Clock tree and routing
   * - run10
     - GDS
     - +11.5
     - 0
     - +25.3 / +5.4
     - 206
     - 0
     - 77,879, 11,634
     - Second and third sign-off runs
   * - f5
     - GDS
     - +7.6
     - 0
     - +22.0 / +5.7
     - 31
     - 0
     - 81,041, 11,999
     - Global route overflow; Closing sign-off run
   * - f6
     - GDS
     - +10.9
     - 0
     - not kept / +6.6
     - 11
     - 0
     - not kept, 12,562
     - Global route overflow
   * - f9
     - GDS
     - +14.7
     - 0
     - +22.0 / +5.2
     - 22
     - 0
     - 82,667, 12,068
     - Global route overflow
   * - f10
     - GDS
     - +25.8
     - 0
     - +21.4 / +5.4
     - 6
     - 0
     - 79,890, 11,946
     - Global route overflow
   * - f11
     - detailed route, hold failed
     - not kept
     - 0
     - not kept / -2.2
     - 22
     - 0
     - not kept
     - Global route overflow
   * - f12
     - GDS
     - +21.4
     - 0
     - +21.6 / +5.8
     - 8
     - 0
     - 79,895, 11,947
     - Closing sign-off run
   * - f13
     - GDS
     - +25.8
     - 0
     - +22.7 / +8.7
     - 6
     - 0
     - 80,254, 11,968
     - Closing sign-off run
   * - eco1
     - ECO, detailed route
     - -55.1
     - -440.6
     - +17.8 / +4.5
     - not counted
     - 0
     - 1,198 added, 286 removed
     - Index-off ECO
   * - eco2
     - ECO, detailed route
     - +22.6
     - 0
     - +27.4 / +8.5
     - not counted
     - 0
     - 1,315 added, 286 removed
     - Index-off ECO
   * - eco3
     - ECO, GDS, sign-off failed
     - +24.6
     - 0
     - +27.4 / +9.2
     - not counted
     - 0
     - 1,295 added, 286 removed
     - Index-off ECO
   * - eco4
     - ECO, GDS, sign-off
     - +24.2
     - 0
     - +27.4 / +9.2
     - not counted
     - 0
     - 81,276 cells, 12,082 (1,302 added, 280 removed)
     - Index-off ECO
   * - eco5
     - ECO, first repair route, extraction failed
     - -298.4 before repair
     -
     - +16.5 / +5.5 before repair
     - not counted
     - 1,308 (607 nets unrouted)
     -
     - Index-off ECO
   * - eco6
     - ECO, first repair route, stopped
     - -298.4 before repair
     -
     - +16.5 / +5.5 before repair
     - not counted
     - 1,047 after six calls
     -
     - Index-off ECO
   * - eco7
     - ECO, GDS, gate simulation failed
     - +23.5
     - 0
     - +27.4 / +8.7
     - not counted
     - 0
     - 1,313 added, 280 removed
     - Index-off ECO
   * - eco8
     - ECO, GDS, sign-off
     - +24.0
     - 0
     - +27.4 / +9.2
     - not counted
     - 0
     - 81,289 cells (1,315 added, 280 removed)
     - Index-off ECO
   * - eco9
     - ECO, GDS
     - -144.3
     - -144.3
     - +27.4 / +9.2
     - not counted
     - 0
     - 1,253 added, 287 removed
     - Index-off ECO
   * - eco10
     - ECO, first repair round, stopped
     - -155.2 after round 1
     -
     - +17.3 / +9.0 after round 1
     - not counted
     - 0
     -
     - Index-off ECO
   * - eco11
     - ECO, GDS, sign-off
     - +22.6
     - 0
     - +24.9 / +8.6
     - not counted
     - 0
     - 81,231 cells (1,266 added, 289 removed)
     - Index-off ECO
   * - l8-1
     - global route
     - -268.7
     - -503.9
     - +30.0 / +10.1
     - 841
     - not routed
     - 114,568, 16,799 at global route
     - Eight-lane derivative
   * - l8-2
     - detailed route
     - -14.1
     - -449.8
     - +34.5 / +12.1
     - 39
     - 0
     - 115,827, 16,777 at global route
     - Eight-lane derivative
   * - l8-3
     - GDS, sign-off failed
     - +2.7
     - 0
     - +32.4 / +12.0
     - 54 (45 after repair)
     - 0
     - 113,341, 15,844 (standard cells of the final DEF)
     - Eight-lane derivative
   * - l8-4
     - GDS, sign-off
     - +21.8 (sign-off +24.7)
     - 0
     - +23.3 / +10.3 (sign-off FF +11.3)
     - 32 (24 after repair)
     - 0
     - 113,609, 15,909
     - Eight-lane derivative
   * - l8-5
     - global route
     - +24.0
     - 0
     - +29.2 / +10.0
     - 14 (26 after repair)
     - not routed
     - 112,500, 15,847
     - Eight-lane derivative
   * - l8-6
     - GDS, sign-off (electrical failed)
     - +17.0
     - 0
     - +29.6 / +9.6
     - 33 (21 after repair)
     - 0
     - 116,022, 16,102
     - Spare-cell base
   * - l8-7
     - routing (setup missed)
     - -1.8
     - -1.8
     - +32.0 / +12.1
     - 15 (16 after repair)
     - 0
     - 114,050, 15,989 (global route)
     - Spare-cell base
   * - l8-8
     - GDS, sign-off
     - +17.0
     - 0
     - +29.6 / +9.6
     - 33 (21 after repair)
     - 0
     - 116,023, 16,102
     - Spare-cell base
   * - l5-1
     - route check
     - +16.3
     - 0
     - +13.7 / -0.4
     - 17 (4 after repair)
     - 0
     - not finished
     - Reset and crossing mends
   * - l5-2
     - route check
     - +16.3
     - 0
     - +22.3 / +4.2
     - as l5-1
     - 0
     - not finished
     - Reset and crossing mends
   * - l5-3
     - GDS
     - +16.3
     - 0
     - +22.3 / +6.4
     - as l5-1
     - 0
     - 80,327, 11,998
     - Reset and crossing mends
   * - l5-4
     - route round (DPL-0038)
     - not read
     - not read
     - not read
     - 9 after repair
     - not routed
     - not finished
     - Reset and crossing mends
   * - l5-5
     - GDS
     - +17.8
     - 0
     - +12.0 / +4.5
     - as l5-4
     - 0
     - 80,775, 11,975
     - Reset and crossing mends
   * - l5-6
     - route check
     - -1005.7 (hresetn)
     - -1005.7
     - +17.4 / +10.7
     - not read
     - 0
     - not finished
     - Reset and crossing mends
   * - l5-7
     - GDS, sign-off groups
     - +18.2
     - 0
     - +19.8 / +7.6
     - not read
     - 0
     - 80,579, 11,945
     - Reset and crossing mends
   * - l5-8
     - GDS, sign-off
     - +25.8
     - 0
     - +19.5 / +7.5
     - 15 (8 after repair)
     - 0
     - 80,594, 11,941
     - Reset and crossing mends
   * - l8-9
     - GDS
     - +10.0
     - 0
     - +33.7 / +11.8
     - not read
     - 0
     - 114,420, 16,026
     - Reset and crossing mends
   * - l8-10
     - GDS, sign-off groups
     - +15.2
     - 0
     - +33.1 / +12.1
     - 12 (8 after repair)
     - 0
     - 114,930, 16,041
     - Reset and crossing mends
   * - l8-11
     - global route, stopped
     - not read
     - not read
     - not read
     - not read
     - not routed
     - not finished
     - Reset and crossing mends
   * - l8-12
     - GDS, sign-off groups
     - +13.7
     - 0
     - +33.3 / +12.1
     - not read
     - 0
     - 115,810, 16,120
     - Reset and crossing mends
   * - l8-13
     - GDS, sign-off
     - +10.8
     - 0
     - +30.5 / +11.9
     - 63 (54 after repair)
     - 0
     - 115,250, 16,035
     - Reset and crossing mends
   * - l5-9
     - detailed route, stopped
     - not read
     - not read
     - not read
     - 22 (8 after repair)
     - not read
     - not finished
     - MBIST status in the core reset
   * - l5-10
     - GDS, sign-off
     - +11.3
     - 0
     - +20.7 / +6.2
     - 22 (6 after repair)
     - 0
     - 80,053, 12,086
     - MBIST status in the core reset
   * - l8-14
     - detailed route, stopped
     - not read
     - not read
     - not read
     - 15 (16 after repair)
     - not read
     - not finished
     - MBIST status in the core reset
   * - l8-15
     - route check, failed
     - -1.6
     - -1.6
     - +34.5 / +12.2
     - 15 (8 after repair)
     - 0
     - not read
     - MBIST status in the core reset
   * - l8-16
     - GDS, sign-off
     - +14.1
     - 0
     - +34.5 / +12.2
     - 15 (8 after repair)
     - 0
     - 112,940, 15,957
     - MBIST status in the core reset
