Closing sign-off run
====================

The closing layout is run f13 of commit ``a9b6624``. The whole sign-off
(``signoff run signoff/guymon_dcr.toml -j 8 --record``) ran on it in 32
minutes at eight cores, wrote ``runs/signoff.csv`` and ended SIGNOFF PASS.
An earlier run on the layout of run f5 had failed the electrical check; it is
described below with the fix that followed.

Run on run f13
--------------

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  crossings    11 of 11 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  rtl          6 of 6 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        63 of 63 items passed
   PASS  corners      14 of 14 items passed
   PASS  coverage     3 of 3 items passed
   PASS  bench        17 of 17 items passed
   PASS  routing      6 of 6 items passed
   PASS  macros       23 of 23 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  power        5 of 5 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  26 of 26 items passed
   PASS  clocks       33 of 33 items passed
   PASS  sdc          31 of 31 items passed
   PASS  goals        2 of 2 items passed
   SIGNOFF PASS guymon_dcr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst paths:

.. code-block:: text

   setup/func/SS  0.030751 ns  u_entropy.u_scan.g_bin[2].u_log2.log2_value[6] to u_entropy.u_scan.g_bin[2].u_mult.partial_q[37]
   hold/func/SS   0.01698 ns   thru_in_valid to u_thru.stage1_valid_q
   hold/func/FF   0.008502 ns  u_result.total_q[1] to u_result.samples_q[2]/SI
   hold/shift/TT  0.014805 ns  u_thru.stage1_data_q[381] to u_thru.stage1_data_q[391]/SI
   slew/func/SS   0 pins over; worst hold22407/Y 0.2867 ns (at most 0.32)
   port_skew/func/SS/clk  0.022035 ns (at most 0.034)

Setup now ends in the scan's multiplier, whose partial products are the
known risk of the adder tree, and no longer in the near-match array, which the
placer spread. The worst hold paths are scan-in pins of neighbouring flops
and the through bus's input port, all above the 7.6 ps of run10.

Figures of this run: setup +30.8 ps and hold +8.5 ps over all modes and
corners, cell area 11,968 um2, die 31,056 um2 (the specification's goal is at
most 31,100), 1.00 beat a cycle, 103.56 mW at full load, drop VDD 1.66% and
VSS 2.07% at full-load power.

``make power-ir`` on the same layout (three threads, 13 to 15 minutes a
workload):

.. code-block:: text

   run                        window_ns  cells_mw macros_mw  total_mw  drop per rail
   guymon_dcr.power_full         4177.2     82.09     21.47    103.56  VDD 1.66%, VSS 2.07%
   guymon_dcr.power_quarter      4175.2     28.86      5.32     34.18  VDD 0.76%, VSS 0.98%
   guymon_dcr.power_idle         1360.0      5.50      0.00      5.50  VDD 0.53%, VSS 0.58%

What changed from run f5
------------------------

The first closing run, on the layout of run f5 (flow of commit ``dd88cdc``),
ended SIGNOFF FAIL on the electrical check alone, with setup +20.8 ps and
hold +4.0 ps:

.. code-block:: text

   FAIL  electrical   12 of 19 items passed
   slew/func/SS  2 pins over; worst hold17315/Y 0.6148 ns (at most 0.32), hold18594/Y 0.3983 ns
   slew/func/TT  1 pins over; worst hold17315/Y 0.3871 ns (at most 0.32)
   port_buffers  1 ports meet logic with no buffer or pad between: fp_valid

The two hold buffers came from the hold repair after global routing, after
which no slew repair ran, and the port buffer of ``fp_valid``, an input of the
reorder buffer's clock-gate enable, was taken out by the repairs after
placement. Hold at +4.0 ps was also below run10's +7.6 ps, on the input port
``ing_tdata[55]`` at FF. Three changes followed:

- Commit ``decd7f1``: a hook after global routing buffers ``fp_valid`` in
  front of its loads, repairs slew and capacitance with a 20% margin once the
  stage's hold buffers are in, and repairs setup, hold and setup again.
- Commit ``a9b6624``: the route stage gets an ECO round on the routed
  database. It extracts the wires, repairs hold with 12 ps of margin (364 hold
  buffers, 735 nets routed again with no router violation) and writes the
  database back before the finish.
- Commit ``a9b6624``: the placer's routability target goes from 0.9 to 0.8
  (record "Global route overflow").

Before the ECO round, a hold margin of 16 ps in the global-route hook was
tried (run f12). The repair reported no room in the rows for more hold cells
near the short endpoints, and the flow's hold at FF reached only +5.8 ps, so
the hook went back to the flow's 10 ps and the round on the routed database
took over.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run f5
     - Run f13
   * - Setup, sign-off
     - +20.8 ps
     - +30.8 ps
   * - Hold, sign-off
     - +4.0 ps
     - +8.5 ps
   * - Electrical
     - fail (3 pins, 1 port)
     - pass
   * - Cell area
     - 11,999 um2
     - 11,968 um2
   * - Global route overflow after repair
     - 31
     - 6
   * - Full-load power
     - 101.86 mW
     - 103.56 mW

The full-load power rose by 1.7%. The 364 hold buffers of the ECO round and
the higher SLVT share (6.5% to 11.4% of cells), which the timing repair of
the spread array chose, both add power; how the rise splits between them was
not measured.

Release run
-----------

``signoff run signoff/guymon_dcr.toml -j 8 --release`` ran on commit
``8382d04`` (the same layout, rebuilt from the committed files with an equal
DEF) in 26 minutes:

.. code-block:: text

   PASS  goals        2 of 2 items passed
   PASS  record       22 of 22 items passed
   SIGNOFF PASS guymon_dcr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The run passed with two project rows in ``signoff/pending`` (the global
route overflow and the hand-off model's ``ahb_hrdata[0]`` arc). The command
judges only its own checks, so those items stay open outside its verdict.

Clean checkout
--------------

``make signoff`` ran on a fresh clone of commit ``60ca5f3`` with an empty
build folder, at the default four threads for the layout and eight for the
sign-off command. It rebuilt every stage, and the final DEF came out equal to
the one of the closing run (same SHA-256). It took 70 minutes:

.. code-block:: text

   SIGNOFF PASS guymon_dcr: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   guymon_dcr.power_full      82.09  21.47  103.56  VDD 1.66%, VSS 2.07%
   guymon_dcr.power_quarter   28.86   5.32   34.18  VDD 0.76%, VSS 0.98%
   guymon_dcr.power_idle       5.50   0.00    5.50  VDD 0.53%, VSS 0.58%
   xcheck: PASS RTL (LANES=5), 10 control outputs known after the resets and the init sequence
   scan-shift: PASS 16 chains of 296 to 835 flops (12811 in all)
   slvt: PASS SLVT share 11.40% of 80254 standard cells
   power: PASS idle 6.5% (limit 15%) and quarter 35.0% (limit 40%) of full-load standard-cell power 84.30 mW at TT
   FAIL clock to output, early of ahb_hrdata[0] at slow within 5 ps: model 350.2 ps, block 359.0 ps
   check_views: 106 passed, 1 failed

Every figure equals the one of the closing run and the README. The lock
check had nothing to compare, since the clone has no locked copy beside it.
The target exits non-zero on the one hand-off comparison that is listed in
``signoff/pending``.
