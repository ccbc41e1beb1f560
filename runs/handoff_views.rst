Hand-off views
==============

The top level takes guymon-dcr as a hard block: a GDS, a LEF abstract, a
Liberty model of the functional mode at SS, TT and FF, the gate-level netlist,
SPEF at each corner and the constraints of each mode. ``make views`` writes
them from the closing layout, run f13 (80,254 cells and 20 macros, flow of
commit ``a9b6624``, the layout of the README's table), and ``make
views-check`` reads each one back in the tool that consumes it. Both were run
on that layout at commit ``8382d04`` with four threads. ``make
views-check`` failed on one of its 107 figures, the early clock-to-output of
``ahb_hrdata[0]`` at SS (see "Model against block"); the earlier views of
run10 had passed all 107. The cause was found later and fixed in the view
script (see "Joint inputs in the model writer"). With the fix, the views of
the same layout pass every figure of a stricter check.

The views
---------

Every file below is written to ``build/flow/views/`` and none is committed.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Size (bytes)
     - Written by
   * - GDS
     - ``guymon_dcr.gds``
     - 140,084,492
     - the finish stage's merge, copied
   * - LEF abstract
     - ``guymon_dcr.lef``
     - 346,745
     - ``flow/views_abstract.tcl``
   * - Liberty, SS (0.63 V, 100 C)
     - ``guymon_dcr_slow.lib``
     - 5,534,402
     - ``flow/views.tcl``, SS loaded alone
   * - Liberty, TT (0.70 V, 0 C)
     - ``guymon_dcr_typical.lib``
     - 5,510,477
     - ``flow/views.tcl``, TT loaded alone
   * - Liberty, FF (0.77 V)
     - ``guymon_dcr_fast.lib``
     - 5,523,578
     - ``flow/views.tcl``, FF loaded alone
   * - Netlist
     - ``guymon_dcr.v``
     - 14,980,578
     - the finish stage, copied
   * - SPEF, SS, TT, FF
     - ``guymon_dcr_{slow,typical,fast}.spef``
     - 143,544,793 to 143,544,929
     - ``flow/views.tcl``
   * - Mode constraints
     - ``guymon_dcr_{func,shift,bist}.sdc``
     - 985,106, 1,074,171, 985,106
     - the final timing check (``write_sdc``), copied

Each Liberty library carries the corner in its name (``guymon_dcr_slow``,
``guymon_dcr_typical``, ``guymon_dcr_fast``) and holds one cell,
``guymon_dcr``. The SRAMs have one typical view, which every corner reads.
The platform's extraction rules hold a single RC model, so the three SPEF
files carry the same parasitics and differ only in the numbering of a few
internal nodes.

The models are written from a copy of the functional constraints without
``set_driving_cell``, since the driving cell would be counted into every arc,
and with the source latency set to zero, since each model counts from its
clock pin. Every corner is written in a session that loads only that corner.

Abstract
--------

The grid makes pins of the M9 straps only, and the abstract used to block
every layer in use over the whole die. We now add the M8 straps as pins of
VDD and VSS and keep the obstructions on M1 to M7, so that the top's bumps on
the 50 um checkerboard and its grid can land on either strap layer.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (commit ``ae6af51``)
     - After
   * - VDD pin shapes
     - 22 on M9
     - 22 on M8, 22 on M9
   * - VSS pin shapes
     - 21 on M9
     - 23 on M8, 21 on M9
   * - Obstructed layers
     - M1 to M9 and the six threshold implants
     - M1 to M7
   * - Liberty corners
     - SS, FF
     - SS, TT, FF

The 2,151 signal pins are all at the edge: 513 on M5 north, 649 on M5 south,
534 on M4 west and 455 on M4 east. The block is 222.912 x 139.32 um.

Read-back
---------

Each read runs in a fresh session. OpenROAD reads the kit's technology and
cell LEFs, the SRAM LEFs and the abstract, then one corner's model, and links a
wrapper with one instance of the block whose ports are wired to the top. A
second OpenROAD session for each corner reads the netlist with that corner's
libraries and SPEF. KLayout reads the GDS. ``scripts/check_views.py`` judges
the figures of all seven sessions, and a session that fails or leaves a
figure out fails the target.

.. code-block:: text

   PASS LEF signal pins match the netlist ports: 2151 pins
   PASS VDD pins on the strap layers: 22 on M8, 22 on M9
   PASS LEF obstructions on the signal layers only: M1,M2,M3,M4,M5,M6,M7
   PASS Liberty at fast has setup, hold and clock-to-output arcs: 1178 1175 1902
   PASS wrapper instance at fast has every port: 2151 pins
   PASS netlist linked at fast: 80274 instances
   PASS SPEF at fast annotates every loaded net: 0 loaded drivers unannotated, 127 drivers without loads
   PASS GDS bounding box equals the LEF size: 0.000 0.000 222.912 139.320 against 222.912 x 139.320
   gds/top_cells guymon_dcr
   gds/cells 310
   gds/empty_cells 5 fakeram7_128x64 fakeram7_64x256 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64
   FAIL clock to output, early of ahb_hrdata[0] at slow within 5 ps: model 350.2 ps, block 359.0 ps
   check_views: 106 passed, 1 failed

The 127 drivers without parasitics are full-adder and half-adder outputs that
drive nothing. The five empty GDS cells are the SRAMs, whose layouts the platform does not
ship.

We also saw the check fail. An abstract cut after line 9,000, and one cut
right after a whole pin, were both discarded by OpenROAD, and the three model
sessions stopped:

.. code-block:: text

   [ERROR ODB-0292] LEF data from .../truncated.lef is discarded due to errors
   views-check: the model read-back at slow failed

The abstract as written before this change failed the VDD and VSS pin check
and the obstruction check. A typical SPEF cut after 39,999 nets read without
error, and the judge failed it on 41,443 loaded drivers without parasitics and
on every compared port at TT. KLayout stops on a GDS cut at 5 MB with an
unexpected end of file.

Model against block
-------------------

Each session also times 13 port paths with the same constraints
(``flow/views_check.sdc``): the functional periods, clocks ideal at the pins
and propagated inside, every port delay zero, and the mode constraints'
derates. The setup and hold of an input are the period less its slack and the
negative hold slack. The clock-to-output of an output is read from its slack.
The target fails where model and block differ by more than 5 ps. Of the 78
figures, 77 differ by at most 0.9 ps. The early clock-to-output of
``ahb_hrdata[0]`` at SS differs by 8.8 ps and fails the target. A selection:

.. list-table::
   :header-rows: 1

   * - Corner
     - Port
     - Figure
     - Model (ps)
     - Block (ps)
     - Difference (ps)
   * - SS
     - ``ing_tvalid``
     - setup
     - 0.8
     - 0.6
     - +0.2
   * - SS
     - ``idx_rsp_valid``
     - setup
     - -77.3
     - -77.4
     - +0.1
   * - SS
     - ``thru_in_data[0]``
     - setup
     - -124.0
     - -124.1
     - +0.1
   * - SS
     - ``ahb_hwrite``
     - setup
     - -22.7
     - -22.7
     - +0.0
   * - SS
     - ``ing_tready``
     - clock to output, late
     - 550.0
     - 549.8
     - +0.2
   * - SS
     - ``desc_valid``
     - clock to output, late
     - 509.9
     - 509.6
     - +0.3
   * - SS
     - ``ahb_hrdata[0]``
     - clock to output, late
     - 668.3
     - 667.4
     - +0.9
   * - SS
     - ``ahb_hrdata[0]``
     - clock to output, early
     - 350.2
     - 359.0
     - -8.8
   * - TT
     - ``ahb_hrdata[0]``
     - clock to output, early
     - 249.3
     - 251.0
     - -1.7
   * - TT
     - ``ing_tready``
     - clock to output, late
     - 399.4
     - 399.1
     - +0.3
   * - FF
     - ``ing_tvalid``
     - hold
     - 109.8
     - 109.8
     - +0.0
   * - FF
     - ``idx_rsp_valid``
     - hold
     - 130.7
     - 130.7
     - +0.0
   * - FF
     - ``ahb_hwrite``
     - hold
     - 61.1
     - 61.1
     - +0.0
   * - FF
     - ``ing_tready``
     - clock to output, early
     - 252.5
     - 252.5
     - +0.0
   * - FF
     - ``ahb_hrdata[0]``
     - clock to output, early
     - 189.8
     - 189.9
     - -0.1

The full table stands in ``build/flow/views/check/comparison.txt``.

The model gives ``ahb_hrdata[0]`` an earliest clock-to-output at SS 8.8 ps
shorter than the block's own timing, and 1.7 ps shorter at TT, while the
late arcs agree within 0.9 ps. Reported by transition in the same sessions,
the model's earliest arc is a falling output at 350.2 ps, while the block's
earliest falling path takes 361.2 ps (from the core-run synchronizer through
the read-data multiplexer, ``_4625_``, ``_4626_``, ``_4627_`` and the output
buffer) and its earliest path of all, 359.0 ps, is a rising one. So the
model's falling arc is 11.0 ps shorter than any falling path of the block.
The error lies on the safe side for the top, whose hold checks on that
output read up to 8.8 ps pessimistic, and it does not touch setup. Its cause
is given in the next section.

Joint inputs in the model writer
--------------------------------

The router's timer, by default, treats two inputs of one gate that sit on the
same net as switching together, and the model writer inherits that setting.
OpenSTA, which the check, the sign-off command and the top use, times each
input alone. In the read multiplexer, the OA331 ``_4625_`` has B2 and B3 on
one net (``_0063_``, the output of ``u_regs.u_sync_core_run.stage2_q``), and
A2 and A3 on another. The router gave the B2 to Y rise 24.3 ps with the
setting on and 35.2 ps with it off, and OpenSTA 35.2 ps. Before derates, the
model's early fall of ``ahb_hrdata[0]`` at SS moved from 368.7 to 380.2 ps with
the setting off, which is 361.2 ps after the 0.95 early derate, as the block
gives. The earliest arc of that port is then the rise, 359.0 ps on both sides.
Loads, clock slews, start points and unateness were checked and ruled out.

The setting reached further than bit 0. With it on, 225 tables of the SS
model differed by more than 0.05 ps, all on the pessimistic side: read-data
bits 2, 5 and 31 by 8 to 16 ps, the ``ahb_hready`` hold by 8.4 ps and the
``tms`` hold by 6.1 ps. The check had missed them, since it read only bit 0
of the read data and only the earlier of the two edges of each figure.

Fixes, at commits ``33a725b``, ``61ad49b`` and ``78d5580``:

* The model writer runs with the setting off. The command sits in the tools
  folder, and ``flow/views.tcl`` sources it before each corner's model.
* The check compares the rise and the fall of every figure on its own, and
  reads 20 ports, adding ``ahb_hready``, ``tms`` and read-data bits 2, 5, 10,
  17 and 31.

``make views`` and ``make views-check`` on the layout of run f13 (the same
netlist and SPEF as above), at commit ``78d5580``:

.. code-block:: text

   240 figures compared, largest difference +1.2 ps (clock to output, late of ahb_hrdata[5], rise, at SS)
   check_views: 274 passed, 0 failed

The check was seen to fail on bad models, each a copy of the fixed SS model
with one table edited. An early rise of ``ahb_hrdata[0]`` 10 ps later (which
the old check passed) failed at 368.5 against 359.0 ps. An early fall 10 ps
sooner failed at 351.7 against 361.2 ps, and a late rise 10 ps later at 678.6
against 667.0 ps. An SS model rewritten with the setting on failed 10 figures,
the largest ``ahb_hrdata[2]`` late rise by +16.3 ps.

``views_model_match`` has left ``signoff/pending``. The reset inputs are still
not compared: their arcs carry the constraints' delay bounds, which the
check's zero-delay comparison does not reproduce.

The router's ``write_timing_model`` keeps the constraints' 5% derates in the
input checks and leaves them out of the clock-to-output arcs, which take them
at the top as cell delays. Compared without derates, the inputs differed by
up to 24 ps (``ing_tvalid`` setup at SS and zero slews, 11.2 ps with the
derates and -9.5 ps without), so the comparison sets the same derates on both
sides. The top must therefore keep its own cell derate on the block instance
and add no second one to the input checks.

With SS and FF loaded in one session, the router's fast model came out equal
to the one-corner model on all 26 figures at FF, so the mixed clock-to-output
that other writers give could not be shown here. The judge still requires
each output's clock-to-output at FF to be below the one at SS.

Views of release 1.1
--------------------

``make views`` and ``make views-check`` now serve both releases, and
``make base-views base-views-check`` names release 1.0 alone, which the
commands above were at the time. ``make eco-views`` writes the same set from
the index-off ECO's final database (run eco4, record "Index-off ECO") into
``build/eco/index_off/views/``, with the same scripts, and ``make
eco-views-check`` reads them back. Ports, pins and budgets are those of
release 1.0. Run at commit ``ff6b246``:

.. code-block:: text

   240 figures compared, largest difference +1.3 ps (clock to output, late of ahb_hrdata[0], fall, at SS)
   check_views: 274 passed, 0 failed

Interface budgets
-----------------

The top must meet these budgets, which are taken from
``constraints/guymon_dcr_common.sdc`` and the sign-off configuration's port
entries. Delays count from the mean clock arrival at the block's registers.
Each input is driven by a BUFx4_ASAP7_75t_R, each output sees 3 fF, and the
clocks carry 20 ps of setup and 8 ps of hold uncertainty.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside delay, max / min (ps)
     - Modes
   * - ``ing_*``, ``fp_*``
     - ``clk``
     - 270 / 0
     - func, bist
   * - ``desc_*``
     - ``clk``
     - 305 / 0
     - func, bist
   * - ``idx_*``
     - ``clk``
     - 370 / 0
     - func, bist
   * - ``thru_*``
     - ``clk``
     - 340 / 0
     - func, bist
   * - ``ahb_*``, ``hresetn`` (as a bus input)
     - ``hclk``
     - 1,362 / 0 (half of 2,724)
     - func, bist
   * - ``tms``, ``tdi``, ``tdo`` (launched on the falling edge)
     - ``tck``
     - 4,000 / 0
     - all
   * - ``scan_in[0:14]``, ``scan_out[0:14]``
     - ``clk``
     - 170 / 0 (1,000 / 0 in shift)
     - all
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``hclk``
     - 681 / 0 (1,000 / 0 in shift)
     - all

The asynchronous inputs are bounded instead, with no hold check: ``rst_n``
within one ``clk`` period (680 ps), the asynchronous clear of ``hresetn``
within one ``hclk`` period (2,724 ps) and ``trst_n`` within one ``tck`` period
(20 ns). In shift mode the functional ports are not timed.

What was not run or is open
---------------------------

* ``make views`` ran on the build that ``make final`` had just made, so no
  layout stage was redone.
* The abstract has no antenna values on its pins. The top's nets into the
  block are not protected by them.
* The models cover the functional mode only. The shift and BIST modes reach
  the top as constraints alone. The writer leaves out exceptions given with
  ``-through`` or ``-to``, so arcs over the ``hresetn`` clear may be tighter
  than the block.
* 20 ports are compared, ``tms`` the only one on ``tck``, and neither reset.
  The SRAMs rest on their typical view at every corner.
* No top level has yet read these views.
