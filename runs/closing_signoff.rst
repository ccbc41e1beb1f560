Closing sign-off run
====================

The whole sign-off (``signoff run signoff/guymon_dcr.toml -j 8 --record``)
ran on the closing layout, run f5 of commit ``dd88cdc`` (layout files built at
commit ``293377f``, whose flow is the same). It took 32 minutes at eight cores
and wrote its figures to ``runs/signoff.csv``. Its verdict was SIGNOFF FAIL,
on the electrical check alone; the summary lines:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  grid         7 of 7 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  crossings    11 of 11 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  coverage     3 of 3 items passed
   PASS  rtl          6 of 6 items passed
   PASS  power        5 of 5 items passed
   PASS  bench        17 of 17 items passed
   PASS  parasitics   3 of 3 items passed
   FAIL  electrical   12 of 19 items passed
   PASS  slack        63 of 63 items passed
   PASS  corners      14 of 14 items passed
   PASS  macros       23 of 23 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  clocks       33 of 33 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  26 of 26 items passed
   PASS  sdc          31 of 31 items passed
   PASS  goals        2 of 2 items passed
   SIGNOFF FAIL guymon_dcr (not signed off): 27 passed; failed: electrical

The electrical failures:

.. code-block:: text

   slew/func/SS  2 pins over; worst hold17315/Y 0.6148 ns (at most 0.32), hold18594/Y 0.3983 ns
   slew/func/TT  1 pins over; worst hold17315/Y 0.3871 ns (at most 0.32)
   (the same in shift and BIST)
   port_buffers  1 ports meet logic with no buffer or pad between: fp_valid

Figures of this run: setup slack +20.8 ps and hold slack +4.0 ps over all
modes and corners, cell area 11,999 um2, die 31,056 um2 (the specification's
goal is at most 31,100), 1.00 beat a cycle, 101.86 mW at full load, drop VDD
1.72% and VSS 1.96% at full-load power. Both failures are listed in
``signoff/pending``: the two hold buffers come from the hold repair after
global routing, after which no slew repair runs, and the port buffer of
``fp_valid``, a new input of the clock-gate enable in the finer gating, is
lost in the repairs after placement. Hold at FF (+4.0 ps) is below run10's
+7.6 ps.

``make power-ir`` on the same layout (three threads, about 15 minutes a
workload):

.. code-block:: text

   guymon_dcr.power_quarter: power pass, ir pass
     sequential 8.31 mW, combinational 9.00 mW, clock 10.78 mW, macro 5.32 mW
     VDD 0.662%, VSS 0.892%
   guymon_dcr.power_idle: power pass, ir pass
     sequential 1.04 mW, combinational 0.10 mW, clock 4.53 mW, macro 0.00 mW
     VDD 0.440%, VSS 0.516%
