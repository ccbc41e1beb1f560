Global route overflow
=====================

The global router counts gcell edges whose use exceeds their reduced
capacity (the capacity left after the reserve that the detailed router
keeps for pin access). Every such edge here still had free physical tracks,
and detailed routing finished with no violation in every run below. The
counts are the global router's own totals in its log (excerpts in
``tools/README.rst``), and the per-layer split is from ``make congestion-picture``, which also draws the
pictures in ``runs/images``.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist and flow
     - First route
     - After repair
     - By layer after repair (M2, M3, M4, M5, M6)
   * - base
     - finer-gating RTL, flow of commit ``72b0765``
     - 292
     - 209
     - 14, 2, 129, 1, 63
   * - f5
     - same netlist, flow of commit ``dd88cdc``
     - 74
     - 31
     - 9, 0, 17, 0, 5
   * - f6
     - f5 with two sites of padding a side on the near-match cells
     - 66
     - 11
     - 4, 0, 5, 1, 1
   * - f9
     - f5 with the post-global-route repair hook, commit ``decd7f1``
     - 74
     - 22
     - 7, 1, 9, 0, 5
   * - f10
     - f9 with the placer's routability target at an RC metric of 0.8
     - 54
     - 6
     - 0, 0, 4, 0, 2
   * - f11
     - f9 with the routability target at 0.7
     - not kept
     - 22
     - not drawn

Causes found in the base picture (``global_route_base.png``) and the fix of
each, all in commit ``dd88cdc``:

- Lane logic drawn into the west port column reached its pins only over the
  histogram context of lane 0 on M6: placement now keeps to a 6.48 um strip
  along the west edge of that column.
- Wires crossing the position-table column climbed to M6 between the table
  pairs: the pairs stand 4.32 um further apart, with a keep-out strip before
  their west faces.
- The fingerprint macro carries about 11 pins a micron on its face: its
  keep-out is twice the strip.
- The M2-to-M5 power stacks stood centred on the rails and took two M4
  tracks under every M5 strap: they now stand on the M3 and M4 tracks.
- Placement aims at a routability RC metric of 0.9, and M6, which carries no
  cell pins, keeps a 15% reserve instead of 25%.

What is left (``global_route_f5.png``): 31 edges, each over by one track, on
M2, M4 and M6 in the near-match array west of the die centre; 113 of the cells
in those gcells belong to the near-match unit. Run f6 tried the step that this picture supports: one more free site on each
side of every near-match cell in global placement (32,741 cells), through a
hook sourced before global placement::

    set_placement_padding -instances [get_cells u_near.*] -left 2 -right 2

It left 11 edges (``global_route_f6.png``), with setup at SS +10.9 ps, hold
at FF +6.6 ps and no router violation, but cell area rose from 11,999 to
12,562 um2 (4.7%), since the placer, at 87% padded utilization, raised its
target density from 0.68 to 0.88 and repair then sized the spread array up.
The hook is not part of the closing layout: it cost 4.7% of cell area for
20 edges.

The third attempt (runs f10 and f11, commit ``a9b6624``) lets the placer
find the crowded gcells itself. Its routability mode inflates cells where its
own congestion estimate is high, and stops once the RC metric of that estimate
falls under the target. At the stock-like 0.9 it stopped with the near-match
array still over capacity, so the target came down to 0.8:

.. list-table::
   :header-rows: 1

   * - Run
     - Target
     - Edges over the reduced capacity
   * - f9
     - 0.9
     - 22
   * - f10
     - 0.8
     - 6
   * - f11
     - 0.7
     - 22

Run f10 also improved the rest: setup at SS +25.8 ps (f9 +14.7), cell area
11,946 um2 (f9 12,068) and 79,890 cells, at an SLVT share of 11.5% (5.9%).
At 0.7 the inflation spread the array further than the timing-driven weights
could hold, and the route check failed hold at FF by 2.2 ps, so f11 was
dropped. The closing layout (f13) takes f10's placement and global route.

The six edges left (``global_route_f10.png``) are four on M4 and two on M6,
each over by one track with free physical tracks, in the middle of the
near-match array. Three different attempts (fixes at the causes in f5,
padding in f6, the placer's own inflation in f10) have missed the target of
no overflow, so the item stays in ``signoff/pending`` with the figure of 6.
What limits it is the horizontal demand of the history bytes, which reach
every lane's comparators across the array; only M2, M4 and M6 run
horizontally for signals, and the detailed router finishes that array with
no violation.
