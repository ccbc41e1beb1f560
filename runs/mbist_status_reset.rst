MBIST status in the core reset
==============================

Release 1.5 clears the core's two held MBIST status words in the core reset
and lays both blocks out afresh with that change: ``guymon_dcr`` in release
1.0's outline and settings (``make lanes5-final``) and ``guymon_dcr_lanes8``
with its spares and revision ties (``make lanes8-final``). Every run below is
at four threads. Runs l5-10 and l8-16 (flow of commit ``c7f97bc``) are the
release layouts.

The fault
---------

The MBIST status reaches the register file and the TAP as held words, each
loaded on a change of a synchronised toggle. Release 1.4's core reset
returned the toggles to 0 but kept both words, and the register file's
acknowledge has no reset. A receiver whose clock did not run through the core
reset never saw it, and once its clock ran again the difference between
toggle and acknowledge loaded the held word: the last word sent before the
reset, or at power-up a word that was never sent. Two sequences showed it
at both sizes (design review row RX-9):

.. list-table::
   :header-rows: 1

   * - Sequence
     - What release 1.4 reads
   * - An MBIST run ends, ``hclk`` and ``tck`` stop, ``rst_n`` is low for 16
       to 40 ``clk`` cycles, and ``hclk`` restarts 300 to 1,000 cycles later
     - STATUS 0x24 in the reads ending at the third and fifth ``hclk`` edges
       after the restart, 0 from the seventh; the TAP captures 0x0000_0001
       at the fourth ``tck`` edge
   * - Power-up with ``hclk`` late and ``hresetn`` released at its first to
       third edge, STATUS read from the second cycle, no MBIST run
     - 0x38 at seed 27; 11 of seeds 1 to 200 fail at each size

The register file's own clear of its copy, release 1.4's mend for the
``clk``-late power-up, acts only while ``hclk`` runs through the core reset.
The core now clears both held words with their toggles, so that the load
that the change of toggle makes takes a cleared word, whenever the receiving
clock next runs.

The bench
---------

The bench patch of release 1.5 (``crossing/tb_mbist_status.patch``) lets
``hclk`` and ``tck`` stop and restart on their grid, adds the power-up order
``hclk_late_quick`` (``hresetn`` released at the first to third ``hclk``
edge, STATUS read from the second cycle after it) and the scenario
``mbist_reset``, which runs the first sequence at 680/2,724 ps and again at
996/5,222 ps. The register file loads the word of the reset at the third
``hclk`` edge after the restart, so the read that ends there is exempt and
every later one must show the MBIST bits at 0. The TAP's capture at the
fourth ``tck`` edge must read 0. The TAP run of both configurations became
``+test=tap,mbist,mbist_reset +power_up=hclk_late_quick`` with seed 27, one
of the 11 seeds in 200 that fail release 1.4 at both sizes.

.. list-table::
   :header-rows: 1

   * - Check in that run
     - Release 1.4, five and eight lanes
     - Release 1.5, five and eight lanes
   * - STATUS at the quick power-up
     - fail (0x38)
     - pass
   * - STATUS after the restart, both clock pairs
     - fail (0x24 at edge 5)
     - pass
   * - TAP capture after the restart, both clock pairs
     - fail (0x0000_0001)
     - pass
   * - The other 11 runs
     - pass
     - pass, with output equal to the bench without the patch

On 200 seeds of the quick power-up release 1.5 failed none at either size.
The two fault entries ``crossing_mbist_status_word_kept`` and
``crossing_tap_status_word_kept`` put back the old held word on one side each,
and each fails the TAP run at both sizes. Case A passed once at ``LANES = 9``
on a scratch copy, and failed there on the old RTL. The run takes about 40 us
of simulation against 29 us before.

Layout runs
-----------

* l5-9 and l8-14: the change alone, in the flow of release 1.4. The global
  routes ended 8 and 16 edges over the reduced capacity after repair. At
  five lanes that is above release 1.0's 6 (run f13), at eight lanes under
  release 1.3's 21 (run l8-8). Both runs were stopped in detailed routing. The stage's last step is one incremental route around
  the gcells still over capacity. On the database of l5-9, three more such
  rounds took the count to 6 (after the first of them, the next two changed
  nothing), and the stage now runs them (l5-10: 22 at the first route, 6 after
  repair; l8-15: 15 and 8).
* l8-15: the route check read setup -1.6 ps at SS from ``thru_in_data[474]``
  to its stage-1 flop, behind four delay cells of the earlier hold repairs
  with 64.8 ps of hold slack at FF::

      route check: setup func slow -1.6 ps thru_in_data[474] -> u_thru.stage1_data_q[474]$_DFFE_PP_/D
      hold36531/Y (HB2xp67)  57.4   input3382/Y (HB1xp67)  21.9
      hold23620/Y (HB2xp67)  52.9   hold31704/Y (HB3xp67)  86.0

  The 40 worst setup endpoints at SS were all such input port paths
  (``thru_in_data``, ``idx_rsp_ref``), with 48 to 69 ps of hold slack at FF
  against the route round's margin of 12. The route round now makes each
  delay cell on the late path of an endpoint under the setup margin faster,
  one size at a time down to a plain buffer, and takes a step back where the
  worst hold path through the cell would fall under the margin (l8-16: 612
  cells on 118 endpoints, route check setup +14.1 ps, hold +12.2 ps at FF).
  At five lanes no endpoint is under the margin, and l5-10 was built again
  with that round: the final DEF came out the same.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (l5-8)
     - l5-10
     - Release 1.4 (l8-13)
     - l8-16
   * - Setup at SS after routing (ps)
     - +25.8
     - +11.3
     - +10.8
     - +14.1
   * - Hold at SS / FF after routing (ps)
     - +19.5 / +7.5
     - +20.7 / +6.2
     - +30.5 / +11.9
     - +34.5 / +12.2
   * - Cells, cell area (um2)
     - 80,594, 11,941.1
     - 80,053, 12,086.2
     - 115,250, 16,035.2
     - 112,940, 15,956.6
   * - SLVT share
     - 8.5%
     - 6.1%
     - 10.9%
     - 8.9%
   * - Global-route overflow, first route (after repair)
     - 15 (8)
     - 22 (6)
     - 63 (54)
     - 15 (8)
   * - Router violations
     - 0
     - 0
     - 0
     - 0

The edges left over are one track each with free physical tracks: at five
lanes two on M2 and four on M6 east of the die centre, at eight lanes four on
M2, two on M3 and two on M4 (``runs/images/global_route_l5-10.png`` and
``global_route_l8-16.png``, drawn by ``make lanes5-congestion-picture`` and
``lanes8-congestion-picture``; ``global_route_l5-8.png`` and
``global_route_l8-13.png`` show release 1.4's). Global routing without
overflow stays open at both sizes.

Both layouts were built again from an empty build folder with the flow of
commit ``c6bcb73`` (``make BUILD=... lanes5-final lanes8-final``), and the
final DEFs came out byte for byte the same (SHA-256 ``69f713cfe54c1705...``
and ``ec5182df5d43ee3a...``).

Sign-off
--------

``signoff run --record --only`` the layout groups (size, placement, routing,
slack, electrical, power, sdc, constrained, exceptions, goals) wrote the
figures of both layouts to ``runs/signoff.csv`` (commit ``8b690ba``). The
bench figures did not change. Then ``signoff run --release`` ran every group
on each layout, at six and eight threads side by side, in 111 and 91 minutes:

.. list-table::
   :header-rows: 1

   * - Figure
     - l5-10 (``guymon_dcr_lanes5``)
     - l8-16 (``guymon_dcr_lanes8``)
   * - Verdict of ``--release``
     - SIGNOFF PASS, 30 checks, faults 11 of 11, record 22 of 22
     - SIGNOFF PASS, 30 checks, faults 12 of 12, record 22 of 22
   * - Setup, hold over every mode and corner
     - +12.8 ps, +6.7 ps (release 1.4: +30.0, +7.6)
     - +13.2 ps, +11.6 ps (release 1.4: +2.6, +11.1)
   * - Worst slew at SS
     - 0.311 ns (``u_rob.clockgate$_207/SE``)
     - 0.282 ns
   * - Power at full load (TT)
     - 102.16 mW
     - 142.96 mW
   * - Static drop at full load, VDD / VSS
     - 1.67% / 2.02%
     - 1.89% / 1.97%
   * - Gate simulation, coverage
     - 24 of 24; lines 100%, branches 98.9%
     - 24 of 24; lines 100%, branches 98.9%
   * - Mutant survivors (bars pass)
     - 23, 111
     - 23, 93, 111

The five-lane setup margin fell from +30.0 to +12.8 ps with the new
placement. The worst path is the input port ``idx_rsp_valid`` into the
reorder buffer's ``reply_ready_q``, with 12.8 ps in hand. It passes.

Power and drop per workload, full load from the release runs and quarter
load and idle from ``signoff run -D workload=... --only power,ir`` on the
same layouts (``scripts/power_ir_table.py``)::

    run                                  window_ns  cells_mw macros_mw  total_mw  drop per rail
    guymon_dcr (full, release run)          4177.2     80.69     21.47    102.16  VDD 1.67% (11.7 mV, limit 2.4%), VSS 2.02% (14.2 mV, limit 2.4%)
    guymon_dcr.power_quarter                4175.2     28.34      5.32     33.66  VDD 0.79% (5.5 mV, limit 2.4%), VSS 1.00% (7.0 mV, limit 2.4%)
    guymon_dcr.power_idle                   1360.0      5.60      0.00      5.60  VDD 0.56% (3.9 mV, limit 2.4%), VSS 0.60% (4.2 mV, limit 2.4%)
    guymon_dcr_lanes8 (full, release run)   4177.2    112.48     30.47    142.96  VDD 1.89% (13.2 mV, limit 2.4%), VSS 1.97% (13.8 mV, limit 2.4%)
    guymon_dcr_lanes8.power_quarter         4175.2     37.88      7.54     45.42  VDD 0.77% (5.4 mV, limit 2.4%), VSS 0.83% (5.8 mV, limit 2.4%)
    guymon_dcr_lanes8.power_idle            1360.0      6.35      0.00      6.35  VDD 0.42% (3.0 mV, limit 2.4%), VSS 0.41% (2.9 mV, limit 2.4%)

Own checks
----------

On the final DEFs and netlists of l5-10 and l8-16:

* floorplan and scan check: 25 of 25 passed at five lanes, 38 of 38 at eight
  (worst spare reach 14.15 um);
* scan shift: 16 chains of 304 to 839 flops (12,887) and of 304 to 975
  flops (14,917), each shifting with its traced length and inversion;
* SLVT share: 6.11% of 80,053 cells and 8.93% of 112,940, against 25%;
* four-state reset check, in both orders, on the patched RTL and the final
  netlist of each block: every control output known after the resets;
* workload power on the routed netlists with parasitics (``make
  lanes5-checks``, ``make lanes8-checks``): idle 6.8% and quarter 34.9% of
  83.00 mW at five lanes, idle 5.5% and quarter 33.5% of 115.80 mW at
  eight, no macro enabled at idle;
* views written and read back (``make lanes5-base-views
  lanes5-base-views-check`` and the same for ``lanes8``, on the rebuilt
  layouts): 274 of 274 figures each.

A clean clone of commit ``c6bcb73`` passed ``make ci``, the command of
``.ci/run``, in 1,570 s, with sign-off runs sharing the machine.

Not run or not caught
---------------------

* The review of the mend found three faults on the TAP side that release 1.5
  does not mend in the RTL (design review rows RX-10 to RX-12): the TAP's
  copy has no view of the core reset, a capture at the third ``tck`` edge
  after a restart takes the old word, and a ``rst_n`` glitch shorter than a
  ``clk`` period can leave the TAP's word stale. The interface document and
  the integration notes state these limits. The bench checks the TAP only
  after the reset, and no run holds ``rst_n`` low for less than 8 cycles.
* The fault ``crossing/faults/release_not_delayed.patch`` still fails no
  bench run, and mutant 23 survives (see the record "Reset and crossing
  mends").
* ``make signoff`` from a clean clone was not run. Each block was laid out
  and signed off one stage at a time in the working build.
* Release 1.4's layouts (l5-8, l8-13) were not built again; they build at
  commit ``9938944``.
