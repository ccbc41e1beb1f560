Index-off ECO
=============

Release 1.1 adds the index-off control (INDEX_CTRL.OFF, STATUS bit 6,
descriptor bit 5, new ID and IDCODE revisions) as a functional ECO on the
routed database of release 1.0, the layout of run f13. Release 1.0's RTL,
scripts and layout are unchanged and still rebuilt by ``make``. The RTL and
bench changes are patches in ``eco/index_off/``, which ``make eco-sources``
applies to a copy; ``make eco-layout`` runs the ECO stage
(``flow/eco_index_off.tcl``) on a copy of release 1.0's final database, and
``make eco-signoff`` signs the result off with
``signoff/guymon_dcr_index_off.toml``. Every figure below is from runs on
commit ``0cc45fb`` or later at eight threads, unless a line says otherwise.

.. image:: images/index_off_eco_cells.png
   :width: 100%

The ECO's cells and the macros, drawn by ``make eco-layout``
(``flow/eco_index_off_picture.tcl``). Most of the new logic sits by the
reorder buffer in the north-east; the small groups in the south-west are the
register file's read multiplexer and address decode.

The change
----------

The patched RTL was synthesised with release 1.0's script and settings:
65,698 cells against 65,343, and 12,968 registers against 12,896. Synthesis
also re-factored logic that the change does not touch, so a structural
compare alone found 4,223 changed points. ``scripts/eco_compare.py`` matches
nets by a signature of their cone and 8,192 random patterns (with a small
decision diagram for nets that are almost constant), and binds the patch to
the netlist of the routed database.

.. code-block:: text

   compare points: 18294 in the new netlist, 143 changed, 72 new
   changed by kind: gate 67, macro 1, port 4, register 71
   new registers: 72
   new gates against the target: 755
   inputs matched by function, not structure: 380

The changed points are the 64 leaf clock-gate enables of the reorder buffer's
entry flags and three other gate enables, the 64 ``reply_done_q`` inputs, the
request pointer, the address decode and pending flag of the register file, two
bits of the TAP's IDCODE load, the fingerprint memory's enable, and the ports
``ahb_hrdata[0]``, ``[1]``, ``[6]`` and ``desc_data[5]`` (a tie cell in 1.0,
now a flop with a port buffer). The compare stops with no patch when a
register of the old netlist is missing (``make eco-compare-check``, in CI).

The ECO stage
-------------

The stage creates the patch cells, rewires the changed points, sweeps the
gates left without a load, swaps the new flops to scan flops on the leaf of a
sibling on the same gated clock, and stitches each ahead of the nearest scan
flop of its clock with a delay cell, so no chain gets a new end. Release 1.0
cut each clock's flops into chains along one location order (row bands, west
to east and back), so neighbouring chains meet at neighbouring flops. The
stage then moves the boundary between each pair of neighbouring chains by the
flops that the first of them lacks against the balanced length, which rewires
three pins and adds a delay cell at each moved boundary. It legalises with
every old cell LOCKED, routes incrementally, and then runs up to five repair
rounds on extracted wires, routing the touched nets after each.

Eight layout runs decided the method:

.. list-table::
   :header-rows: 1

   * - Run
     - Setup SS (ps)
     - Hold FF (ps)
     - Cells added, removed, resized
     - What changed
   * - release 1.0 (f13)
     - +25.8
     - +8.7
     -
     -
   * - eco1
     - -55.1 (20 endpoints)
     - +4.5
     - 1,198, 286, 0
     - patch as synthesised, old cells locked and dont_touch
   * - eco2
     - +22.6
     - +8.5
     - 1,315, 286, 26
     - isolation buffers, old nets frozen but for hold endpoints, bounded
       sizing of old cells on late paths
   * - eco3
     - +24.6
     - +9.2
     - 1,295, 286, 21
     - new registers placed at their clock leaf, isolation buffers made after
       legalisation, five rounds
   * - eco4
     - +24.2
     - +9.2
     - 1,302, 280, 28
     - escaped register names, new port loads behind the port buffers
   * - eco5
     - failed
     -
     -
     - each new flop to the nearest chain with room below the balanced length
   * - eco6
     - stopped
     -
     -
     - as eco5, router calls go on after a rip-up
   * - eco7
     - +23.5
     - +8.7
     - 1,313, 280, 33
     - new flops on their nearest chain, then chain boundaries moved; wrong
       descriptors in gate simulation
   * - eco8
     - +24.0
     - +9.2
     - 1,315, 280, 30
     - boundary moves keep buffers with functional loads in place

In eco1 the path ``u_rob.request_count_q[2]`` to ``request_view_hit_q``
missed by 55 ps. The logic of that path is unchanged, but the patch hung 64
new decoders of the request pointer (the pass-over term of each entry's clock
gate) and other loads on its nets, and the repair buffered them with buffers
that the full reorder-buffer area pushed up to 25 um from their loads (about
130 ps). The patch also hung 251 loads on the core-reset net, and the new
register ``cfg_index_off`` landed 35 um from its clock gate, which put a long
wire on that leaf. The fix drives the new loads of each old net through one
isolation buffer next to its driver (207 nets, 267 buffers), keeps every old
net dont_touch in repair except old hold endpoints below release 1.0's floor,
lets the repair size only old cells on paths below release 1.0's worst setup,
and places each new register on its leaf.

The sign-off run on eco3 failed three checks, which led to eco4:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed
           fail SS: 277 of 84801 loaded nets have no or partial parasitics (unrouted or open?): eco_net_u_rob__05874_Y, ...
   FAIL  electrical   18 of 19 items passed
           fail port_buffers: 6 ports meet logic with no buffer or pad between: ahb_haddr[0], ahb_haddr[1], ahb_haddr[6], ahb_haddr[7], ahb_hsize[0] and 1 more
   FAIL  crossings    9 of 11 items passed
           fail unlisted/func: 1 crossings with no [[crossing]] entry: u_core_ctrl.u_reset_sync.stage2_q (clk) to u_regs.u_sync_core_reset.stage1_q (hclk)

The new flops had been created as ``u_rob.passed_q[54]$_DFFE_PP_`` while the
database holds its registers with escaped brackets, so DEF and SPEF read the
name as a bus bit and the timer could not find them (``STA-1650 net ... not
found``). The patch bound new loads of the register file's inputs to the port
nets, ahead of the port buffers (delay cells after release 1.0's hold repair).
The crossing is the core reset status that CR-2 of the design review added.
eco4 creates the registers with escaped names and takes the buffered net of
an input port; the crossing is listed as a synchroniser.

Figures of eco4:

.. code-block:: text

   eco: 828 cells created, 143 pins rewired, 1 port buffers
   eco: 279 dead cells removed
   eco: 72 new flops stitched into chains of their own clock
   eco: 207 nets of release 1.0 drive their new loads through 267 isolation buffers
   eco: cells added 1302, removed 280, resized 28, moved 1, nets routed again 4604
   setup/func/slow 24.2    hold/func/slow 27.4    setup/func/fast 150.6   hold/func/fast 9.2
   setup/shift/slow 1741.9 hold/shift/slow 27.9   hold/shift/fast 9.2
   unrouted_nets 0  router_violations 0  unconstrained 0 in every mode

The worst setup path at SS is ``fp_valid`` to a reorder-buffer clock gate, a
path of release 1.0, and the worst hold at FF a scan-in pin in the near-match
array. ``u_rob.request_count_q`` to ``request_view_hit_q`` now has +26.7 ps.

Chain balance
-------------

On eco4 the floorplan and scan check failed one item:

.. code-block:: text

   FAIL chains of a clock balanced: clk 834..864

All 66 new core-clock flops but two sit in the reorder buffer, and the
nearest scan flops there belong to chains 10, 11 and 12, which grew by 30, 28
and 7 flops. Release 1.0 had 834 or 835 flops on every core-clock chain, and
the balanced lengths with the new flops are 838 and 839.

eco5 sent each new flop to the nearest chain that still had room below its
balanced length, shortest distance first. The chains came out balanced, but
30 of the flops went to chains whose nearest flop was 25 to 71 um away, and
those shift wires left the reorder buffer through its most crowded gcells.
The first repair route stalled at 98 violations around (192, 80) um, 17 of
them on the new flops' output nets. The rip-up that followed raised the count
to 1,308 on the fifth and last router call, which then ripped up 607 nets and
ended, so extraction stopped on 607 unrouted nets:

.. code-block:: text

   eco: repair_route_1: router call 4 left 98 violations
   eco: repair_route_1: 79 nets at the violations routed again
   eco: repair_route_1: router call 5 left 1308 violations
   eco: repair_route_1: 607 nets at the violations routed again

The router loop had two faults, both fixed for eco6: a rip-up could follow the
last call, and the call after a rip-up, which always starts from more
violations, could trigger a second one. It now makes up to eight calls,
never rips up twice in a row and never after the last call. eco6 kept eco5's
stitch and repeated its first four calls exactly. It was stopped after the
sixth call, which left 1,047 violations, because the long shift wires were the
cause and more calls would not remove them.

eco7 kept the short stitch of eco4 and balanced afterwards by moving chain
boundaries, which rewires only flops next to each other in release 1.0's
location order. Fourteen boundaries moved, by 4 to 42 flops, and the layout
routed clean with +23.5 ps at SS in 8.5 minutes. The workload bench on its
netlist then failed:

.. code-block:: text

   ERROR 2295.340 ns: descriptor 43 (chunk length 2048) mismatch
     seen     route 1 restart 0 sketch 1 index 0 off 0 ... N 16704 E 278707
     expected route 0 restart 0 sketch 1 index 0 off 0 ... N 320 E 148915
   BENCH FAIL 5 errors

The stage had moved the first buffer on each chain's way from its last flop
to its scan output port. Release 1.0's slew repair had put buffers there that
also drive functional loads (on chain 1, ``load_slew11871`` drives six
loads besides the port's path), so those loads took a neighbouring flop's
value. The sign-off run on eco7 failed its activity bench the same way and was
stopped. For eco8 the stage walks back from the port and moves only the pin
behind the last net with another load, so what it moves serves the port alone:

.. code-block:: text

   eco: 72 new flops stitched into chains of their own clock
   eco: 14 chain boundaries moved to balance the chains
   eco: patch_route: 2809 nets routed again, 0 router violations
   eco: cells added 1315, removed 280, resized 30, moved 0, nets routed again 4212
   setup/func/slow 24.0    hold/func/slow 27.4    setup/func/fast 150.2   hold/func/fast 9.2
   setup/shift/slow 1742.0 hold/shift/slow 28.2   hold/shift/fast 9.2
   unrouted_nets 0  router_violations 0  unconstrained 0 in every mode
   PASS chains of a clock balanced: clk 15 x 838, hclk 1 x 302

The stage took 13.4 minutes at eight threads (eco4: about 25). Release 1.1
from here on is the layout of eco8.

Frozen figures
--------------

``[frozen]`` starts from release 1.0's final DEF and keeps ports, pins, pin
order, outline, placement and the clock tree. Its exceptions
(``signoff/guymon_dcr_index_off_frozen.toml``, written by ``make eco-frozen``)
are the 72 new registers, whose clock pins are new leaves, the removed cells,
and the old cells that legalisation moved after the repair sized them: seven
on eco4, five on eco8 and six on eco11. On eco4 one of the seven,
``u_rob._5687_``, moved 0.216 um and ended at its first size, because a later
round sized it back, which the stage's rule against that did not prevent. A
first sign-off run on eco4 failed frozen on that cell, whose exception was
then missing, and record, which had no rows yet; every other check passed. On
eco8 and eco11 every moved cell ends at a new size. The goals on the frozen
figures were set from the compare's size after eco1 (1,500 cells added and
6,000 nets routed again at most) and were not changed for the larger patch of
eco9 to eco11.

Sign-off
--------

``make signoff`` from a clean clone of commit ``5e979c5``, with an empty home
folder, rebuilt release 1.0 and the ECO and ran both sign-offs side by side.
The ECO's final DEF and timing report came out byte for byte those of the
working build of eco11. The release 1.1 sign-off took about 75 minutes beside
release 1.0's:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  equiv        6 of 6 items passed
   PASS  frozen       7 of 7 items passed
   PASS  crossings    11 of 11 items passed
   PASS  lvs          7 of 7 items passed
   PASS  rtl          6 of 6 items passed
   PASS  macros       23 of 23 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        63 of 63 items passed
   PASS  corners      14 of 14 items passed
   PASS  routing      6 of 6 items passed
   PASS  coverage     3 of 3 items passed
   PASS  bench        17 of 17 items passed
   PASS  power        5 of 5 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       33 of 33 items passed
   PASS  constrained  26 of 26 items passed
   PASS  sdc          31 of 31 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed
   PASS  faults       4 of 4 items passed
   PASS  record       22 of 22 items passed
   SIGNOFF PASS guymon_dcr_index_off: 30 passed; not applicable: lock, antenna, rebuilt, levels

The lock check was not applicable in the clone, which has no lock to compare
with (the summary line lists it). The record check compared against eco8's
rows of ``runs/signoff.csv``, and
every figure was within its bound. The worst paths and the frozen figures:

.. code-block:: text

   setup/func/SS  0.03075 ns  u_entropy.u_scan.g_bin[2].u_log2.log2_value[6] to u_entropy.u_scan.g_bin[2].u_mult.partial_q[37]
   hold/func/FF   0.00809 ns  u_far.f2_lookup[3]/QN to u_far.g_table[3].u_table.u_march.data_select_q/SI
   cells_added 1266  cells_removed 289  cells_resized 73  cells_moved 6  nets_rerouted 3762

The worst setup path is release 1.0's, in the scan's multiplier, at the same
slack. The worst hold path at FF is a scan-in pin in the far-match tables,
0.4 ps below release 1.0's worst and 0.7 ps below eco8's. The four faults
planted in the changed RTL (pass-over ignoring OFF, descriptor bit 5 stuck at
0, ``hresetn`` clearing INDEX_CTRL, OFF missing from the load at the end of a
core reset) each fail the bench run
``test=off_power_up,off_behind_flush,off_resets``.

The whole ``make signoff`` of that clone ran from 16:44 to 19:42 on this
machine (2 hours 58 minutes) and exited 0. Release 1.0's part gave its
README figures again: SIGNOFF PASS with 28 checks, full load 103.56 mW with
drops of 1.66% and 2.07%, the own checks passing (scan shift 16 chains of 296
to 835 flops, SLVT 11.40%, idle 6.5% and quarter 35.0% of 84.30 mW) and 274 of
274 view figures. With both sign-offs and a third run beside them the machine
used at most about 35 GB of its 47.

Release 1.1 was first signed off on eco8 (commit ``59f3568``): SIGNOFF PASS
with 30 checks, setup +30.7 ps, hold +8.8 ps, 1,315 cells added and 4,025
nets routed again, and ``signoff run --release`` PASS with 31 checks. Those
runs are superseded by eco11. A sign-off run with ``--record`` on the working
build of eco11, started beside the clean clone's two sign-offs, was killed by
the kernel for want of memory after its coverage check (three sign-off runs
and the own checks' simulations at once on 47 GB). It was run again at four
threads while the clean clone's own checks and power runs went on, and ended
after about two hours with the same figures as the clean clone's run, writing
eco11's rows of ``runs/signoff.csv``:

.. code-block:: text

   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS guymon_dcr_index_off: 30 passed; not applicable: antenna, rebuilt, levels, record

``signoff run --release`` on eco11 ran alone on eight threads on a machine
that had rebuilt release 1.0 and eco11 from commit ``0b9673f`` (the ECO
stage again gave 1,266 cells added, 289 removed, 73 resized, and +22.6 ps,
+8.6 ps). It took 65 minutes and passed with the release's bars on every
check, the lock compared this time:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 2546 s
   PASS  faults       4 of 4 items passed, 391 s
   PASS  record       22 of 22 items passed, 0 s
   figures: ... cell_area_um2=12070 power_mw=103.62 setup_slack_ns=0.03075 hold_slack_ns=0.00809 ...
   SIGNOFF PASS guymon_dcr_index_off: 31 passed; not applicable: antenna, rebuilt, levels

Its mutant draw left one survivor, mutant 111: the address condition of
lane 0's init clear stuck at 1, so that the histogram words are cleared in
every init cycle instead of the second quarter only. This is the same
change as mutant 100 of release 1.0's draw (record "Mutants"), and no port
can see it, since each word is still cleared before the readies rise.

The last ``make signoff``, from a clean clone of commit ``70812a8`` with an
empty home folder on the machine of the ``--release`` run, exited 0 after 2
hours 35 minutes (from 23:39 to 02:14). It rebuilt both final DEFs byte for
byte, and both releases gave the figures above again:

.. code-block:: text

   SIGNOFF PASS guymon_dcr: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS guymon_dcr_index_off: 30 passed; not applicable: lock, antenna, rebuilt, levels
   guymon_dcr_index_off.power_full         4177.2     82.15     21.47    103.62  VDD 1.66% (11.6 mV, limit 2.4%), VSS 2.07% (14.5 mV, limit 2.4%)
   scan-shift: PASS 16 chains of 302 to 839 flops (12883 in all) in build/eco/index_off/final/guymon_dcr.def shift 967 bits with the traced length and inversion
   slvt: PASS SLVT share 11.63% of 81231 standard cells (LVT 13881, RVT 57899, SLVT 9451), limit 25%, in build/eco/index_off/final/guymon_dcr.def
   power: PASS idle 6.5% (limit 15%) and quarter 35.0% (limit 40%) of full-load standard-cell power 84.40 mW at TT, no macro enabled at idle
   xcheck: PASS netlist build/eco/index_off/final/guymon_dcr.v with eco/index_off/rtl.patch eco/index_off/tb.patch, 10 control outputs known after the resets and the init sequence, INDEX_CTRL 0 before clk has run
   check_views: 274 passed, 0 failed

In that commit ``make signoff`` waited for both releases' views before its
two parts started. Commit ``1f8bbe9`` lets the ECO's layout and views run
beside release 1.0's sign-off again, as in ``5e979c5``; that order was not
run again from a clean clone.

Power and drop per workload
---------------------------

``make power-ir`` with the release 1.1 configuration, on eco11 inside the
clean clone's ``make signoff`` (14 to 15 minutes a workload on four threads,
beside the other runs):

.. code-block:: text

   run                                  window_ns  cells_mw macros_mw  total_mw  drop per rail
   guymon_dcr_index_off.power_full         4177.2     82.15     21.47    103.62  VDD 1.66% (11.6 mV, limit 2.4%), VSS 2.07% (14.5 mV, limit 2.4%)
   guymon_dcr_index_off.power_quarter      4175.2     28.90      5.32     34.22  VDD 0.76% (5.3 mV, limit 2.4%), VSS 0.98% (6.9 mV, limit 2.4%)
   guymon_dcr_index_off.power_idle         1360.0      5.52      0.00      5.52  VDD 0.53% (3.7 mV, limit 2.4%), VSS 0.58% (4.0 mV, limit 2.4%)

The macro figures and drops rest on typical-only SRAM views and the
specification's macro figures, so they are estimates.

Own checks
----------

``make -k eco-checks`` on eco11 in the working build (exit 0):

.. code-block:: text

   xcheck: PASS RTL (LANES=5) with eco/index_off/rtl.patch eco/index_off/tb.patch, 10 control outputs known after the resets and the init sequence, INDEX_CTRL 0 before clk has run
   scan-shift: PASS 16 chains of 302 to 839 flops (12883 in all) in build/eco/index_off/final/guymon_dcr.def shift 967 bits with the traced length and inversion
   slvt: PASS SLVT share 11.63% of 81231 standard cells (LVT 13881, RVT 57899, SLVT 9451), limit 25%, in build/eco/index_off/final/guymon_dcr.def
   power: PASS idle 6.5% (limit 15%) and quarter 35.0% (limit 40%) of full-load standard-cell power 84.40 mW at TT, no macro enabled at idle
   xcheck: PASS netlist build/eco/index_off/final/guymon_dcr.v with eco/index_off/rtl.patch eco/index_off/tb.patch, 10 control outputs known after the resets and the init sequence, INDEX_CTRL 0 before clk has run
   check_floorplan: 24 passed, 0 failed
   PASS chains of a clock balanced: clk 15 x 838, hclk 1 x 302

On eco8 the same checks had passed but for the netlist four-state check
(``unknown: ing_tready,idx_rsp_ready``), which the fix above closed.

``make eco-views eco-views-check`` on eco8:

.. code-block:: text

   240 figures compared, largest difference +1.3 ps (clock to output, late of ahb_hrdata[5], rise, at SS)
   check_views: 274 passed, 0 failed

Four-state check with clk stopped
---------------------------------

The four-state check of release 1.1 holds ``clk`` stopped until INDEX_CTRL
has been read after ``hresetn`` (review finding CR-2). On the ECO netlist
INDEX_CTRL reads 0 as required, but the core then never leaves its init:

.. code-block:: text

   xcheck: INDEX_CTRL reads 0 before clk has run
   ERROR: xcheck: core not running 1000 cycles after rst_n rose
   ERROR: xcheck: ing_tready is x after the resets and the init sequence (828.240 ns)
   ERROR: xcheck: idx_rsp_ready is x after the resets and the init sequence (828.240 ns)
   XCHECK FAIL 3 errors

A dump of the configuration handshake shows the cause. Its acknowledge flop
``u_core_ctrl.cfg_ack_q`` is not reset, because it must follow the toggle
through a core reset, and it is unknown until ``clk`` has run. The register
file leaves its reset with a send pending, so at the first ``hclk`` edge
after ``hresetn`` (31.5 ns) the send condition compares the toggle with the
unknown acknowledge, and ``u_regs.cfg_toggle_q`` becomes unknown. ``clk``
starts at 56 ns, the acknowledge copies the unknown toggle, and the loop
never resolves. The same bench on release 1.0's routed netlist (INDEX_CTRL
unmapped there) stops the same way, so the behaviour is release 1.0's and
only this power-up order shows it. The patched RTL passes because the
simulator takes an unknown condition as false.

With either power-up value of the acknowledge the handshake converges: with 0
the register file sends at once and the core takes the load during its
reset, where the reset values win, and with 1 it waits until the
acknowledge has followed the toggle. The request after the core reset then
sends the configuration again in both cases. Two diagnosis runs emulate the
two values by holding the acknowledge's synchroniser output on ``hclk`` at 0
or at 1 until ``clk`` has run (``tests/cases/xcheck_eco_cfg_ack_0.patch``
and ``_1.patch``, which force the inverted output net ``u_regs._0004_`` of
the synchroniser's second stage and release it at 80 ns). The net is named
in release 1.0's netlist and kept by the ECO, so the patches apply to every
ECO layout. The lines below are from eco8, and eco11 gave the same two
passes on the machine that rebuilt it:

.. code-block:: text

   make xcheck CHECKS_DIR=... XCHECK_NETLIST=build/eco/index_off/final/guymon_dcr.v \
     XCHECK_PATCH="eco/index_off/rtl.patch eco/index_off/tb.patch tests/cases/xcheck_eco_cfg_ack_0.patch"
   xcheck: core running 263 clk cycles after rst_n rose
   xcheck: PASS netlist build/eco/index_off/final/guymon_dcr.v with ... xcheck_eco_cfg_ack_0.patch, 10 control outputs known after the resets and the init sequence, INDEX_CTRL 0 before clk has run
   xcheck: PASS netlist build/eco/index_off/final/guymon_dcr.v with ... xcheck_eco_cfg_ack_1.patch, 10 control outputs known after the resets and the init sequence, INDEX_CTRL 0 before clk has run

The runs show the two-state outcome for these two starting values only, and
the force acts on the ``hclk`` side of the crossing, not on the flop itself,
so they did not replace the four-state check.

Configuration send held in the core reset (eco9 to eco11)
---------------------------------------------------------

The fix is in the RTL patch of release 1.1 (review row CR-4). The register
file already synchronises the core reset synchroniser's output to ``hclk``
for INDEX_CTRL (CR-2), and the send condition now includes it:

.. code-block:: text

   assign cfg_send = cfg_pending_q && core_reset_n_sync && ack_sync == cfg_toggle_q;

``rst_n`` clears that synchroniser without a clock, so nothing is sent until
the core has left its reset. With ``clk`` running in the core reset the
acknowledge takes the toggle's value before the first send. A write or the
release of ``hresetn`` during a core reset is sent once the reset has ended,
and the request after the reset sends the set again, as in 1.0. On the
patched RTL the four-state check passes (core running 263 ``clk`` cycles after
``rst_n`` rose), and the ECO's bench group (lock, design, bench) passes 17 of
17 items.

The change moved the compare to 149 changed points and 803 new gates (eco8:
143 and 755). The new synthesis also shaped the reorder buffer's pass-over
decode differently, and three layout runs followed:

.. list-table::
   :header-rows: 1

   * - Run
     - Setup SS (ps)
     - Hold FF (ps)
     - Cells added, removed, resized
     - What changed
   * - eco9
     - -144.3 (1 endpoint)
     - +9.2
     - 1,253, 287, 40
     - the patched RTL above, ECO stage as eco8
   * - eco10
     - -155.2 after round 1, stopped
     - +9.0
     -
     - the repair priced cell area at a tenth of eco9's
   * - eco11
     - +22.6
     - +8.6
     - 1,266, 289, 73
     - the compare binds new inputs to the equal net nearest its source

On eco9 one endpoint missed, the clock-gate enable of a reorder-buffer entry:

.. code-block:: text

   u_rob.request_count_q[4]/QN   88.4   426.6
   u_rob._3950_/Y (INVx1, old)   41.5   468.2
   rebuffer9030/Y (INVx1, old)   48.1   517.0
   rebuffer9031/Y (INVx1, old)   59.3   577.8
   eco_u_rob__04636/Y (AND2x2)   55.1   633.4   fanout 14
   ... four more new gates ...
   u_rob.clockgate$_140/ENA            1045.2   required 901.0, slack -144.3

The repair left it alone after its first round, with the router's message
that a few ends lay far behind all others and were set apart. eco10 tested
whether the price of cell area held it back. It did not: the repair set the
same end apart at the lower price, and eco10 was stopped after its first
round. The cause was the binding. The new AND2 took its input from
``rebuffer9031``, two inverters down a repair chain behind ``u_rob._3950_``,
whose output carries the same function. The compare ranked equal nets by
buffers only and then by name length, so the chain's copy (``net9031``) won
over ``u_rob._1330_``. It now counts inverters and buffers back to the logic
source and takes the nearest net, and for eco11 the gate reads
``u_rob._1330_`` and the other input a register output directly.

.. code-block:: text

   eco: 876 cells created, 149 pins rewired, 1 port buffers
   eco: 288 dead cells removed
   eco: 72 new flops stitched into chains of their own clock
   eco: 14 chain boundaries moved to balance the chains
   eco: 247 nets of release 1.0 drive their new loads through 299 isolation buffers
   eco: after the patch: setup slow -297.3 ps, hold slow 17.1 ps, setup fast 154.9 ps, hold fast 8.2 ps
   eco: after repair round 1: setup slow 9.1 ps, hold slow 17.0 ps, setup fast 154.3 ps, hold fast 8.7 ps
   eco: cells added 1266, removed 289, resized 73, moved 0, nets routed again 2908
   setup/func/slow 22.6    hold/func/slow 24.9    setup/func/fast 153.3   hold/func/fast 8.6
   unrouted_nets 0  router_violations 0  unconstrained 0 in every mode
   xcheck: PASS netlist build/eco/index_off/final/guymon_dcr.v with eco/index_off/rtl.patch eco/index_off/tb.patch, 10 control outputs known after the resets and the init sequence, INDEX_CTRL 0 before clk has run

The frozen exceptions were written again by ``make eco-frozen``, whose
compare of resized names now ignores the escapes of brackets (three resized
cells inside the lanes' generate block were not found before). Release 1.1
from here on is the layout of eco11.

Before and after
----------------

From the sign-off runs of ``signoff/guymon_dcr.toml`` on run f13 (closing
run, ``runs/signoff.csv``) and of ``signoff/guymon_dcr_index_off.toml`` on
eco11 (clean clone of ``5e979c5``), and the project's own checks on each layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (f13)
     - Release 1.1 (eco11)
   * - setup slack, every mode and corner
     - +30.8 ps
     - +30.8 ps
   * - hold slack, every mode and corner
     - +8.5 ps
     - +8.1 ps
   * - cell area
     - 11,968 um2
     - 12,070 um2 (+0.85%)
   * - die area
     - 31,056 um2
     - 31,056 um2
   * - synthesised cells
     - 65,323
     - 65,753
   * - wire length
     - 825,298 um
     - 847,702 um (+2.7%)
   * - timed endpoints
     - 88,455
     - 88,889
   * - power at full load
     - 103.56 mW
     - 103.62 mW
   * - throughput, ``+test=workload``
     - 6,144 beats in 6,144 cycles
     - 6,144 beats in 6,144 cycles; with OFF set and every lookup hitting
       also 1.00 beat a cycle (bench note)
   * - scan chains
     - 16, 296 to 835 flops, 12,811 in all
     - 16, 302 to 839 flops, 12,883 in all
   * - SLVT share
     - 11.4%
     - 11.63% of 81,231 cells
   * - idle and quarter load, of full-load cell power at TT
     - 6.5% and 35.0% of 84.30 mW
     - 6.5% and 35.0% of 84.40 mW
   * - hand-off views, figures within 5 ps
     - 274 of 274 (with the fixed model writer)
     - 274 of 274
   * - four-state reset check, netlist
     - pass (clk running through the resets)
     - pass, also with clk stopped through ``hresetn`` (eco11)

What was not run or is open
---------------------------

* The incremental global routes report no overflow count, so the ECO's
  overflow against release 1.0's six edges is not known; the detailed router
  finished with no violation.
* A first ``signoff run --release`` on eco11, beside the ``--record`` run,
  was stopped after 83 minutes; the run above replaced it.
* Mutant 111 of the release draw survives, as described under "Sign-off".
