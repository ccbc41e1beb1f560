guymon-dcr design review
========================

The plan was reviewed against the requirements by working concrete cases
through it: ordinary traffic, resets and mode changes, and the area, timing,
clock and power budgets. Findings DR-1 to DR-9 came from the review of the
plan and were fixed in the plan. Cases SR-1 to SR-5 came from a second review,
and all five are fixed in the design as first built. AC-1 is the architecture
change that the fix of SR-1 made, reviewed in the same way. AC-2 to AC-5 come
from the review of the finer clock gating that followed the quarter-load power
miss (stage gates in the near and far units, leaf-gated lane stages and
reorder-buffer fields); the reviewer got only the specification and the change.
IO-1 to IO-5 come from the review of the release 1.1 plan (the index-off
control), and CR-1 to CR-3 from the review of its RTL patch against the
specification, again by a reviewer who got only the specification and the
change. CR-4 was found later by the four-state reset check on the ECO netlist.
L8-1 to L8-4 come from the review of the release 1.2 plan (see Release 1.2
plan), and SP-1 to SP-5 from the review of the release 1.3 plan (see Release
1.3 plan). RX-1 to RX-4 are faults of releases 1.1 and 1.3 at the crossing
between the register file and the core, and RX-5 to RX-8 come from the review
of their mends. RX-9 is a fault of release 1.4 that release 1.5 mends, and
RX-10 to RX-12 come from the review of that mend (see Release 1.4 and 1.5
mends).

Runs named ``+test=...`` are testbench runs. The flow runs are the trial
synthesis, the floorplan IR run and the gating setup check after the clock
tree.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - At quarter load the through-bus beats of cycles 0, 4 and 8 are lost,
       because a gate enabled from the registered ingest valid is shut at the
       capturing edge. After a stream ends, the scan, a late fingerprint and a
       late reply find their gates shut and the last descriptor never leaves.
       Enable flops that reset low keep the reset from the gated units. A gate
       driven from ``idx_rsp_valid`` (about 460 ps) misses its 393 ps.
     - serious
     - Each root enable is its unit's own pending work one cycle ahead, from
       free-running capture and valid flops, ORed with the reset, the clearing
       and ``bist_active``. The through bus has leaf gates only. All gates are
       open during the core reset.
     - ``+test=quarter``, ``+test=end_of_stream``, ``+test=idle``,
       ``+test=mbist``, gating setup check after the clock tree
   * - DR-2
     - ``rst_n`` for 16 cycles in chunk 10, with fingerprints queued and
       requests outstanding. The next beat opens a fragment, each later chunk
       gets the fingerprint of the one before, and a stale reply for tag 5
       dedupes the new entry 5 to other data.
     - serious
     - ``rst_n`` resets the whole ingest pipe, so chunker and hash engine
       restart with it. The index tag carries an epoch bit, and replies of
       another epoch are dropped and counted. SR-1 adds the flush handshake.
     - ``+test=core_reset``, ``+test=rob``
   * - DR-3
     - Thresholds programmed, then ``rst_n``. The core goes back to the
       defaults while the registers read the programmed values, and writes
       made during the reset are lost.
     - serious
     - The register file sends the whole configuration at the end of each
       core reset, and the readies wait for it.
     - ``+test=core_reset``, ``+test=regs``
   * - DR-4
     - ``rst_n`` at beat 40 of an all-zero chunk leaves 40 counts in bin 0 of
       every lane, and the next random chunk reads as 5.6 instead of 7.6 bits
       a byte and goes to fast LZ. At power-up the bins hold any value, and
       position-table entries from before a reset match.
     - serious
     - After each core reset the core clears both contexts of all lanes, the
       position tables and the sketch (256 cycles) before the readies rise.
       Macro writes are blocked while ``test_mode`` is high.
     - ``+test=core_reset``, ``+test=workload`` (macro models start with
       random contents)
   * - DR-5
     - A 16-cycle core reset at full load drops 18 bus beats (1,152 bytes) of
       the compression engines' write data.
     - serious
     - The bus stages have no reset and stay clocked during the core reset.
     - ``+test=core_reset``, ``+test=workload``
   * - DR-6
     - A 64-beat chunk ends at T in context A and a 20-beat chunk runs in B
       from T + 1 to T + 20. B's scan would start at T + 21 while A's runs to
       T + 64 on the one adder tree.
     - serious
     - A scan starts at the later of its end beat plus one and the previous
       scan's last read plus one. After a short chunk, the next chunk waits
       until its context is cleared.
     - ``+test=lengths``
   * - DR-7
     - Separate 50 um grids for VDD and VSS put unlike bumps 35 um apart,
       denser than the required pitch. A true 50 um checkerboard leaves about
       7 bumps a rail, and the estimated drop is 2.6 to 4.0% against 2.4%.
     - serious
     - A 50 um checkerboard aligned over the histogram row, pad-sized feeds on
       wide M9 straps, wider M8 and M9, and an IR run at the floorplan. Spread
       the histogram rows or grow the die only if that still fails.
     - floorplan IR run, at most 2.4% on VDD and on VSS at full load
   * - DR-8
     - ``rst_n`` falls 100 ps before an edge with every valid high. The ready
       flops are still high, so a beat, a fingerprint and a reply complete
       while the logic behind them resets.
     - minor
     - Valid and ready outputs come from port flops gated with the reset.
       Since SR-2 the gate is ``port_rst``, a copy of the ``core_rst`` flop, so
       transfers stop at the edge where the core's reset takes effect. The
       first two edges after ``rst_n`` falls still transfer into a running
       core.
     - ``+test=core_reset``
   * - DR-9
     - The comparators (32,768 XNORs and their AND trees) and 4,650 known
       flops take 6,600 um2, leaving less than an inverter each for the other
       29,000 cells under the 9,000 um2 estimate.
     - minor
     - 63% counted on the netlist as first placed, scan flops included, and
       the die derived from the synthesised area by a formula. At
       ``LANES = 5`` that is 10,378 um2 of cells with scan flops and a core of
       29,510 um2.
     - trial synthesis, floorplan run
   * - SR-1
     - After two joint ``rst_n`` and ``hresetn`` resets, or two ``rst_n``
       pulses within one reply latency, the epoch is the same again. A stale
       reply passes the one-bit check and a hit dedupes the chunk to the wrong
       data.
     - serious
     - Flush handshake (``idx_flush_req``, ``idx_flush_ack``) after each core
       reset, model-checked. Fixed as first built.
     - ``+test=core_reset`` (two pulses, late stale reply), ``make model``
   * - SR-2
     - The reset synchroniser's asynchronous assertion reached the index
       engine through the valid and ready gating, between clock edges.
     - serious
     - Two plain ``clk`` flops follow the synchroniser, and all gating is
       taken from a copy of the second. Fixed as first built.
     - ``+test=core_reset``
   * - SR-3
     - The first AHB-Lite access after ``hresetn`` was lost but answered OKAY.
     - serious
     - The address phase is captured by flops reset from the raw ``hresetn``
       level, and ``ahb_hreadyout`` is low for that transfer only, until it is
       performed. Fixed as first built.
     - ``+test=fabric_reset``
   * - SR-4
     - After a core reset, a descriptor receiver that keeps running applies
       descriptors to the wrong chunks.
     - serious
     - The first descriptor after a core reset has the restart bit, and the
       integration notes give the receiver's duty. Fixed as first built.
     - ``+test=core_reset``
   * - SR-5
     - A synchronised release of ``trst_n`` put the TAP out of step with its
       host.
     - minor
     - ``trst_n`` drives the TAP's asynchronous clears directly, and TMS must
       be high while ``trst_n`` rises. Fixed as first built.
     - ``+test=tap``
   * - AC-1
     - The flush handshake adds two ports (``idx_flush_req`` out,
       ``idx_flush_ack`` in). If replies were held off until the handshake
       ended, an index engine with replies due could not drain and
       ``idx_flush_ack`` would not rise. If a fabric reset alone changed the
       core's epoch, the replies of outstanding requests would be dropped and
       their entries not released.
     - serious
     - Replies are accepted once the core runs and dropped as stale while the
       handshake is open. The core takes its epoch only from the load that
       ends its reset. The two ports are flops on the east edge with the
       index channel, inside its 370 ps budget.
     - ``+test=core_reset``, ``+test=rob``, ``+test=fabric_reset``,
       ``make model``
   * - AC-2
     - The near and far gate checks compared each stage gate's enable with the
       valid and reset that it is built from, so they held for any wiring. A
       stage-3 gate wired to the stage-2 enable would lose beats at spacings
       of 2 to 4 cycles with every assertion silent.
     - minor
     - The checks were removed. A gate on the wrong stage gives wrong near or
       far counts, which the reference model sees.
     - ``+test=lengths`` (beat spacings 1 to 6 and random); run once with the
       near stage-3 gate on the stage-2 enable, which failed
   * - AC-3
     - Histogram counts of one word at beat spacings 1, 2 and 3, with and
       without a write in between, once the write history shifts only on a
       write. Worked through; no fault.
     - none
     - At stage 1 a recorded match picks the newest write when the port is
       idle and the older one when the port writes.
     - ``+test=lengths`` (spacing sweep, repeated bytes), ``+test=workload``
   * - AC-4
     - A core reset in mid-traffic, in an idle gap and with a beat in the
       first cycle after the readies rise; ``hresetn`` alone and ``trst_n``
       alone. Worked through; no fault.
     - none
     - Every stage gate is open in reset; no changed register is reached by
       ``hresetn`` or ``trst_n``.
     - ``+test=core_reset``, ``+test=fabric_reset`` (both at quarter load)
   * - AC-5
     - Gate enables at SS after the clock tree: the stage gates see the clock
       early, and ``fp_take`` and ``reply_take`` come from ports. Estimated
       with margin; the reset term was the tightest estimate.
     - none
     - None needed.
     - the gating setup check after the clock tree and after routing (every
       one of the 1,708 gates met, stage gates by 51 ps or more) and the
       sign-off slack check
   * - IO-1
     - The engine is absent, OFF is set and chunks flow. ``hresetn`` pulses
       alone, INDEX_CTRL returns to 0 and the load at its release carries OFF
       = 0 to the core. The next sketch hit waits behind the open flush
       handshake and ``ing_tready`` falls at the 65th chunk.
     - serious
     - While the register file is in reset, INDEX_CTRL.OFF follows the core's
       synchronised value, so the load at the release and any later threshold
       write carry the value that the core uses.
     - ``+test=off_power_up,off_behind_flush,off_resets`` (``hresetn`` alone
       with a STATUS read and a threshold write right after it, 100 hits at
       one beat a cycle); fault ``index_off_hresetn_clears_index_ctrl``;
       model variant ``hresetn_clears_off`` (deadlock)
   * - IO-2
     - An ECO that copies only the changed registers' fan-in cones leaves ID,
       INDEX_CTRL, STATUS bit 6 and descriptor bit 5 as in 1.0, because
       ``ahb_hrdata`` is combinational from the read multiplexer and
       ``desc_data[5]`` is a tie cell. The per-entry pass-over flag changes 64
       leaf clock-gate enables, which are no register's data cone.
     - serious
     - The ECO rebuilds every compare point that differs between the two
       netlists: register data and enables, clock-gate enables, macro inputs
       and output ports. ``desc_data[5]`` gets a driver with a port buffer.
     - sign-off ``equiv``, ``rtl``, ``electrical`` and ``gatesim`` on the ECO
       netlist (every bench run, including ``+test=regs`` and the two index-off
       runs)
   * - IO-3
     - The engine completes the flush and then holds ``idx_req_ready`` low;
       chunk 3's request is presented when OFF is set. Passing it over would
       withdraw a presented request.
     - minor
     - A hit counts as sent once ``idx_req_valid`` rises for it; only a core
       reset clears a presented request.
     - ``+test=off_stuck_request,off_replies,off_cleared`` (request held
       unchanged, release stalls, core reset clears it); model variant
       ``withdraw_request``
   * - IO-4
     - A hit can be released without a reply and OFF can change at any time,
       which the reorder-buffer models did not cover; IO-1 is a deadlock that
       their drain check finds only with an engine that may never answer.
     - minor
     - Both models take OFF, written at any time, and an engine that may stop
       for good, before the RTL patch.
     - ``make model`` (both models pass; variants ``hresetn_clears_off``,
       ``decide_on_arrival``, ``decide_on_arrival_edge``, ``pass_sent`` and
       ``withdraw_request`` end in their errors)
   * - IO-5
     - The AHB ID moves to revision 0x02 while the IDCODE keeps version 1, so
       a station that reads only JTAG cannot tell the releases apart.
     - minor
     - IDCODE 0x2DC0_1001 (version 2).
     - ``+test=tap,mbist`` and the index-off runs, on the RTL and in gate
       simulation of the ECO netlist
   * - IO-6
     - Read literally, "decided when the request pointer reaches it" leaves a
       hit that arrived with OFF clear waiting for a flush handshake that an
       absent engine never completes; setting OFF then frees nothing and the
       buffer fills. Found by the extended protocol model.
     - serious
     - A hit is decided in the cycle in which the pointer steps over it, and
       OFF is sampled in every cycle that it waits.
     - ``+test=off_power_up,off_behind_flush,off_resets`` (hits queued behind
       the flush drain once OFF is set); model variants
       ``decide_on_arrival`` and ``decide_on_arrival_edge``
   * - CR-1
     - After a core reset the load that ends it carries OFF = 1. ``hresetn``
       alone asserts within two ``hclk`` edges of that send. The reset of the
       load toggle makes the core take a load whose held OFF had followed the
       synchronised value, still 0, and the core's OFF falls to 0.
     - serious
     - The held copy ``cfg_held_index_off`` changes only with a send, and the
       core takes no load while the register file's reset synchroniser, seen
       on ``clk``, shows the register file in reset, so the reset of the
       toggle loads nothing.
     - ``+test=off_power_up,off_behind_flush,off_resets`` (``hresetn`` while
       an INDEX_CTRL write may still be crossing, at 0 to 3 cycles after it;
       INDEX_CTRL equals STATUS bit 6 afterwards)
   * - CR-2
     - Power-up with ``clk`` not yet running, or ``hresetn`` released before
       the core reset has acted. The core's OFF is cleared only with a clock,
       so INDEX_CTRL loads an unknown value from it and the core may run with
       OFF = 1.
     - serious
     - While the core's second reset synchroniser (``u_release_sync``), which
       ``rst_n`` clears without a clock, shows the core in reset, INDEX_CTRL
       takes 0 in the fabric reset.
     - the joint-reset cases of ``+test=off_power_up,off_behind_flush,off_resets``
       (OFF comes back 0), and the four-state reset check of ``make eco-checks``
       on the patched RTL and the ECO netlist, which holds ``clk`` stopped
       until INDEX_CTRL has been read after ``hresetn`` and fails if it is not 0.
       INDEX_CTRL reads 0 on both; for what followed on the netlist see CR-4
   * - CR-3
     - An INDEX_CTRL write sent just before a one-cycle ``hresetn``: the core's
       OFF went 1, 0 and 1 again, for about 12 ``clk`` cycles at 0, and the held
       bit changed one ``hclk`` after the toggle, 4 ps ahead of a possible
       sample.
     - minor
     - As CR-1.
     - as CR-1
   * - CR-4
     - Power-up with ``clk`` stopped until INDEX_CTRL has been read after
       ``hresetn``. The core's acknowledge flop ``cfg_ack_q`` has no reset, so
       that it follows the toggle through a core reset, and it holds no known
       value until ``clk`` runs. The send pending after ``hresetn`` compares
       the toggle with it, the toggle becomes unknown in four-state
       simulation of the netlist, and the core never leaves its init. In
       silicon the flop holds 0 or 1 and the handshake converges from either
       (two diagnosis runs that hold it at each value pass).
     - minor
     - No configuration set is sent while the output of the core's second
       reset synchroniser, synchronised to ``hclk``, shows the core in reset. With
       ``clk`` running in the core reset the acknowledge follows the toggle,
       so it is known before the first send, and a write or an ``hresetn``
       release in the reset is sent when the core leaves it.
     - the four-state reset check of ``make eco-checks`` on the patched RTL
       and the ECO netlist (run eco11), with ``clk`` stopped until INDEX_CTRL
       has been read; ``+test=off_power_up,off_behind_flush,off_resets`` and
       every release 1.0 run on the patched RTL

Release 1.2 plan
----------------

The plan of the eight-lane derivative was reviewed in the same way, from the
requirements, the plan with its release 1.2 section, and the released
specification, run records and macro views. Two findings were serious and two
minor, and all four are fixed in the plan and in the specification, section
"Release 1.2: the eight-lane derivative". Runs l8-1 to l8-4 are the
derivative's layout runs in the run record "Eight-lane derivative", and run
l8-4 is the released layout, signed off with SIGNOFF PASS.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L8-1
     - A die of about 249 x 156 um with the bump lattice phased over the
       histogram row has rows at y = 16.16, 66.16 and 116.16 um, and the next
       row is off the die. Stage 1 of the through bus under the north pins,
       release 1.0's worst VSS point (2.07% in run f13), would be centred
       35 um beyond the last row instead of 18.8 um, at about 7% more power
       density. Scaled, it reaches about 2.5% against 2.4%. The early IR run
       spreads the cell power over the rows by length, so it would not show
       this.
     - serious
     - Stage 1 is centred on the last bump row over the core (y = 113.94 to
       118.26 um at the first floorplan), and its input wire grows by about
       35 um inside the 320 ps that ``thru_in`` leaves. The specification
       states the row rule, and the early IR run places each band's power
       where the band sits.
     - the derivative's early IR run (``make lanes8-ir-early``), 1.61% on
       VDD and 1.70% on VSS with stage 1 on the bump row (run l8-2, commit
       ``06d05af``), 1.82% and 1.70% on the floorplan of run l8-4. The
       sign-off run on l8-4 reads 1.98% on VDD and 1.96% on VSS at full load,
       the VDD point beside the stage-1 band, so the band stays under the
       specification's 2.4%.
   * - L8-2
     - Between the port columns the south edge has about 211 um, and eight
       facing pairs need 179 um, so one row fits with a 32 um centre gap. The
       plan counted only the room outside the middle third, although release
       1.0's east pairs already start inside it, and proposed two tiers. Two
       tiers reaching y = 80 um would face about 510 of the 534 west pins and
       all 455 east pins with macros, put those nets over the macros on M6
       (the route that release 1.0 had to remove over context 0 of lane 0),
       and sit in the near-match array's congested band.
     - serious
     - One south row of eight facing pairs with the centre gap under ``clk``
       and ``rst_n``. The bus passes over the inner pairs on M5 and M7 to its
       south pins, and the stage-2 band stays above the row. Two tiers stay a
       fallback only, and would have to count the 989 edge-port nets in their
       tracks. The first floorplan has the row at x = 18.576 to 229.976 um
       with a 32.248 um gap.
     - one south row built, and the derivative's floorplan check passes
       (``make lanes8-check-floorplan``, 24 passed). Global route leaves 39
       edges over capacity in run l8-2 (841 with the old column of tables in
       run l8-1), and 24 after repair in run l8-4 with the interleaved M5
       straps. Detailed routing has no violation. The specification's
       pin-track count gives 506 and 513 tracks for the 416 pins of each
       inner pair under the straps of run l8-4.
   * - L8-3
     - The MBIST fail map read through the TAP moves with ``LANES`` (bit 17 is
       sketch way 0 at five lanes and context 0 of lane 7 at eight), yet both
       blocks would read IDCODE 0x2DC0_1001. The LEF, Liberty, GDS and netlist
       of the 249 x 156 um block would carry the cell name of the
       222.9 x 139.3 um one.
     - minor
     - IDCODE part number 0xDC08 (0x2DC0_8001) for the derivative, and the
       top module and cell ``guymon_dcr_lanes8`` in every view.
     - ``+test=tap,mbist`` reads IDCODE 0x2DC0_8001 on the derivative's RTL
       (bench 17 of 17) and catches the fault ``lanes8_idcode_part_dc01``.
       The sign-off run on l8-4 reads the same IDCODE in gate simulation of
       the final netlist (24 of 24). The views named ``guymon_dcr_lanes8``
       read back 274 of 274 figures (``make lanes8-base-views-check``).
   * - L8-4
     - With about 300 flops on the ``hclk`` chain the 15 ``clk`` chains hold
       about 970 flops each, not 940. The macros take 9,595 um2, not 9,400.
       Release 1.0's ratio of 1.23 placed cells per synthesized cell gives
       about 108,000 placed cells, not 104,000.
     - minor
     - Figures corrected, and the cell ceiling of the locked limits set from
       108,000 placed cells (216,000).
     - the derivative's first synthesis (87,504 cells) and first floorplan
       (26 macros of 9,595.1 um2, 14,913 scan flops). The chains hold 974
       ``clk`` flops each (975 on chain 14) and 302 ``hclk`` flops. Run l8-2
       placed 101,889 cells, and the final DEF of run l8-4 has 113,609
       standard cells (``make lanes8-slvt``), against the review's 108,000
       and under the 216,000 ceiling.

Release 1.3 plan
----------------

The plan of the spare-cell base and the metal revision was reviewed by one
reviewer, from the requirements and the whole plan with its release 1.3
section. Its counts hold when recomputed. About 24,860 um2 of free
standard-cell area holds about 62 lattice points of 400 um2, 60 clusters of
1.94 um2 take about 116 um2, under 1% of the placed cell area, and the die of
38,698.4 um2 is under the outline goal of 38,750 um2. Three findings were
serious and two minor, and all five are fixed in the plan and in the
specification, section "Release 1.3: spare cells and metal revision". The
runs that cover them are the derivative's checks and flow on the release 1.3
layout, whose results are in the run record "Spare-cell base".

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SP-1
     - At revision 0010 bits 3, 2 and 0 hang on a TIELOx1 and bit 1 on a
       TIEHIx1, and each bit net drives the IDCODE capture and the register
       read multiplexer. The floorplan's tie-fanout repair gives each load a
       tie of its own and deletes the original, dead-logic removal deletes
       each pair's open tie, and the scan step's sweep deletes ties without a
       load. No pair is left, so advancing the revision would need a new
       wire at every load.
     - serious
     - The eight revision ties and four bit nets are ``dont_touch`` from the
       floorplan on and excluded by name from every sweep, and each pair is
       placed FIXED side by side.
     - the floorplan check counting four pairs, each with one output on its
       bit net and one open; the TAP and register runs reading IDCODE and ID
       on the final netlist
   * - SP-2
     - With every spare ``dont_touch``, about 120 spare flops reach the
       clock tree step. A ``dont_touch`` flop stops the tree builder, so the
       derivative never routes and CI's flow fails.
     - serious
     - The gates, buffer, delay cell and ties are ``dont_touch`` and the
       flops are not. Their D and clock sit on ties, so repair leaves them
       alone.
     - the derivative's flow through detailed routing in CI; the floorplan
       check counting every spare after routing
   * - SP-3
     - Release 1.1's change added 72 flops, each put into its domain's chain.
       The same change made with DFFHQNx1 spares would leave every new flop
       outside the 16 chains, while the scan checks, which count only scan
       flops, still pass. The TAP's flops clear asynchronously on
       ``trst_n``, which a DFFHQNx1 cannot.
     - serious
     - Each cluster has one SDFHx1, joined to a chain with three
       connections, and one DFFASRHQNx1 with set and clear. The scan checks
       count every flop.
     - the floorplan and scan checks, with a bad case of an unchained flop
   * - SP-4
     - The histogram pairs' pin channels are 5.46 um wide (3.3 um of rows
       inside the halos) and 28 um deep. No phase of a 20 um lattice reaches
       all four inner channels, so their lowest cells lie 22.5 to 28 um from
       a cluster, and 42 um in the sketch channels.
     - minor
     - A one-row cluster in each pin channel that the lattice misses, and
       the reach measured from the placed cells. The layout showed that the
       channels hold no rows (the tap step removes row pieces under 14 um),
       so no cell stands there; the lattice has 13 columns instead of 12 to
       reach the core's east and west edges.
     - the floorplan check's reach figure
   * - SP-5
     - NAND2xp5, NOR2xp33, AOI22xp5, OAI22xp5 and XOR2xp5 are barred by the
       flow and the platform, would be the only such cells in the layout,
       and cannot be resized in a metal-only change. At SS with 5.76 fF a
       NOR2xp33 rises in 97 ps with a 197 ps transition, against 43 ps and
       73 ps for a NOR2x1.
     - minor
     - x1 cells of those functions, and one HB1xp67 a cluster for hold.
     - the floorplan check against the flow's barred cells

Release 1.4 and 1.5 mends
-------------------------

RX-1 to RX-4 were shown in the delivered blocks ``guymon_dcr`` (release 1.1)
and ``guymon_dcr_lanes8`` (release 1.3) by power-up orders in which one clock
starts late, and by a second snapshot request. The mends were then reviewed by
a reviewer who got only the specification and the change, who worked the
power-up orders, each reset alone, short and repeated core resets and
snapshot spacings through the RTL and a simulation harness of its own.
RX-5 to RX-8 are its findings. RX-9 was shown in the blocks of release 1.4
by a core reset that ``hclk`` did not run through and by a power-up with
``hclk`` late, and release 1.5 mends it. Its mend was reviewed in the same
way, with a harness that also models a synchroniser resolving either way and
a held word changing within 80 ps of the capturing edge; RX-10 to RX-12 are
that review's findings. The runs named below are the bench runs of both
blocks (``+power_up=`` selects the order, from a random start), and the
faults are the sign-off command's fault entries of both configurations.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RX-1
     - ``clk`` runs and ``hclk`` is stopped while the core leaves reset, and
       ``hclk`` starts 400 to 3,000 cycles later with ``hresetn`` low. The
       fabric reset returns the load toggle to 0, the running core takes it
       as a load of a held OFF that was never sent, and at the first ``hclk``
       edge the register file can send a whole set from flops that no reset
       has set. In about one power-up in four the core runs with OFF = 1,
       INDEX_CTRL reads 1 and every sketch hit is passed over.
     - serious
     - The register file's reset synchroniser output crosses to the core as
       ``fabric_reset_n``. While it shows the register file in reset the
       core acknowledges every change of toggle and loads none.
     - the register run (``hclk`` late, seed 6) and every ``hclk``-late run;
       fault ``crossing_load_in_fabric_reset``; the four-state reset check in
       the ``hclk``-late order
   * - RX-2
     - ``hclk`` runs and ``clk`` is stopped, and ``hresetn`` is released
       first. The core's request holds its power-up value, the register file
       flips its epoch on it, and the core's own request flips it back, so
       the epoch is 0 in about half the power-ups.
     - minor
     - The request counts only while the core reset, synchronised to
       ``hclk``, is released.
     - the lengths, fabric-reset and MBIST-fail runs (``clk`` late); fault
       ``crossing_request_unqualified``
   * - RX-3
     - The power-up of RX-2. STATUS shows the core's run flag and OFF and an
       MBIST copy that no reset has set (0x34 to 0x78 while ``clk`` is
       stopped), which can satisfy the index-off start procedure before the
       core has started.
     - minor
     - CORE_RUN and INDEX_OFF are qualified by the synchronised core reset,
       which the core now releases from a second synchroniser
       (``dcr_release_sync``) two edges after ``core_rst`` has acted, and the
       MBIST copy is cleared while the core is in reset.
     - the STATUS reads of every ``clk``-late run; faults
       ``crossing_status_core_run_unqualified`` and
       ``crossing_mbist_copy_kept``
   * - RX-4
     - A second write of 1 to CTRL while a snapshot is pending is dropped.
       With the second write one or two cycles after the first, DESC_COUNT
       lags the descriptors transferred before it.
     - minor
     - A write while the copy is in flight is kept in ``snap_again_q``, and a
       second copy follows the first.
     - the register run (second write at 0 to 11 cycles); fault
       ``crossing_second_snapshot_lost``
   * - RX-5
     - First form of the RX-1 mend. The send, toggle and held set took a
       reset term from the synchroniser output, which ``hresetn`` clears
       asynchronously. An ``hresetn`` that falls within the setup window of a
       send edge split the send: with 100 ps of skew the toggle and a flag
       flipped while the held OFF kept its old value, and the core's OFF
       came up unknown, or an ``hresetn`` alone changed it.
     - serious
     - The core-side hold of RX-1 in its place, so that no asynchronous term
       reaches the register file's data flops. The sign-off crossing check
       refuses such a term as well.
     - the sign-off crossing check of both layouts; the skew itself is not
       simulated
   * - RX-6
     - First form of the RX-3 mend. The core cleared its held MBIST word in
       the core reset while the register file could still be capturing it
       (a change 14 ps before the capturing edge), so STATUS bits 3 to 5
       could read a mix of two words for two ``hclk`` cycles.
     - minor
     - The register file clears its copy until one edge after the core
       reset is seen released. Release 1.5 clears the core's word again
       (RX-9), and the register file's clear removes a mixed copy a few
       ``hclk`` cycles after ``rst_n`` falls.
     - the STATUS reads of the ``clk``-late runs and fault
       ``crossing_mbist_copy_kept``; the capture race is not simulated in
       the bench (the review harness of RX-10 to RX-12 models it)
   * - RX-7
     - First form of the second synchroniser: cleared by the first one's
       output, a flop, it kept a random 1 in random-start simulation with
       ``clk`` stopped (52 of 900 power-ups), and the register file then took
       the core's power-up values.
     - minor
     - A four-flop synchroniser cleared by the ``rst_n`` pin itself.
     - the ``clk``-late runs from random starts and gate simulation from
       random starts. No run catches a release taken from the first
       synchroniser, because every run holds ``rst_n`` 8 or more cycles after
       ``clk`` starts.
   * - RX-8
     - A ``rst_n`` pulse of one ``clk`` cycle or less keeps ``core_reset_n``
       low for about four ``clk`` cycles, about one ``hclk`` period, so the
       register file may not see the core reset at all.
     - minor
     - The integration notes require a ``rst_n`` pulse to span two rising
       ``clk`` edges while ``clk`` runs. The core's request after a shorter
       one still brings the configuration load and a flipped epoch.
     - not covered: the bench's shortest core reset is 8 cycles
   * - RX-9
     - The core reset returned the MBIST toggles to 0 and kept the held
       words, and the register file's acknowledge has no reset. With
       ``hclk`` stopped through a core reset after an MBIST run, STATUS read
       MBIST_DONE of that run at the fifth ``hclk`` edge after the restart
       (the last word sent before the reset). After a power-up with ``hclk``
       late and ``hresetn`` released at the first to third ``hclk`` edge, the
       first STATUS read returned 0x28 or 0x1c with no run made (a word
       never sent), in about one power-up in 16 to 48.
     - serious
     - The core reset clears both held words with their toggles (release
       1.5).
     - the TAP and MBIST run (``+test=tap,mbist,mbist_reset``, ``hclk`` late
       with an early ``hresetn`` release, seed 27) at both sizes; faults
       ``crossing_mbist_status_word_kept`` and
       ``crossing_tap_status_word_kept``
   * - RX-10
     - The TAP's copy of the MBIST status has no view of the core reset. A
       reset that stops a run leaves the toggle at 0, so the TAP captures
       0x0000_0004 (running) for the whole reset, and at power-up with
       ``clk`` late it captures its power-up contents until ``clk`` runs,
       while STATUS reads 0.
     - serious
     - None in release 1.5, which mends only RX-9. The interface document
       (section TAP) states that the TAP sees the cleared status once the
       core has left the reset and its next word has crossed, and that the
       register holds no defined value before ``clk`` has run.
     - the TAP capture after the restart in the MBIST-reset run; the capture
       during the reset is not checked
   * - RX-11
     - With ``tck`` stopped between scans, the TAP loads the word of a core
       reset at the third ``tck`` edge after the restart, which is the
       Capture-DR edge of a scan from Run-Test/Idle, so the first capture
       returns the word from before the reset (release 1.4 does the same).
     - minor
     - None in the RTL. The interface document requires one more ``tck``
       edge in Run-Test/Idle after the restart before a capture.
     - the MBIST-reset run, which captures at the fourth edge
   * - RX-12
     - A ``rst_n`` glitch between two ``clk`` edges clears the held words on
       two edges only, and the core can send again before its acknowledge
       synchroniser has settled, so the toggle is 0 for one cycle, ``tck``
       never sees it, and the TAP keeps a word from before the reset, or a
       mix of it and 0, until the next start (about one in 1,500 glitches of
       20 to 600 ps in the review harness, none at 680 ps or more).
     - minor
     - The integration notes require a ``rst_n`` pulse to span two rising
       ``clk`` edges while ``clk`` runs.
     - not covered: the bench's shortest core reset is 8 cycles
