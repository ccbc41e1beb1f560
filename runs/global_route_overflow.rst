Global route overflow
=====================

The global router counts gcell edges whose use exceeds their reduced
capacity (the capacity left after the reserve that the detailed router
keeps for pin access). Every such edge here still had free physical tracks,
and detailed routing finished with no violation in every run below. The
counts are the router's own lines (``GRT-9010``) in the global-route log, and
the per-layer split is from ``make congestion-picture``, which also draws the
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
in those gcells belong to the near-match unit. No further attempt was run, so
the item stays open in ``signoff/pending`` with this figure. The next step that
the picture supports is a lower placement density or extra cell padding over
the near-match array alone.
