Power and drop per workload
===========================

The sign-off command's power and drop checks ran once for each workload bench
(``make power-ir``, at commit ``d9952d7``). All three read the routed run10
layout of commit ``2a88d5e`` (final DEF, sha256 ``4b6ba3daec92``), its final
netlist with extracted parasitics, the func mode and the TT corner at 0.70 V.
Each run simulates its bench on the netlist and counts activity over the
bench's own measurement window only. Every rail is fed at the same bump
lattice (48 VDD and 30 VSS points on M9), and the locked limit of 2.4% per rail
applies to each run.

We select the bench with the configuration variable ``workload`` (``full``,
``quarter`` or ``idle``), which picks one small ``[power]`` file beside the
configuration. Macro power is the specification's figure for a macro enabled
every cycle (1.5 mW two-clock, 2.5 mW single-port) scaled by the macro's enable
duty in that workload. The duties were measured by ``make power-workloads`` on
the same netlist (record "Workload power"). No macro enable moves at idle, so
the idle file names no macro figure.

Results
-------

Power is at TT in mW. Standard cells are the sequential, combinational and
clock groups together. The macro figures and the drops rest on typical-only
SRAM views and on the specification's macro figures, so they are estimates.

.. list-table::
   :header-rows: 1

   * - Workload
     - Window (ns)
     - Sequential
     - Combinational
     - Clock
     - Standard cells
     - Macros
     - Total
     - Drop VDD
     - Drop VSS
   * - full load
     - 1,669.1 to 5,846.3
     - 29.03
     - 31.23
     - 18.60
     - 78.86
     - 21.50
     - 100.37
     - 1.51% (10.6 mV)
     - 2.12% (14.8 mV)
   * - quarter load
     - 974.1 to 5,149.3
     - 11.82
     - 8.66
     - 13.59
     - 34.07
     - 5.33
     - 39.40
     - 0.68% (4.8 mV)
     - 0.89% (6.2 mV)
   * - idle
     - 347.8 to 1,707.8
     - 1.07
     - 0.09
     - 4.54
     - 5.70
     - 0.00
     - 5.70
     - 0.34% (2.4 mV)
     - 0.39% (2.8 mV)

The drop peaks at these cells:

.. list-table::
   :header-rows: 1

   * - Workload
     - VDD peak (x, y in um)
     - VSS peak (x, y in um)
   * - full load
     - ``clkbuf_leaf_57_u_near__03486_`` (24.57, 54.27)
     - ``u_thru.clockgate$_76`` (116.59, 136.62)
   * - quarter load
     - ``u_rob.u_root_gate.u_icg`` (114.48, 69.39)
     - ``clkbuf_leaf_42_clk`` (116.86, 132.84)
   * - idle
     - ``clkbuf_leaf_52_clk`` (138.78, 132.57)
     - ``clkbuf_leaf_42_clk`` (116.86, 132.84)

The macro group holds the configured figures (21.32 mW at full load, 5.28 mW
at quarter load) and the switching power of the nets that the macro outputs
drive (0.18 and 0.05 mW). At idle it is zero. The full-load drop is the one
that the limit judges, and it passes with 0.28 points to spare on VSS. Quarter
load and idle pass trivially.

Quarter load keeps 43.2% and idle 7.2% of the full-load standard-cell power in
these runs. The project's own check read 43.1% and 7.1% from its own
simulation. That check remains the judge of the specification's budgets, and
quarter load remains a miss.

Report excerpts
---------------

The command's own lines, then the items of its report (``report.json``):

.. code-block:: text

   full load
   PASS  power        5 of 5 items passed, 309 s
           note: activity is counted from 1669.06 to 5846.3 ns of the run's 5926.54
   PASS  ir           2 of 2 items passed, 432 s
   figures: power_mw=100.37
   total     100.4 mW on the run test=workload, mode func, corner TT
   annotated 100 % (at least 95), of 338848 pins
   drop/VDD  1.5127 % (at most 2.4), 10.6 mV at clkbuf_leaf_57_u_near__03486_ (24.57, 54.27)
   drop/VSS  2.1154 % (at most 2.4), 14.8 mV at u_thru.clockgate$_76 (116.586, 136.62)

   quarter load
   PASS  power        5 of 5 items passed, 309 s
           note: activity is counted from 974.1 to 5149.3 ns of the run's 5237.02
   PASS  ir           2 of 2 items passed, 437 s
   figures: power_mw=39.401
   total     39.4 mW on the run test=quarter, mode func, corner TT
   annotated 100 % (at least 95), of 338848 pins
   drop/VDD  0.67943 % (at most 2.4), 4.76 mV at u_rob.u_root_gate.u_icg (114.48, 69.39)
   drop/VSS  0.89129 % (at most 2.4), 6.24 mV at clkbuf_leaf_42_clk (116.856, 132.84)

   idle
   PASS  power        5 of 5 items passed, 308 s
           note: activity is counted from 347.82 to 1707.82 ns of the run's 1707.82
   PASS  ir           2 of 2 items passed, 449 s
   figures: power_mw=5.7046
   total     5.705 mW on the run test=idle, mode func, corner TT
   annotated 100 % (at least 95), of 338848 pins
   drop/VDD  0.34143 % (at most 2.4), 2.39 mV at clkbuf_leaf_52_clk (138.78, 132.57)
   drop/VSS  0.39457 % (at most 2.4), 2.76 mV at clkbuf_leaf_42_clk (116.856, 132.84)

Every run's clocks matched the func mode (clk 0.68 ns, hclk 2.724 ns, tck 20 ns).

Each run took 7.2 to 7.5 minutes at four threads (434, 440 and 451 s), about
22 minutes for the three. The process tree of a run peaked at 5.6 GB and its
largest process at 1.8 GB.

Changes and failures
--------------------

Before these runs the sign-off power counted the whole full-load run, reset
and drain included, at 97.2 mW. Over the window it reads 100.4 mW, and VSS drop
rose from 2.06% to 2.12%. The new power figure was written to the run table
with ``--only power,ir --record``, because it moved by more than 2%.

The first idle run ended in an error, as the sign-off command accepts a macro
figure only above zero:

.. code-block:: text

   ERROR power        0 of 1 items passed, 302 s
           error run: power.macro_mw: fakeregfile_64x64 must be a macro of the layout, with a power above zero

The idle file now names no macro figure, and the macros draw only what their
power-free views give. ``make power-ir`` failed on that run, as it must.

Not covered: glitch power (the activity comes from a simulation without cell
delays), dynamic drop, current density and real SRAM power. These figures will
change on the closing layout. ``make power-ir`` reruns all three and prints
this table's figures with the commit and the DEF hash, and it is part of
``make signoff``.
