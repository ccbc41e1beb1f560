Workload power
==============

The project's own power check (``make power-workloads``) ran the full-load,
quarter-load and idle benches on the routed netlist of commit ``2a88d5e`` and
read its parasitics, the functional constraints and the TT libraries. Every
pin got its activity from the bench. Standard cells only are compared, as the
specification's budgets ask; the macro figures rest on typical-only views.

.. list-table::
   :header-rows: 1

   * - Workload
     - Window (ns)
     - Standard cells (mW)
     - Share of full load
     - Budget
   * - full load
     - 4,177.2
     - 80.9
     - 1.000
     -
   * - quarter load
     - 4,175.2
     - 34.8
     - 0.431
     - 0.40, missed
   * - idle
     - 1,360.0
     - 5.7
     - 0.071
     - 0.15, met

At idle no macro enable moved: every read, write and chip enable of the 20
macros had a duty of 0. At full load the histogram contexts and position
tables were enabled in 99 to 100% of cycles, the sketch ways in 2%, the
reorder fingerprint macro in 3% and its metadata macro in 6%.

The quarter-load run was then split by unit with the same inputs (cells
whose names start with the unit's instance, macros left out):

.. list-table::
   :header-rows: 1

   * - Unit
     - Full load (mW)
     - Quarter load (mW)
     - Share
   * - near match
     - 29.08
     - 7.97
     - 0.27
   * - lanes and scan
     - 8.22
     - 5.37
     - 0.65
   * - through bus
     - 6.72
     - 1.99
     - 0.30
   * - ingest
     - 4.80
     - 1.50
     - 0.31
   * - far match
     - 2.18
     - 0.74
     - 0.34
   * - reorder buffer
     - 1.58
     - 1.54
     - 0.98
   * - other units
     - 0.92
     - 0.86
     - 0.94
   * - outside the units (clock tree, hold and repair buffers)
     - 27.4
     - 14.8
     - 0.54

The near array scales with the load, but the lanes and scan, the reorder
buffer and the clock tree outside the units do not. The miss stays in
``signoff/pending``. The same check on the synthesized netlist, without
parasitics, had read 35.4% for quarter load and 3.4% for idle; the routed
netlist adds the clock tree, the repair and hold buffers and the wire loads.

Power by cell group
-------------------

Before any change for the quarter-load miss, the same three dumps were split
by cell group (``make power-split`` after ``make power-workloads
POWER_KEEP_DUMPS=1``; routed netlist of commit ``2a88d5e`` with its
parasitics, TT). Clock buffers are counted under the gate above them, flops by
the kind of clock that they get, and hold buffers by the unit whose paths they
fix.

.. list-table::
   :header-rows: 1

   * - Cell group
     - Cells
     - Full load (mW)
     - Quarter load (mW)
     - Idle (mW)
   * - clock buffers on the free clock
     - 384
     - 4.17
     - 4.17
     - 4.17
   * - clock buffers behind a root gate
     - 557
     - 7.06
     - 6.20
     - 0.00
   * - clock buffers behind a leaf gate
     - 74
     - 0.34
     - 0.14
     - 0.02
   * - flops behind a root gate
     - 3,396
     - 7.01
     - 5.05
     - 0.00
   * - flops behind a leaf gate
     - 8,900
     - 21.75
     - 6.07
     - 0.16
   * - flops on the free clock
     - 582
     - 0.98
     - 1.03
     - 0.91
   * - root and macro clock gates
     - 40
     - 0.78
     - 0.29
     - 0.01
   * - leaf clock gates
     - 1,321
     - 6.62
     - 2.97
     - 0.40
   * - hold buffers
     - 4,301
     - 1.00
     - 0.31
     - 0.00
   * - repair buffers
     - 8,607
     - 14.79
     - 4.04
     - 0.02
   * - other unit logic
     - 49,717
     - 16.45
     - 4.59
     - 0.05
   * - total
     - 77,879
     - 80.95
     - 34.84
     - 5.73

Hold buffers are not the cause: their 4,301 cells draw 0.31 mW at quarter
load (ingest 793 cells, reorder buffer 726, through bus 666, near match 415,
lanes and scan 409, sketch 375, far match 227). What does not scale is
everything behind the root gates, and that splits by gate as follows.

.. list-table::
   :header-rows: 1

   * - Root gate
     - Buffers, flops behind it
     - Full load (mW)
     - Quarter load (mW)
   * - lanes (``u_entropy.u_root_gate``)
     - 255, 1,850
     - 6.63
     - 6.32
   * - near match
     - 89, none (506 leaf gates)
     - 1.87
     - 1.87
   * - reorder buffer
     - 52, 352
     - 1.51
     - 1.52
   * - far match
     - 25, 26
     - 0.47
     - 0.47
   * - scan
     - 90, 1,140
     - 3.55
     - 1.05

The lane, near, reorder-buffer and far gates are open in every cycle at
quarter load. Their enables are the units' pending work, the OR of every
pipeline stage's valid, and with a beat every fourth cycle and four or more
stages some stage is always valid. The 1,850 lane flops behind the lane gate
load on every edge, with no enable of their own, so synthesis gave them no
leaf gates. In the reorder buffer, the 320 per-entry flags sit directly behind
its gate, which stays open while any entry is in use, and the fingerprint and
reply capture registers load in every cycle that their ready is high. The scan
gate does close between chunks.

Attempts on the quarter-load miss
---------------------------------

One design change was made for the miss: finer clock gating in the lanes,
the near and far match units and the reorder buffer (stage gates whose enable
is the previous stage's registered valid, the lanes' stage registers behind
leaf gates, the reorder buffer's per-entry flags and capture registers clocked
only when written). It is described in the clock gating section of the
specification and reviewed in the design review table. The full-load bench
was not changed; the full-load figure moved by 1.7 mW because the new gates
and the closing layout's clock tree and repair differ.

.. list-table::
   :header-rows: 1

   * - Layout (routed netlist with its parasitics, TT)
     - Full load (mW)
     - Quarter load (mW, share)
     - Idle (mW, share)
   * - before: run10, RTL of commit ``2a88d5e``
     - 80.9
     - 34.8, 0.431
     - 5.7, 0.071
   * - attempt 1: integration layout of the finer gating, old flow
     - 82.70
     - 29.69, 0.359
     - 5.50, 0.067
   * - layout of run f5, commit ``dd88cdc``
     - 82.60
     - 28.73, 0.348
     - 5.69, 0.069
   * - closing layout, run f13, flow of commit ``a9b6624``
     - 84.30
     - 29.49, 0.350
     - 5.48, 0.065

On the integration layout the split by cell group showed where the saving
came from: the clock buffers behind root gates fell from 6.20 to 3.24 mW at
quarter load, and the subtree of the lane root gate, which had been open in
every cycle, was gone. The closing figures come from ``make power-workloads``
on ``build/flow/final/guymon_dcr.v`` and its SPEF; macro enable duties at
quarter load are 0.24 to 0.25 on the histogram contexts and position tables,
and 0.00 for every macro at idle. The check passes, and its row left
``signoff/pending``.

The closing layout (run f13) adds the ECO round's 364 hold buffers and a
higher SLVT share, and its full-load figure rose by 2.1% over run f5 with the
same RTL and benches. The ratios stayed within half a point:

.. code-block:: text

   power: quarter  standard cells  29.490 mW ( 35.0% of full load), macros  30.200 mW, over 4175 ns
   power: idle     standard cells   5.477 mW (  6.5% of full load), macros   2.580 mW, over 1360 ns
   power: PASS idle 6.5% (limit 15%) and quarter 35.0% (limit 40%) of full-load standard-cell power 84.30 mW at TT, no macro enabled at idle

The macro column of this check is the SRAM views' own Liberty power, which
is not the specification's figure; the sign-off power run scales that figure
by each workload's enable duty instead.
