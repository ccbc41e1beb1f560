guymon-dcr specification
========================

Design
------

guymon-dcr classifies each chunk that the ingest pipe of the all-flash array
controller writes. It watches the chunk at one 256-bit beat a cycle, estimates
how well the chunk will compress, asks the dedupe index about chunks whose
fingerprint it has probably seen before, and releases one 128-bit route
descriptor per chunk in chunk order. The route is dedupe-only, fast LZ, strong
LZ or raw. The block also carries the compression engines' 512-bit write-data
bus from its north edge to its south edge through two register stages.

The controller holds two copies, one per ingest pipe. We implement one copy,
top module ``guymon_dcr``, signed off flat as a single level in ASAP7 at
1.47 GHz (0.68 ns at SS, 0.63 V, 100 C). Throughput is one beat a cycle,
47 GB/s, with back-to-back 2 KiB chunks of 64 beats.

The size is set by the parameter ``LANES`` (default 5, accepted 4 to 9). Each
probe lane samples one byte and one 4-byte window a beat, so ``LANES`` sets the
sampling density and not the beat rate. The block has ``2 x LANES + 10`` SRAM
macros, 20 at the default: 10 histogram contexts, 4 position tables, 4 sketch
ways and 2 reorder buffer macros.

The default comes from the trial synthesis (run record "Trial synthesis and the
choice of LANES"). Five lanes placed 74,946 cells, the
nearest of the sizes tried to the plan's 78,000 placed cells.
The plan's ``LANES = 8`` placed 102,233 cells in the same trial, and six lanes
would place about 84,000. The near-match array is most of the difference, at
about 6,100 cells a lane.

What the ports and registers do is specified in the interface document, which is the
reference for verification. This document covers how the block is built. How
the controller connects the block is in the integration notes.

Release 1.1 adds a register bit that turns the dedupe index off, and is built
as a functional ECO on the routed database of release 1.0 (see Release 1.1).
The other sections describe release 1.0 and hold for release 1.1 where they
are not marked otherwise. Release 1.2 is the function of release 1.1 at
``LANES = 8``, laid out afresh as a block of its own (see Release 1.2: the
eight-lane derivative). Release 1.3 lays the derivative out again with spare
cells and a revision field set by metal, so that it can be changed by a
metal-only ECO (see Release 1.3: spare cells and metal revision).

Units and pipeline
------------------

All units run on ``clk`` except the register file (``hclk``) and the TAP
(``tck``).

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Unit (module)
     - Function
     - Storage
   * - ingest (``dcr_ingest``)
     - Registers the beat at the west edge in I0 behind a skid buffer so that
       ``ing_tready`` comes from a flop. Tracks chunks, beat numbers and byte
       positions, and extracts the lane bytes and windows into the I1 bundle.
     - flops
   * - lanes (``dcr_lane`` x ``LANES`` in ``dcr_entropy``)
     - Histogram read-modify-write of the sampled byte into the counting
       context. Read, registered read data, increment and write, with a bypass
       of the last two writes.
     - 2 x ``fakeregfile_64x64`` per lane
   * - scan (``dcr_scan``)
     - At chunk end reads the finished context of all lanes, one word (four
       bins) a cycle, adds each bin across the lanes, accumulates the sum of
       c log2 c and writes zero behind the read.
     - flops
   * - near match (``dcr_near``)
     - 128-byte history in flops, one copy on each side of the through bus.
       Each lane window is compared with all history positions, the
       per-position match is registered, then reduced to a hit per lane and
       counted per chunk.
     - flops
   * - far match (``dcr_far``)
     - Four windows a beat, taken from the lanes in turn, hashed to 7 bits.
       Each lookup reads its entry and writes the new one at the same edge,
       then compares chunk number and window.
     - 4 x ``fakeregfile_128x64``
   * - result (``dcr_result``)
     - Entropy and density tests against the thresholds, class of the chunk.
     - flops
   * - sketch (``dcr_sketch``)
     - Probes four ways with fields of the fingerprint and compares 64-bit
       tags. Updates one way on a miss.
     - 4 x ``fakeram_256x64``
   * - reorder buffer (``dcr_rob``)
     - 64 entries allocated at each chunk's first beat. Holds the fingerprint,
       results and index reply, issues index requests for sketch hits, runs the
       flush handshake and releases descriptors in chunk order.
     - ``fakeram7_64x256`` (fingerprints), ``fakeram7_128x64`` (metadata)
   * - through bus (``dcr_thru``)
     - Two register stages on ``clk`` with no reset, leaf-gated by valid.
     - flops
   * - core control (``dcr_core_ctrl``)
     - Core reset pipe, clearing of the macros after reset, configuration load
       and ``core_run``.
     - flops
   * - register file (``dcr_regs``)
     - AHB-Lite slave, thresholds, counter snapshot, status, and the crossings
       of configuration and counters.
     - flops on ``hclk``
   * - TAP and MBIST (``dcr_tap``, ``dcr_mbist_ctrl``)
     - IEEE 1149.1 controller with IDCODE, BYPASS and MBIST. The MBIST
       controller runs on ``clk`` and starts a March engine in each wrapper.
     - flops

The beat pipeline has two stages in front of the units. A beat is taken at a
port edge into I0, moves to I1 at the next edge unless I1 is stalled, and is in
the I1 bundle for one cycle. Only the move from I0 to I1 can stall, and only
at a chunk's first beat. That beat waits while all 64 reorder entries are in
use or while the histogram context of the new chunk (bit 0 of its sequence
number) is not yet free. Ingest counts the entries in use itself, adding one
for each first beat moved to I1 and taking one away for each release pulse of
the reorder buffer. The units behind I1 take one beat a cycle and do not
stall.

The scan has the tightest schedule. Minimum chunks arrive back to back, so a
context must be read and cleared within 64 cycles while the other context
counts. A scan starts at the later of the cycle after its chunk's end beat and
the cycle after the previous scan's last read. It reads word i at its cycle i,
writes zero two cycles behind the read, and folds the last two in-flight
increments of the finished context into its sum. A context is free from the
cycle after its last scan read. The zero writes of words 62 and 63 are then
still in flight, and the lanes take them from their write bypass. After a
chunk shorter than 64 beats, the next chunk's first beat waits until its
context is free, so at most one finished context waits for the scan.

The RAM-based histogram follows "Measuring static parameters of embedded ADC
core", section 4.2, in which the sampled value is the RAM address of its count.
Here the value is a byte. Its upper six bits select a 64-bit word and the lower
two a 16-bit bin within it.

The near match carries two copies of the history (W west of the bus, E east of
it). Copy E is copy W one cycle later. Lanes 0 to ``LANES/2 - 1`` (0 and 1 at
the default) compare against W and the others (2 to 4) against E, so no
comparator input crosses the bus unregistered. Each lane window is held in two
registers, one for each 64 history positions, so each half of the array has
its own buffer tree. The scan's adder tree is split the same way, and each
half registers its partial sums before they cross.

The far match writes each looked-up window back with the current chunk number.
The chunk number in the entry replaces a clear between chunks. A lookup reads
and rewrites its entry at one edge, and the two-clock macro returns the old
word. Every earlier beat has written by then, so no bypass is needed. The four
slots of a beat use different tables.

The sketch issues a lookup only after the previous one has left its compare
stage, and never at the edge where a miss writes its way (three cycles after
the read). Every lookup therefore sees the writes of the earlier ones without
a bypass. The reorder buffer hands the fingerprint to the sketch from a flop
and the sketch answers from a flop, so no path crosses the through bus twice in
a cycle.

The reorder buffer keeps entry ``seq[5:0]`` for each chunk and reuses an entry
only after its descriptor has left. Both of its macros are single-port. The
metadata macro holds two words an entry (word 0 at address 2e, word 1 at
2e + 1) and serves the result write, the reply write and the release reads, in
that order of priority. A result's word 1 is not written when the entry
already holds an index hit at the word 0 write, so a reply that arrives before
the result keeps its reference. A release reads word 0 and registers it in the
next cycle, because a result or reply write can take the port before word 1 is
read and the macro output changes at every enabled edge.

Latencies and rates
~~~~~~~~~~~~~~~~~~~

Latencies count from the cycle in which a chunk's end beat is in I1.

.. list-table::
   :header-rows: 1

   * - Unit
     - Output
     - Cycles after the end beat in I1
   * - far match
     - far count and windows
     - 4
   * - near match
     - near count and windows
     - 6
   * - scan
     - N and E
     - 79, when the scan starts in the next cycle
   * - result
     - class and result words to the reorder buffer
     - 84

The result unit keeps four slots, indexed by ``seq[1:0]``, so up to three
ended chunks can wait for their entropy figures.

.. list-table::
   :header-rows: 1

   * - Unit
     - Rate
   * - ingest, lanes, near and far match
     - one beat a cycle
   * - scan
     - one context in 64 cycles
   * - sketch
     - one lookup every 3 cycles, 4 after a miss
   * - reorder buffer release
     - one descriptor every 6 cycles at most

A release takes two metadata reads, a load cycle and the transfer, and two
more cycles pass before the next entry's first read. With chunks of 64 beats or
more the sketch and the release keep up with ingest at any mix of hits and
misses.

Protocol model
~~~~~~~~~~~~~~

The request, reply, release and flush protocol is model-checked in Murphi
ahead of the reorder buffer RTL. ``make model`` runs a message model
of the reorder buffer, the index engine and the descriptor receiver, and a
cycle model of the reorder pipeline with its tables and the metadata port. Their
sizes, results and what they leave out are in the models' notes ("Reorder buffer models"). The design
follows these decisions from that work:

* ``idx_flush_req`` is set by the core reset, so it is high for the whole reset.
* Replies that arrive while the flush is open are accepted and dropped, and
  counted as stale. Holding them off would keep the index engine from draining,
  and the handshake would not end.
* The core takes its epoch only from the configuration load that ends its
  reset. A threshold write or a fabric reset alone leaves the core's epoch
  unchanged, because a changed epoch would drop the replies to requests still
  outstanding and the entries waiting for them would not be released.
* On a descriptor with the restart bit, the receiver drops or replays the
  chunks accepted before the reset.

Memories
--------

All SRAMs are the platform's fake macros. They have typical-only Liberty, so
slow and fast timing carries a 10% derate on them and all power figures that
rest on them are estimates.

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Size (um)
     - Count at ``LANES = 5``
     - Area (um2)
   * - histogram contexts
     - ``fakeregfile_64x64``
     - 8.36 x 28.0
     - 10 (2 x ``LANES``)
     - 2,340.8
   * - position tables
     - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - 4
     - 1,123.6
   * - sketch
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - 4
     - 2,809.0
   * - reorder fingerprints
     - ``fakeram7_64x256``
     - 33.25 x 46.8
     - 1
     - 1,556.1
   * - reorder metadata
     - ``fakeram7_128x64``
     - 16.72 x 21.6
     - 1
     - 361.2

The macro area is ``468.16 x LANES + 5,849.8`` um2, which gives 8,190.6 um2 at
the default.

Each macro sits behind a wrapper (``dcr_mem_2clk`` for the two-clock register
files, ``dcr_mem_1p`` for the single-port RAMs) that holds the BIST multiplexers
and a March C- engine. Read data is the macro output, valid in the cycle after
the read edge, and the user registers it. A read and a write of one address at
one edge of a two-clock macro return the old data. A single-port macro also
changes its output at a write, so its read data holds only until the next
enabled edge.

Each macro clock pin has a separate clock gate: ``rclk`` by the read enable,
``wclk`` by the write enable, and the single-port ``clk`` by its enable. An
idle macro therefore sees no clock edge, and no SRAM is enabled or clocked at
idle. Macro writes are blocked while ``test_mode`` is high, so scan capture
cannot write a macro.

For IR we use the specification's figures of 1.5 mW for a two-clock macro and
2.5 mW for a single-port macro enabled every cycle, scaled by each macro's
enable rate with back-to-back 64-beat chunks whose fingerprints all hit the
sketch. The histogram contexts and position tables are then enabled every
cycle, the sketch ways 4 cycles in 64, the fingerprint macro 2 and the metadata
macro 5. That is 21.9 mW in all at ``LANES = 5``, of which the 10 histogram
macros put 15 mW in the south macro row.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period (func, bist)
     - Period (shift)
     - Domain
   * - ``clk``
     - 680 ps
     - 4.0 ns
     - core units, through bus, MBIST
   * - ``hclk``
     - 2,724 ps
     - 4.0 ns
     - register file
   * - ``tck``
     - 20 ns
     - 20 ns
     - TAP

The three clocks are asynchronous to each other. Configuration crosses from
``hclk`` to ``clk`` as held data with a synchronised load pulse. Counters
cross back as a snapshot. A snapshot request made while another is pending is
kept, and a second copy follows the first. The MBIST start crosses from
``tck`` as a synchronised pulse. The MBIST status returns to the TAP and to
the register file as held words, each loaded by a synchronised toggle and
acknowledged before the next is sent. The core reset returns both toggles to 0
and clears both held words with them. Where a toggle was 1, a receiver whose
clock did not run through the reset loads the held word on that change once
its clock runs again, and so takes a cleared word. After the reset the core
sends its cleared status once more. The crossings use two-flop ``dcr_sync``
synchronisers. The register file takes the core's run flag, OFF and request
only while the core reset, as seen on ``hclk``, is released, and clears its
copy of the MBIST word until one edge after that. STATUS bits 0 and 3 to 6
therefore read 0 while the core is in reset. A word in flight when the reset
starts can be loaded as a mix of the old word and 0. In the register file that
copy is cleared a few ``hclk`` cycles after ``rst_n`` falls, and at the TAP
the core's first word after the reset replaces it at the latest. Either clock
may start late at power-up, before or after ``rst_n`` is released, and
``hclk`` runs before ``hresetn`` is released.

Clock gating
~~~~~~~~~~~~

Idle power is mostly clock, so the lanes, scan, sketch and reorder buffer
each have a root gate (``u_root_gate``, a ``dcr_clock_gate`` around
``ICGx2_ASAP7_75t_L``). Its enable is a free-clock flop beside the gate,
``root_enable_q``, loaded with the OR of the core reset, the clearing after
reset, ``bist_active`` and the D inputs of all valid flops of the unit. The
gate thus passes edge t + 1 when some stage of the unit holds work after edge
t. Valid flops and the port capture flops run on the free clock, and data flops
on the gated clock. ``test_mode`` holds the gates open. The floorplan keeps
the root gates and their enable flops in an 8.64 x 4.32 um region at the die
centre, next to the clock root.

A root gate stays open at quarter load, because with a beat every fourth cycle
some stage of a pipeline of four or more always holds work. Each data register
bank behind it therefore loads only with the operation it carries, and
synthesis gives the bank a leaf gate that opens once per operation:

- In the lanes, each stage loads on the valid of its operation, the write
  history on a write and the scan bins on a scan read at stage 2.
- In the reorder buffer, the five flags of an entry load only in a cycle that
  names the entry, and the fingerprint and reply captures only on a transfer.

The near and far match units have no root gate. Each of their pipeline stages
has its own ``dcr_clock_gate``, enabled by the core reset or by the valid flop
that loads the stage, so a stage clock opens once per beat. The far unit's
position tables run on the free clock behind their own macro clock gates.

The plan takes the root gates to see the clock about 200 ps before the leaves,
so a gate needs its enable 680 - 200 - 20 = 460 ps after the edge, less its
setup time. A port valid cannot meet that. ``idx_rsp_valid`` arrives 370 ps
after the edge, which leaves under 90 ps for the wire from the east edge to the
clock root. An enable launched from a flop beside the gate has nearly the whole
460 ps. The stage gates of the near and far units are enabled from valid flops
as well.

The through bus and the ingest register have leaf gates only, which synthesis
infers from ``thru_in_valid``, ``ing_tvalid`` and the stage-1 valid. The
fingerprint and reply captures of the reorder buffer take ``fp_valid`` and
``idx_rsp_valid`` into their leaf gates in the same way, because a leaf gate
sees the clock late.

Resets
------

* ``rst_n`` goes through ``dcr_reset_sync`` (two flops, asynchronous assertion,
  synchronous release, bypassed by ``test_mode``) and then through two plain
  ``clk`` flops without reset. The second of these is ``core_rst``. All core
  flops reset synchronously from ``core_rst``, because the ASAP7 scan flops
  have no asynchronous reset. Every valid and ready output towards a neighbour
  comes from its own port flop and is gated with ``port_rst``, a second copy of
  the last plain flop, so outputs change only at ``clk`` edges and no transfer
  completes at an edge where the core resets. The copy keeps the port paths off
  the reset tree of the whole core, and synthesis keeps it apart from
  ``core_rst``. The two plain flops keep the synchroniser's asynchronous
  assertion away from the ports.
* The register file reads the core reset as ``core_reset_n`` from a second
  synchroniser on ``rst_n`` in the core, ``u_core_ctrl.u_release_sync``
  (``dcr_release_sync``, four flops, bypassed by ``test_mode``). ``rst_n``
  clears it without a clock, and it is released two ``clk`` edges after the
  first synchroniser, at the earliest four edges after ``clk`` starts. By
  then ``core_rst`` has already cleared every core flop that the register file
  reads (run, OFF, request and the MBIST toggle), so nothing from before the
  reset, or from power-up, is read on ``hclk`` after it rises.
* ``hresetn`` goes through a second ``dcr_reset_sync`` and one plain ``hclk``
  flop to ``fabric_rst``, so the AHB-Lite outputs change only at ``hclk``
  edges. The flops that capture an AHB address phase are reset synchronously
  from the raw ``hresetn`` level instead, so that they run from the first
  ``hclk`` edge after ``hresetn`` rises. The plain flop holds no known value
  until the first ``hclk`` edge after power-up, while the synchroniser is
  already cleared by ``hresetn``. The synchroniser's output therefore also
  crosses to the core as ``fabric_reset_n``, and while it shows the register
  file in reset the core takes no configuration load and no snapshot
  request, and acknowledges every change of toggle. So nothing that the
  register file sends before its own reset has acted is loaded, even when
  ``hclk`` starts long after the core has left its reset, and the change of
  toggle that the fabric reset makes loads nothing either.
* ``trst_n`` drives the asynchronous clears of the TAP state and instruction
  flops directly. It has no release synchroniser, and TMS must be high while it
  rises.
* The through bus and the data synchronisers (``dcr_sync``) have no reset.
  Only the reset synchronisers and the TAP use asynchronous clears.

After ``core_rst`` falls, ``dcr_core_ctrl`` clears the macros for
``INIT_CYCLES = 256`` cycles. The lanes write zero to all 64 words of both
contexts, the far match to all 128 entries of its four tables, and the sketch to
all 256 entries of its four ways. The core then waits for a configuration load
from the register file, which sends one after each core reset, and then raises
``core_run``. The readies rise only while ``core_run`` is high. The reorder
buffer issues no index request until the flush handshake has completed.

What a reset of one domain alone does:

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - Cleared or restarted
     - Unaffected
   * - ``rst_n``
     - All chunks, fingerprints, results, descriptors and index requests in
       flight are dropped. Histograms, position tables and sketch are cleared.
       The sequence number restarts at 0, the counters clear, a running MBIST
       stops and its status clears, in the register file's copy too. The
       register file resends the thresholds
       and a flipped epoch. The flush handshake runs before the first request,
       and the first descriptor carries the restart bit. In 1.1 the core's OFF
       clears and is loaded again from INDEX_CTRL by the resend.
     - Through bus (no beat lost), register values, snapshot registers, TAP.
   * - ``hresetn``
     - All registers return to their reset values, including the snapshot and
       the register file's epoch. The default thresholds are sent to the core,
       which uses them for chunks classified after the load. In 1.1 INDEX_CTRL
       takes the core's OFF instead of a reset value.
     - Traffic through the core, the epoch used by the core, the counters, the
       through bus, MBIST and the TAP. In 1.1 also the OFF used by the core.
   * - ``trst_n``
     - TAP controller to Test-Logic-Reset, instruction register to IDCODE, the
       TAP's MBIST start flop and its TDO flop.
     - Everything else, including a running MBIST.

Floorplan
---------

The floorplan script places the pins, the macros, the through-bus bands and the
root clock gates on a frozen outline. The figures in this section are from the
floorplan run of commit ``c7677c1`` at ``LANES = 5``, except where they are
marked as the plan's.

Die size
~~~~~~~~

The die is a 1.6:1 rectangle, long side east-west. It was sized at the RTL
freeze for a starting utilisation of 63%, counted as the netlist's standard
cells as first placed, scan flops included and tap cells excluded, plus the
macros, over the core area. The core is inset from the die by a margin of
m = 2.16 um on all sides. That margin is 8 rows of 0.27 um and 40 sites of
0.054 um, and it is a whole number of M4 and M5 tracks (0.048 um).

With cell area A_std, macro area A_mac, utilisation U = 0.63 and aspect
r = 1.6::

   A_core = (A_std + A_mac) / U
   H_die  = ( m(1 + r) + sqrt( m^2 (1 + r)^2 - r (4 m^2 - A_core) ) ) / r
   W_die  = r H_die

H_die is then rounded up to a multiple of the row height (0.27 um), W_die is
1.6 H_die rounded up to the 0.054 um site grid, and U is recomputed. A_std is
the synthesised cell area plus the growth of each flop that is later swapped
for its scan twin, 0.0729 um2 from a plain flop (1.08 x 0.27 um) to an SDFH
(1.35 x 0.27 um).

.. list-table::
   :header-rows: 1

   * - Quantity
     - Plan estimate, ``LANES = 8`` (replaced)
     - Floorplan run of ``c7677c1``, ``LANES = 5``
   * - Synthesised cells
     -
     - 64,271 cells, 9,447.0 um2
   * - Scan swap
     -
     - 12,773 flops, 931.2 um2
   * - A_std
     - 11,000 um2
     - 10,378.2 um2
   * - A_mac
     - 9,595.1 um2
     - 8,190.6 um2
   * - A_core needed
     - 32,690.6 um2
     - 29,474.2 um2
   * - H_die before rounding
     - 146.45 um
     - 139.24 um
   * - Die
     - 234.576 x 146.61 um (543 rows)
     - 222.912 x 139.32 um (516 rows)
   * - Core
     - 230.256 x 142.29 um, 32,763 um2
     - 218.592 x 135.0 um (4,048 sites, 500 rows), 29,509.9 um2
   * - Utilisation after rounding
     - 62.9%
     - 62.92%

Positions below are from the die's lower left corner. The core runs from 2.16
to 220.752 um in x and from 2.16 to 137.16 um in y, and the die centre is at
(111.456, 69.66) um.

The outline is frozen at these figures. The flow sets the die and the core as
plain numbers, and the floorplan only reports the utilisation that a netlist
gives on them. The floorplan check holds the die and the rows to the frozen
outline and the starting utilisation to 61% to 65%.

An RTL change after the freeze moves the utilisation and no longer the die.
One point is 295 um2 of cells, about 3% of A_std, so the band lets the
standard-cell area change by about 6% either way, enough for changes such as
the planned finer clock gating. Beyond 65% the outline must be revisited,
because in run10 (commit ``2a88d5e``) the placer already found only 15,386 um2
of free area for 12,011 um2 of padded cells and raised its density target from
0.68 to 0.79. Below 61% the die is larger than the block needs.

Pins
~~~~

Pins sit on every third track of the edge's pin layer, a 0.144 um pitch (M5
on the north and south edges, M4 on the east and west edges).

.. list-table::
   :header-rows: 1

   * - Edge
     - Group
     - Pins
     - Position (um)
   * - north
     - through bus in: ``thru_in_data[255:0]``, ``thru_in_valid``, two empty
       slots, ``thru_in_data[511:256]``
     - 513
     - x 74.364 to 148.380
   * - south
     - through bus out: ``thru_out_data[255:0]``, ``thru_out_valid``,
       ``clk``, ``rst_n``, ``thru_out_data[511:256]``
     - 515
     - x 74.364 to 148.380, ``clk`` at 111.372
   * - south
     - ``hclk``, ``hresetn``, AHB-Lite
     - 95
     - x 2.172 to 15.708
   * - south
     - TAP, ``test_mode``, scan
     - 39
     - x 215.148 to 220.620
   * - west
     - ingest
     - 276
     - y 4.332 to 43.932
   * - west
     - fingerprint
     - 258
     - y 46.236 to 83.244
   * - east
     - descriptor
     - 130
     - y 4.332 to 22.908
   * - east
     - flush, index reply and request
     - 325
     - y 25.212 to 71.868

Each bus bit has the same x on the north and south edges, so the bus runs
straight down. The south row holds the 513 bus pins with ``clk`` and
``rst_n`` in its middle, below the clock root, and no spare slot. At three
tracks the 515 pins need 74.16 um, just under the 74.30 um third of the die
width (x 74.304 to 148.608 um), and at four they would need 98.8 um, so three
tracks is the widest pitch that keeps the bus in the middle third. The routed
layout of commit ``2a88d5e`` has the bus pins from x 74.364 to 148.380 um.

The AHB-Lite and test pins lie at the two ends of the south edge, in front of
the port columns of the histogram row. The west pins start 4.33 um above the
south edge and end 9.6 um below the sketch keep-out. The east pins start at
the same height and reach y = 71.868 um, so the top 35 index pins lie beside
the metadata macro, which starts at y = 66.96 um and leaves 2.29 um to the east
edge.

Through-bus bands
~~~~~~~~~~~~~~~~~

Each stage of the bus sits in an inclusive region that spans its pins,
x = 74.208 to 148.536 um and 16 rows (4.32 um) high. Stage 1 lies under the
north pins (y = 132.84 to 137.16 um) and stage 2 just above the keep-out strip
of the south macro row (y = 32.32 to 36.64 um). A stage is 513 scan flops
(187.0 um2) and 74 leaf gates (19.4 um2), 587 cells in all. That fills stage 2
to 64%. The west 6.45 um of the stage-1 band lie over sketch way 3, which
leaves 67.9 um and a fill of 70%.

The bus runs straight down between the bands on M5 and M7. Those two layers
give 36.5 vertical tracks per um, about 2,700 over the pin span, so the bus
takes 19% of them before the power straps. The units that straddle the bus
cross it on M4 and M6, which the bus does not use. The macros block only M1 to
M4, so the bus also passes over the south macro row to its pins.

Halves of the die
~~~~~~~~~~~~~~~~~

The bus cuts the die into a west half and an east half. The west half holds
the ingest register in the west port column, lanes 0 and 1, history copy W
with its lanes' comparators, the west partial adder tree and the sketch. The
east half holds lanes 2 to 4, history copy E, the east partial adder tree, the
result and route logic, the position tables, the reorder buffer and the
descriptor and index port registers in the east port column. The split follows
``LANES/2``, so the east half has the odd lane.

Macro rows
~~~~~~~~~~

Macros are placed R0 or MY so that their M4 supply bars stay horizontal. Their
signal pins are on one vertical side, so macros are paired with pins facing
each other across a channel. The macros obstruct M1 to M4 only, and pin wires
leave a channel on M5 and M7 over the macros. Macro x positions are on a
0.432 um grid and y positions on a 2.16 um grid, which keeps the sites and puts
the pins on tracks. With this grid a histogram pair is two 8.36 um macros and a
5.46 um channel, 22.18 um wide, on a 22.46 um pitch. It has about 800 vertical
tracks over it for its 416 signal pins.

The tap-cell insertion drops row pieces shorter than 14 um beside a macro,
because they would get no tap, so channels and the gaps between pairs have no
rows. The macro halo is 1.08 um in x and 0.54 um in y.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Row
     - Content
     - Extent in x (um)
   * - south, y 2.16 to 30.16
     - West: a port column of 16.42 um, then lanes 0 and 1 as two facing
       pairs. East: lanes 2 to 4 as three facing pairs, then a port column of
       16.70 um. Context 0 of each lane is MY and context 1 R0.
     - 18.576 to 63.224 and 136.944 to 204.056, a 73.72 um gap at the centre
   * - north-west, y 95.04 to 137.04
     - Four sketch ways as two facing pairs, above the fingerprint pins.
     - 2.160 to 80.656
   * - north-east, y 64.80 to 135.12
     - Four position tables in a column of two stacked pairs east of the
       through-bus corridor, every one MY with its pins facing east. Placed R0,
       a table's pins break the end-of-line rule against its own M4 supply
       bars, which end 0.048 um from the pin edge.
     - 151.632 to 173.816
   * - north-east corner
     - Reorder fingerprint macro (R0, y 88.56 to 135.36) and metadata macro
       below it (R0, y 66.96 to 88.56), pins facing west towards the position
       tables and the reorder logic between them.
     - 187.488 to 220.738 and 203.904 to 220.624

Soft placement blockages keep global placement out of these areas and leave
them to buffers placed later:

* A strip of 2.16 um on the logic side of each macro group (above both halves
  of the histogram row, below the sketch and the position tables, and west of
  each reorder macro), for the hold buffers of the macro inputs.
* The centre gap of the histogram row, x = 64.304 to 135.864 um. Lane logic
  drawn into it would reach its macro pins only over the macros, on M6 alone.

The south row carries the densest power of the block, 15 mW of the
specification's macro figures in 3,106 um2 of macros and channels, or about
4.8 W/mm2.

Power grid and bumps
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width, spacing, pitch (um)
   * - M1, M2
     - rails on the row boundaries
     - 0.018
   * - M5
     - vertical VDD and VSS pairs, also over the macros, where they connect to
       the macros' M4 bars
     - 0.12, 0.072, 2.7
   * - M6
     - horizontal pairs
     - 0.288, 0.096, 5.4
   * - M7
     - vertical, VDD and VSS alternating, shared with signals
     - 0.288, 2.412, 5.4
   * - M8
     - horizontal, power only
     - 2.0, 1.0, 6.0
   * - M9
     - vertical, power only, a pair centred on each bump column and four pairs
       between columns
     - 2.0, 2.0, 10.0

Straps of 2 um need 1 um of spacing, which sets the M8 pitch. The V6 vias use
a cut pitch of 0.34 x 0.08 um and the V8 vias 0.114 um, because the default
arrays between these straps break the cut spacing rules.

The bumps have a 50 um pitch with VDD and VSS in a checkerboard, so the bumps
of one rail lie on a 70.7 um diagonal lattice. The lattice is aligned so that
a bump row falls over the centre of the south macro row.

* Rows at y = 16.16 + 50 j um, giving rows at 16.16, 66.16 and 116.16 um over
  the core.
* Columns at x = 111.456 + 50 i um, centred on the die, giving five columns
  from 11.456 to 211.456 um.
* VDD where i + j is even and VSS where it is odd, which gives 8 VDD and 7 VSS
  bumps.

Each bump lands as a 16 um pad-sized feed on the M9 strap of its rail.

IR budget
~~~~~~~~~

The specification's limit is a static drop of 3% per rail at 1.25 times
full-load power. Static drop is linear in current, and at a fixed supply the
current is linear in power, so the limit at full-load power is
3% / 1.25 = 2.4% on VDD and on VSS. That is the figure the IR run checks.

The limit is shared between the levels of a hierarchy because their drops add.
The bumps land on the block's M9, with no controller grid between bump and
block, so the block takes the whole 2.4%.

The early IR run works on the floorplan at the typical supply of 0.70 V. The
macros draw the 21.9 mW given under Memories. The standard cells are not yet
placed, so their power is estimated from the flop count at 3.88 uW a flop. That
is 50 mW for the 12,896 flops of release 1.0: 1.3 fJ of clock pin energy a
flop and cycle at 1.47 GHz, about 25 mW, and as much again for the clock tree
and logic.

The through-bus bands are the exception. A band takes a beat every cycle at
full load and draws 8.7 uW a flop, or 4.5 mW for its 513 flops. That is
6.55 uW for the bus's own cells and 2.13 uW of clock tree, from the full-load
split by unit in the run record "Workload power". For the analysis only, the
run places each band's 587 cells evenly over the band's rows and draws that
power through them, so that it enters the rails where the band is. The
database is not written back. The rest of the cell power is spread over the
rows by length and drawn through the tap cells.

On release 1.0's floorplan the run (``make ir-early`` at commit ``06d05af``,
2,755 taps) gives these drops. Both worst points lie at the west end of the
stage-1 band.

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst static drop
     - Worst point (um)
     - Limit
   * - VDD
     - 13.37 mV (1.91%)
     - (81.81, 136.35)
     - 2.4%
   * - VSS
     - 14.88 mV (2.13%)
     - (81.81, 136.62)
     - 2.4%

Port timing
~~~~~~~~~~~

Budgets are the specification's limits, counted from the mean clock arrival.
The time left inside the block is the period less the budget and the 20 ps
setup uncertainty. Port registers are placed next to their pins.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget outside
     - Left inside (func, bist)
   * - ``ing_*``, ``fp_*``
     - 270 ps
     - 390 ps
   * - ``desc_*``
     - 305 ps
     - 355 ps
   * - ``idx_*`` (``idx_flush_*`` included)
     - 370 ps
     - 290 ps
   * - ``thru_*``
     - 340 ps
     - 320 ps
   * - ``ahb_*``, and ``hresetn`` into the address capture
     - 1,362 ps (50% of ``hclk``)
     - 1,342 ps
   * - ``tms``, ``tdi``
     - 4.0 ns after the rising ``tck`` edge
     - 16 ns
   * - ``tdo``, launched on the falling edge
     - 4.0 ns before the rising edge
     - 6 ns
   * - ``scan_in``, ``scan_out`` (shift)
     - 1.0 ns against ``clk`` at 4.0 ns
     - 3.0 ns

Inputs are driven by ``BUFx4_ASAP7_75t_R`` and outputs drive 3 fF.
Minimum delays are 0. ``rst_n``, ``hresetn`` and ``trst_n`` are asynchronous
and bounded by one period of their clock. ``test_mode`` is static.

Test
----

Scan
~~~~

The ``clk`` and ``hclk`` domains have full scan in 16 chains, and no chain
mixes clocks. One chain holds the ``hclk`` flops and fifteen hold the ``clk``
flops, balanced by count. The TAP's flops are left out of the chains because
they control the test. Scan flops (SDFH) are swapped in after the floorplan and
stitched by location after global placement, so the RTL ties ``scan_out`` low.
In shift mode ``clk`` and ``hclk`` run at 4.0 ns. ``test_mode`` holds the
clock gates open, bypasses the reset synchronisers and blocks macro writes.

MBIST
~~~~~

MBIST runs March C- at speed on each macro, all macros in parallel, with
solid all-zero and all-one backgrounds. The engine in each wrapper does six
cycles an address on a two-clock macro and ten on a single-port macro. The
sketch macros are the longest, 2,560 cycles, so a run takes about 1.75 us at
680 ps. Each unit with a root gate ORs ``bist_active`` into its root enable,
so BIST reaches macros behind gated clocks. The far unit's tables run on the
free clock. A run is started and read through the TAP, and the
result also shows in the STATUS register.

TAP
~~~

The TAP is an IEEE 1149.1 controller with a 4-bit instruction register and the
IDCODE, BYPASS and MBIST instructions. It has no boundary register, so
SAMPLE/PRELOAD and EXTEST are not implemented. The instructions and data
registers are listed in the interface document.

Release 1.1
-----------

Release 1.0 cannot run without a working dedupe index engine. Every sketch hit
becomes an index request, no request leaves before the flush handshake after
the last core reset has completed, and a descriptor waits for its reply. An
engine that is absent, in bring-up or in recovery neither acknowledges the
flush nor takes requests, so the reorder buffer fills with sketch hits and
ingest stops within 64 chunks. Release 1.1 adds a register bit, INDEX_CTRL.OFF,
that turns the index off. The addresses, bit positions and values are given in
the interface document, section "Index off" and the marked rows of its tables.

What changes
~~~~~~~~~~~~

* The register file gains INDEX_CTRL with its OFF bit (``u_regs.index_off_q``)
  at an address that release 1.0 leaves unmapped. STATUS gains INDEX_OFF, the
  value that the core uses.
* The ID register and the TAP IDCODE carry a new revision, so that a station
  that reads only JTAG can also tell the releases apart.
* Descriptor bit 5, reserved in 1.0, marks a sketch hit that was passed over.
* The reorder buffer passes sketch hits over while OFF is set.

Ports, pins, the flush handshake and the sketch are unchanged, and with OFF
clear the block behaves as release 1.0.

Reorder buffer
~~~~~~~~~~~~~~

We decide each sketch hit at the request pointer, not at the sketch lookup.
The pointer steps through the allocated entries in chunk order as in 1.0, and
a hit is decided in the cycle in which the pointer steps over it, with the OFF
value that the core has in that cycle. With OFF set the hit is passed over
like a miss. It sends no request, waits neither for the flush handshake nor
for a reply, and takes its route from the chunk's class. With OFF clear it is
requested as in 1.0, and the pointer steps only once the handshake has
completed and the request register is free. A hit that waits at the pointer
is therefore not yet decided, and OFF is sampled again in every cycle of the
wait. Deciding on arrival at the pointer would leave a hit that arrived with
OFF clear waiting for a handshake that an absent engine never completes, and
the buffer would fill (the variant ``decide_on_arrival`` of the protocol
models ends in that deadlock). Because the decision is made
this late, hits held behind a flush handshake that an absent engine never
completes leave as misses once OFF is set, without a core reset.

A hit decided as a request is presented two cycles later whatever OFF does,
and counts as sent once ``idx_req_valid`` rises for it. The port rules allow a
presented request to be withdrawn only by a core reset, so OFF never cancels
one. A sent request is awaited and its reply applied as in 1.0. Descriptors
leave in chunk order, so a request stuck at an engine that has stopped still
holds ingest until a core reset.

Each entry has a flag in ``passed_q[64]``, set when the entry's hit is passed
over and cleared at release. The descriptor register ``desc_index_off_q`` holds
bit 5 of the descriptor being released.

The flush handshake runs after every core reset whatever OFF is, and requests
still wait for it. While OFF is set an engine that never answers leaves
``idx_flush_req`` high, which does no harm. OFF can be cleared without a reset,
and hits decided from then on are requested once the handshake has completed.

Crossing of OFF
~~~~~~~~~~~~~~~

OFF travels to the core with the configuration set, over the held-data crossing
of the thresholds and its synchronised load toggle. The register file holds it
for the crossing in ``u_regs.cfg_held_index_off``, and the core keeps its copy
in ``u_core_ctrl.cfg_index_off``. A write to INDEX_CTRL sends the whole set as
a threshold write does, and every later send carries the current OFF. The core
reset clears the core's copy and every load outside the core reset sets it, so
the load at the end of a core reset starts the core with the current OFF. The
copy returns to ``hclk`` through a ``dcr_sync`` as STATUS bit 6.

An ``hresetn`` alone must not change the value that the core uses. If it
did, a fabric reset with an absent engine would turn the index back on, the
next sketch hit would wait behind the open flush handshake, and ingest would
stop. While the register file is in reset, ``index_off_q`` therefore follows
the core's value as synchronised for STATUS. The load sent at the release of
``hresetn`` carries the default thresholds, as in 1.0, with the core's own OFF,
and a later threshold write carries that OFF unchanged. The epoch is kept, as
in 1.0.

``cfg_held_index_off`` changes only with a send, never in the reset. The
fabric reset returns the load toggle to 0, and at power-up the held bit has
never been sent, so the core takes no load while ``fabric_reset_n``, as seen
on ``clk``, shows the register file in reset (see Resets). The first load
after the release carries ``index_off_q``, the core's own value. A held bit
that followed the synchronised value in the reset would carry a value two
``hclk`` edges old and could undo a send made just before the reset.

The core clears its copy only with ``clk`` running, so the register file reads
it through the core's second reset synchroniser (``core_reset_n``, see
Resets), which ``rst_n`` clears without a clock and releases only after the
copy is cleared. While that shows the core in reset, ``index_off_q`` takes 0 in
the fabric reset and STATUS bit 6 reads 0, so INDEX_CTRL is never unknown after
a power-up, even one in which ``hresetn`` is released before ``clk`` starts.
The core's request is read through the same qualifier, so a request that the
core holds from power-up while ``clk`` is stopped flips no epoch, and the epoch
flips exactly once for the reset that ends.

The same synchronised output holds every configuration send. No set is sent
while it shows the core in reset, so a write, or the release of ``hresetn``,
in that time is sent once the core has left the reset. The core's
acknowledge flop ``u_core_ctrl.cfg_ack_q`` has no reset, because it follows
the toggle through a core reset, and before ``clk`` first runs it holds no
known value. A send compared against it could leave the toggle unknown in a
four-state simulation of a power-up in which ``hresetn`` is released first.
With ``clk`` running in the core reset the acknowledge has followed the
toggle before the first send.

Counters
~~~~~~~~

No counter is added. The sketch is probed and updated as in 1.0, so
SKETCH_HITS counts every sketch hit, passed-over hits included. INDEX_HITS and
DEDUPE count only applied replies and dedupe descriptors, and with OFF set from
power-up they stay at 0 while SKETCH_HITS counts. With OFF set the block keeps
one beat a cycle at full load, also when every sketch lookup hits, because no
hit waits for a reply.

ECO
~~~

Release 1.1 is built as a functional ECO, ``index_off``, on the routed
database of release 1.0, whose RTL, scripts and layout stay buildable as they
are. The patch is in ``eco/index_off/``, and the sign-off configuration is
``signoff/guymon_dcr_index_off.toml``. Every compare point that differs between
the netlists of 1.0 and of the patched RTL is rebuilt in the routed database,
which takes in register data and enable inputs, clock-gate enables and output
ports. ``ahb_hrdata`` comes straight from the read multiplexer, and
``desc_data[5]`` is a tie cell in 1.0 that becomes a driver with a port buffer,
so neither is reached through the input cones of the changed registers. New
flops join the scan chain of their clock domain. Ports, pins, the outline, the
macro places and the clock tree, except the leaves of the new flops, stay as in
1.0. The timing, area and power figures in this document are those of release
1.0.

Release 1.2: the eight-lane derivative
--------------------------------------

Release 1.0 has five lanes because five lanes placed nearest the plan's
78,000 cells (see Design), while the sampling density that the plan asks for
is eight lanes. Release 1.2 is that block. It has the function of release 1.1,
index off included, at ``LANES = 8``, and it is laid out afresh in an outline
of its own and signed off as a level of its own, ``guymon_dcr_lanes8``.

The sizes in this section come from the derivative's first synthesis
(``make lanes8-synth``) and first floorplan (``make lanes8-floorplan``) on the
working build. The macro places are those of runs l8-2 to l8-4, the layout
runs of the run record "Eight-lane derivative", and that record gives their
timing and routing. Run l8-4 (commit ``8d16be4``) is the released layout, and
the whole sign-off run on it ended SIGNOFF PASS with 29 checks passed (see
Sign-off below).

Build
~~~~~

* The level, the top module and the cell are all named ``guymon_dcr_lanes8``,
  so no view of the derivative (netlist, DEF, GDS, LEF, Liberty) shares a cell
  name with the five-lane ``guymon_dcr``.
* The sources are written by make into ``build/lanes8/src`` from ``rtl/`` and
  ``tb/``, with release 1.1's patches and then the derivative's own patches,
  ``lanes8/rtl.patch`` (module name, ``LANES`` default, IDCODE) and
  ``lanes8/tb.patch`` (the benches' top and expected IDCODE). ``rtl/``,
  ``tb/`` and ``eco/index_off/`` are not touched. From release 1.4 on, the
  reset and crossing patches of ``crossing/`` come between the two.
* Every target runs for the derivative as ``make lanes8-TARGET``
  (``lanes8/lanes8.mk``), with results in ``build/lanes8/``, layout settings
  in ``flow/config_lanes8.mk`` and the constraint modes in
  ``constraints/guymon_dcr_lanes8_*.sdc``. It is signed off with
  ``signoff/guymon_dcr_lanes8.toml`` and the locked limits
  ``signoff/guymon_dcr_lanes8.limits.toml``.

What changes
~~~~~~~~~~~~

* Eight lanes and 26 macros instead of five and 20.
* CONFIG reads the new lane and macro counts, and the TAP IDCODE gets part
  number 0xDC08. The values are given in the interface document, sections
  "Register map" and "TAP". The IDCODE changes because the MBIST fail map read
  through the TAP moves with ``LANES`` (bit 17 is sketch way 0 at five lanes
  and context 0 of lane 7 at eight), and a station that reads only the TAP
  must tell the two maps apart. The AHB ID stays that of release 1.1, because
  CONFIG already gives the lane count on the bus.
* The outline, the macro places, the bump lattice position, the place of
  stage 1 of the through bus, the spacing of the M5 supply straps and the scan
  chain lengths, all given below.

What is unchanged
~~~~~~~~~~~~~~~~~

Ports, port names and widths, clocks, constraint modes, pin sides and pin
order and port budgets are those of release 1.1. So are the register map apart
from CONFIG, the descriptor, the index-off control, the units with their
latencies and rates, the macro types and their wrappers, MBIST and the TAP
instructions. The power grid has the layers, widths and pitches of release 1.0
(``flow/pdn.tcl``), and the bumps keep the 50 um checkerboard. Only the M5
straps stand differently (see Bump rows and power grid).

The specification's limits on timing, SLVT share and IR drop are also
unchanged. The derivative's locked limits differ from release 1.0's in the
cell ceiling (216,000, twice the expected placed count) and in the outline
goal, a die area of at most 38,750 um2 instead of 31,100 um2. That goal was
locked with release 1.3, after release 1.2 had been signed off, and the die
of run l8-4 (38,698.4 um2) is under it.

Size
~~~~

.. list-table::
   :header-rows: 1

   * - Quantity
     - Trial synthesis at ``LANES = 8``, early RTL
     - First synthesis of the derivative
   * - Synthesized cells
     - 86,505
     - 87,504, of which 26 macros (87,478 standard cells)
   * - Registers
     - 14,886
     - 14,998
   * - Clock gates
     -
     - 2,006
   * - Cell area
     - 12,368.1 um2
     - 12,611.7 um2
   * - SLVT share
     -
     - 3.6% of cells
   * - Setup slack at 680 ps
     - -23.6 ps register to register after placement, in the near-match
       array
     - +8.9 ps, synthesis's estimate of the layout
   * - Placed cells
     - 102,233
     - 101,889 (run l8-2), and 113,609 in the final layout of run l8-4

The trial figures are from the run record "Trial synthesis and the choice of
LANES". Release 1.0 ended with 1.23 placed cells per synthesized cell, and at
that ratio 87,504 synthesized cells would give about 107,600. The derivative
places 1.16 cells per synthesized cell and ends at 1.30 after the clock tree,
hold buffers and the route round, still well under the cell ceiling of
216,000. The near-match array is 49,087 of the synthesized cells. Its
comparators grow from 20,480 XNORs at five lanes to 32,768 at eight.

The macros are two histogram contexts per lane and the fixed 10 of release
1.0, 16 + 4 + 4 + 1 + 1 = 26.

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Area (um2)
   * - histogram contexts
     - ``fakeregfile_64x64``
     - 16
     - 3,745.3
   * - position tables
     - ``fakeregfile_128x64``
     - 4
     - 1,123.6
   * - sketch
     - ``fakeram_256x64``
     - 4
     - 2,809.0
   * - reorder fingerprints
     - ``fakeram7_64x256``
     - 1
     - 1,556.1
   * - reorder metadata
     - ``fakeram7_128x64``
     - 1
     - 361.2
   * - all
     -
     - 26
     - 9,595.1

That is ``468.16 x 8 + 5,849.8`` um2, and the floorplan run reports 26 macros
and 9,595.1 um2. At the specification's macro figures and the enable rates
given under Memories, the macros draw 30.9 mW, of which the 16 histogram
contexts put 24 mW in the south row.

Die size
~~~~~~~~

The outline follows the rule of section Die size: 1.6:1, long side east-west,
63% starting utilisation of the derivative's own netlist with its scan flops
and macros, and a core margin of 2.16 um.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Synthesized cell area
     - 12,611.7 um2
   * - Scan swap
     - 14,913 flops x 0.0729 um2 = 1,087.2 um2
   * - A_std
     - 13,698.9 um2
   * - A_mac
     - 9,595.1 um2
   * - A_core needed
     - 23,294.0 / 0.63 = 36,974.6 um2
   * - H_die before rounding
     - 155.53 um
   * - Die
     - 248.832 x 155.52 um (576 rows), 38,698 um2
   * - Core
     - 244.512 x 151.2 um (4,528 sites, 560 rows), 36,970.2 um2
   * - Utilisation at the first floorplan
     - 63.01%

The height is taken to 155.52 um, a whole number of 2.16 um macro-grid steps
(72), which is 0.009 um under the exact figure and gives 63.01% instead of
63%. The width, 1.6 x 155.52 = 248.832 um, is already on the site grid. The
die is 25% larger than release 1.0's 31,056 um2.

Positions below are from the die's lower-left corner. The core runs from 2.16
to 246.672 um in x and from 2.16 to 153.36 um in y, and the die centre is at
(124.416, 77.76) um.

Pins
~~~~

Pins keep the groups, edges, order and 0.144 um pitch of release 1.0, and
their positions are listed in the integration notes, section "Release 1.2".
The 515 south bus slots take 74.16 um. Centred on the die they run from
x = 87.324 to 161.340 um, inside the middle third (82.944 to 165.888 um,
82.94 um wide). Four tracks would need 98.88 um, so three tracks is still the
widest pitch that keeps the bus in the middle third. ``clk`` and ``rst_n`` are
at x = 124.332 and 124.476 um.

The west and east groups are counted from the south corners and keep the
positions of release 1.0. The west pins end at y = 83.244 um, 24.8 um below
the sketch keep-out. The east pins reach y = 71.868 um, and the fingerprint
macro on the east edge starts at y = 69.12 um, so the top 20 index pins
(``idx_req_fp[236]`` to ``idx_req_fp[255]``) lie beside that macro, which
leaves 2.17 um to the east edge. In release 1.0 the top 35 index pins lay
beside the metadata macro in the same way. Run l8-4 routes them with no router
violation.

Macro rows
~~~~~~~~~~

The 16 histogram macros stand in one south row of eight facing pairs, with
the pair of release 1.0 (two 8.36 um macros and a 5.46 um channel, 22.18 um
wide on a 22.46 um pitch). Between the port columns the row has 211.4 um
(x = 18.576 to 229.976 um). Four pairs a side take 2 x (3 x 22.464 +
22.184) = 179.15 um, which leaves a centre gap of 32.248 um under ``clk`` and
``rst_n``, and ``clk`` runs north through it to the clock root at the die
centre, about 76 um.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Row
     - Content
     - Extent in x (um)
   * - south, y 2.16 to 30.16
     - West: a port column of 16.42 um, then lanes 0 to 3 as four facing
       pairs. East: lanes 4 to 7 as four facing pairs, then a port column of
       16.70 um. Context 0 of each lane is MY and context 1 R0.
     - 18.576 to 108.152 and 140.400 to 229.976, a 32.248 um gap at the
       centre
   * - north-west, y 110.16 to 152.16
     - Four sketch ways as two facing pairs, above the fingerprint pins.
     - 2.160 to 80.656
   * - north, y 118.80 to 152.40
     - Four position tables in one row east of the through-bus pins, at
       x = 164.592, 178.416, 192.240 and 206.064 um. Every one is MY with its
       pins facing east into a 5.46 um channel before the next.
     - 164.592 to 214.424
   * - north-east corner, y 131.76 to 153.36
     - Reorder metadata macro, R0 with its pins facing west, towards the last
       table's pins across a 15.4 um channel.
     - 229.824 to 246.544
   * - east edge, y 69.12 to 115.92
     - Reorder fingerprint macro below the table row, R0 with its pins facing
       west.
     - 213.408 to 246.658

The first floorplan kept release 1.0's column of two stacked pairs of tables
east of the bus corridor. With four lanes east of the bus, that column stands
in the middle of the east half, and the near-match and reorder wires had to
cross it on M6. Its first global route (run l8-1) left 841 edges over
capacity, 513 of them on M6. In one row along the north edge the tables leave
nothing to cross, and the global route of run l8-2 left 39. The derivative's
layout setting ``TABLES_ON_NORTH_ROW = 1`` selects the row.

The soft placement blockages of release 1.0 carry over: a 2.16 um strip on
the logic side of each macro group (below the table row and west of each
reorder macro, twice as wide west of the fingerprint macro), the centre gap of
the histogram row, and the west port column but for a strip along the west
edge.

We keep one row and do not stack the histogram macros in two tiers. Two tiers
reaching y = 80 um would face about 510 of the 534 west pins and all 455 east
pins with macros. Their nets would then cross the macros on M6, the route that
release 1.0 had to remove over context 0 of lane 0, and the second tier would
sit in the band where the near-match array was congested in release 1.0.

With one row the bus passes over the two inner pairs (lanes 3 and 4) on its
way to the south pins, as it already passed over the pair of lane 2 in
release 1.0. The macros block M1 to M4 only. A macro has 208 signal pins, all
on M4 on its pin face, so a pair has 416 pins to bring out on M5 and M7 over
the pair. We count the vertical tracks over each pair's 22.184 um:

* M5 has a 0.048 um pitch, 462 tracks over a pair.
* The M5 straps are 0.12 um wide, one VDD and one VSS strap in each 2.7 um
  pitch with their centres 1.344 um apart. A signal wire must keep 0.072 um
  from a strap, so each strap takes 5 or 6 tracks. The strap positions are
  those of the final DEF of run l8-4.
* M7 has a 0.064 um pitch, 347 tracks over a pair, and its 0.288 um straps,
  one every 2.7 um, take 7 or 8 tracks each.
* We count each bus bit on one M5 track over the row, that of its pin, which
  is every third track. A bit whose pin track lies within a strap's clearance
  takes a free track nearby instead.

.. list-table::
   :header-rows: 1

   * - Pair
     - Bus bits over it
     - M5 tracks left
     - M7 tracks left
     - Tracks for 416 pins
     - Pins per track
   * - lane 3 (x 85.968 to 108.152)
     - 145
     - 462 - 98 - 145 = 219
     - 287
     - 506
     - 0.82
   * - lane 4 (x 140.400 to 162.584)
     - 146
     - 462 - 92 - 146 = 224
     - 289
     - 513
     - 0.81
   * - lanes 0 to 2 and 5 to 7
     - 0
     - 364 to 370
     - 283 to 290
     - 653 to 660
     - 0.63 to 0.64
   * - release 1.0, lane 2
     - 80
     - 462 - 82 - 80 = 300
     - 283
     - 583
     - 0.71

Counted on the first floorplan, where the straps still stood in pairs 0.192 um
apart, the inner pairs had 516 and 525 tracks. The interleaved straps take 10
and 12 more M5 tracks over them. The inner pairs are tighter than any pair of
release 1.0, whose lane 2 routed with no router violation in run f13. Runs
l8-2 to l8-4 route them with no router violation as well.

Through-bus bands
~~~~~~~~~~~~~~~~~

Each stage keeps an inclusive region 16 rows (4.32 um) high across its pins,
x = 87.312 to 161.352 um, and holds the 587 cells of release 1.0 (513 scan
flops and 74 leaf gates). Stage 2 lies just above the keep-out strip of the
south row (y = 32.32 to 36.64 um). Stage 1 no longer lies under the north pins
but on the last bump row (y = 113.94 to 118.26 um, centred 0.06 um below the
row at y = 116.16 um), for the reason given under Bump rows. Its top is
0.54 um below the table row and its east end 3.24 um west of the first table,
and it clears the sketch.

The wire from the north pins down to stage 1 grows by about 35 um, and the
wire between the stages shortens by as much. The ``thru_in`` budget leaves
320 ps inside the block for it. In run l8-2, 92 ``thru_in_data`` paths to
stage 1 missed setup by up to 14.1 ps after detailed routing. Their port
buffers had been sized down to delay cells for hold, and the band's gated
clock arrives about 65 ps before the mean arrival that the budget counts from.
The derivative's repair after the clock tree and in the route round therefore
keeps 20 ps of setup in hand (``SETUP_SLACK_MARGIN = 20``, a setting of the
derivative only). Run l8-3 ended at +2.7 ps, and in the sign-off run on l8-4
no path has less than +24.7 ps of setup in any mode or corner.

Halves
~~~~~~

As in release 1.0 the bus cuts the die into a west half and an east half,
and the split follows ``LANES/2``, so each half now has four lanes. The west
half holds the ingest register, lanes 0 to 3, history copy W with its lanes'
comparators, the west partial adder tree and the sketch. The east half holds
lanes 4 to 7, history copy E, the east partial adder tree, the result and
route logic, the position tables, the reorder buffer and the descriptor and
index port registers. The registered crossing of the bus is unchanged.

Bump rows and power grid
~~~~~~~~~~~~~~~~~~~~~~~~

The power grid is that of release 1.0 (section Power grid and bumps), with
the M9 pairs centred on the derivative's bump columns and the M5 straps
interleaved. The bumps keep the 50 um checkerboard, and ``flow/bumps.tcl``
places them by the same rule.

* One row runs over the centre of the histogram row and the others follow
  every 50 um, giving rows at y = 16.16, 66.16 and 116.16 um over the core.
  The next, at 166.16 um, is off the die.
* Columns at x = 124.416 + 50 i um, centred on the die, giving five columns
  from 24.416 to 224.416 um.
* VDD where i + j is even and VSS where it is odd, which gives 8 VDD and 7 VSS
  bumps over the core.

The core's top edge is 37.2 um beyond the last row, against 21.0 um in
release 1.0. Stage 1 of the bus draws the densest cell power of the block, and
its band held the worst VSS drop of release 1.0 (2.07% in the closing
sign-off run, at a through-bus flop near the north edge). Under the north
pins of the derivative it would be centred 35.0 um beyond the last row instead
of 18.8 um. The derivative's row rule is therefore that stage 1 is centred on
the last bump row over the core (``THRU_STAGE1_ON_BUMP_ROW`` in the layout
settings), and ``flow/macros.tcl`` places it so.

In release 1.0 the M5 straps stand in VDD and VSS pairs, their centres
0.192 um apart. Each rail reaches its strap through an M2-to-M5 stack that
takes one M4 track, so a pair puts the stacks of both nets into one gcell
column, and every horizontal wire through the near-match array had to cross
such a column about one track short. The derivative interleaves the straps
instead (``M5_STRAPS_INTERLEAVED = 1`` in its layout settings). They keep the
0.12 um width and the 2.7 um pitch per net, and the centres of the two nets'
straps stand 1.344 um apart (1.224 um spacing), so that each column carries
the stacks of one net. The global route went from 54 edges over capacity in
run l8-3 to 32 in run l8-4, and from 45 to 24 after repair.

IR budget
~~~~~~~~~

The specification's limit is that of release 1.0, 2.4% per rail at full-load
power. The early IR run works as for release 1.0 (section Floorplan, IR
budget). The derivative's 14,998 flops at 3.88 uW give 58.2 mW of cell power,
and each bus band's 587 cells draw their 4.5 mW inside the band, stage 1 on
its bump row. The macros draw 30.9 mW. On the floorplan of run l8-4, with the
interleaved M5 straps, the run (``make lanes8-ir-early`` at commit
``8d16be4``, 3,255 taps, 8 VDD and 7 VSS bumps) gives these drops.

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst static drop
     - Worst point (um)
     - Limit
   * - VDD
     - 12.71 mV (1.82%)
     - (2.214, 59.670)
     - 2.4%
   * - VSS
     - 11.90 mV (1.70%)
     - (246.618, 37.260)
     - 2.4%

The worst points lie at the west and east core edges, not at the bands.
Inside the bands the worst drop is 7.5 to 8.0 mV. With the straps in pairs
(floorplan of run l8-2, commit ``06d05af``) the same run gave 1.61% on VDD and
the same VSS figure.

The sign-off run on l8-4 measures the drop at full load (146.21 mW) at 1.98%
on VDD, at a clock buffer beside the stage-1 band (102.06, 113.67 um), and at
1.96% on VSS, in the north strip above the band (128.52, 150.12 um). Both are
under the specification's 2.4%.

Scan chains
~~~~~~~~~~~

The derivative has the 16 chains and the scan ports of release 1.1. Chain 15
holds the ``hclk`` flops and chains 0 to 14 the ``clk`` flops. The first
floorplan swaps 14,913 flops for scan flops. In the scan chain list of run
l8-4, chains 0 to 13 hold 974 flops each, chain 14 holds 975 with one
inversion, and chain 15 holds 302. The longest chain loads in 3.9 us at
250 MHz.

Sign-off
~~~~~~~~

The whole sign-off run on run l8-4 (commit ``8d16be4``) ended SIGNOFF PASS
with 29 checks passed. Its route round repairs slew and capacitance on the
extracted wires with the case on ``test_mode`` lifted
(``ROUTE_ECO_REPAIR_DESIGN = 1``, a setting of the derivative only). The first
sign-off, on run l8-3, had found 33 pins over the 0.32 ns slew limit at SS:
the test enables of 32 clock gates in the 2,006-gate ``test_mode`` tree, which
the functional case had kept from repair, and one hold buffer added after the
last slew repair.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run l8-4
     - Limit
   * - Setup slack, every mode and corner
     - +24.7 ps
     - 0
   * - Hold slack, every mode and corner (FF)
     - +11.3 ps
     - 0
   * - Worst slew at SS
     - 0.269 ns
     - 0.32 ns
   * - Port skew at SS, clock slew at TT
     - 26.1 ps, 34.5 ps
     -
   * - Static drop at full load, VDD and VSS
     - 1.98%, 1.96%
     - 2.4%
   * - Power at full load
     - 146.21 mW, of which 30.46 mW macros
     -
   * - Placed cells, cell area
     - 113,609, 15,908.7 um2
     - 216,000 cells
   * - DRC, LVS
     - pass
     -
   * - Gate simulation of the final netlist
     - 24 of 24 bench runs, the TAP run reading IDCODE 0x2DC0_8001 and MBIST
       on all 26 macros among them
     -
   * - Faults, mutants, coverage
     - 4 of 4, 2 of 2, 3 of 3
     -

Our own checks ran on the same layout (``make lanes8-checks`` and the
four-state check of the final netlist).

.. list-table::
   :header-rows: 1

   * - Check
     - Run l8-4
     - Limit
   * - Scan shift
     - pass, 16 chains of 302 to 975 flops (14,913)
     -
   * - Four-state reset
     - pass on the RTL and the final netlist
     -
   * - SLVT share
     - 9.68% of 113,609 cells
     - 25%
   * - Standard-cell power at TT (``make power-workloads``)
     - full load 119.10 mW, quarter load 34.2% (40.72 mW), idle 6.3%
       (7.47 mW) with no macro enabled
     - quarter 40%, idle 15%
   * - Hand-off views read back (``make lanes8-base-views-check``)
     - 274 of 274 figures
     -

The global route of run l8-4 leaves 24 edges over the router's reduced
capacity after repair, and detailed routing finishes with no violation. The
overflow stays an open item of the sign-off after three attempts, the north
row of tables, the interleaved M5 straps and the fingerprint pins below the
ingest pins, the last not kept (run record "Eight-lane derivative", section
"Overflow after three attempts"). Both 256-bit groups of the west edge cross
the west half of the near-match array, and the one that runs level through
it makes the congested column.

Release 1.3: spare cells and metal revision
-------------------------------------------

Neither released layout holds a spare cell, so a change made after the base
layers are fixed would need a full mask set. Release 1.3 lays the eight-lane
derivative out again as a tapeout base that a metal-only ECO can change. It
adds clusters of spare cells over the standard-cell area and a revision field
that is set by metal alone. The metal-only ECO itself will be a later release.

Build
~~~~~

* The level is still ``guymon_dcr_lanes8``, signed off with the configuration
  and locked limits of release 1.2. The limits now carry the outline goal
  (see Release 1.2, What is unchanged).
* Release 1.2 stays buildable from its release commit ``7f7627a`` and
  release 1.3 from ``61bfe41``. On main the derivative's targets
  (``make lanes8-TARGET``) build release 1.5.
* The revision wrapper comes with the derivative's RTL patch
  (``lanes8/rtl.patch``), so ``rtl/`` is not touched. The spare settings
  stand in the placement section of ``flow/config_lanes8.mk``
  (``SPARE_LATTICE_PITCH = 20`` and ``SPARE_REACH = 15``, both in um).
  Release 1.0's settings have none.

Function, ports, clocks, constraint modes, port budgets, macros, outline, pin
places, bump lattice and scan chains are those of release 1.2. No spare is on
a scan chain or on the clock tree, and the spares draw leakage only, so we
expect timing, power and IR drop to move little. The figures of the release
1.3 layout, the starting utilisation with and without the spares among them,
are in the run record "Spare-cell base".

Cluster content
~~~~~~~~~~~~~~~

A cluster contains 15 cells, 7.182 um of row and 1.94 um2. Every cell is LVT,
the design's first Vt (``_ASAP7_75t_L``), and none is on the flow's list of
barred cells. An instance is named ``<cluster>_<kind>``.

.. list-table::
   :header-rows: 1
   :widths: 20 8 26 46

   * - Cell
     - Count
     - Kind
     - Use in a metal-only change
   * - ``INVx2``
     - 2
     - ``inv2_0``, ``inv2_1``
     - inversion, and a 2:1 multiplexer with the AOI22 or OAI22
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - ``nand2_0``, ``nand2_1``, ``nor2_0``, ``nor2_1``
     - small functions
   * - ``AOI22x1``, ``OAI22x1``
     - 1 each
     - ``aoi22``, ``oai22``
     - small functions, a multiplexer with the inverters
   * - ``XOR2x1``
     - 1
     - ``xor2``
     - small functions
   * - ``BUFx4f``
     - 1
     - ``buf4``
     - drives a longer wire
   * - ``HB1xp67``
     - 1
     - ``delay``
     - fixes a hold miss
   * - ``SDFHx1``
     - 1
     - ``sdff``
     - a new flop, joined to a scan chain
   * - ``DFFASRHQNx1``
     - 1
     - ``dffasr``
     - a flop with asynchronous set or clear
   * - ``TIEHIx1``, ``TIELOx1``
     - 1 each
     - ``tiehi``, ``tielo``
     - hold the cluster's inputs

The gates are x1 rather than the weak xp33 and xp5 cells. The flow bars those,
and a metal-only change cannot resize a cell, so a weak spare would stay weak
wherever it is used (design review row SP-5). HB1xp67 is the one weak cell
among them, and the flow leaves the HB delay cells free for hold.

Lattice and reach
~~~~~~~~~~~~~~~~~

The clusters stand on a square lattice of ``SPARE_LATTICE_PITCH`` (20 um)
over the core, 13 columns by 8 rows of points, named ``spare_c00`` on. A
point that falls in a macro, its halo, a through-bus or root-gate region or a
keep-out moves to the nearest free row area, and is kept only where it reaches
cells that no other cluster reaches. Two more clusters cover the corners of
the gap between the south histogram pairs.

No point of a 20 um square lies more than 14.1 um from its centre, so every
placed standard cell must have a cluster centre within ``SPARE_REACH``
(15 um). The reach is measured from the placed cells and not from the
lattice. The script plans the clusters 1 um short of it, so that cells that
later steps add stay inside. A lattice of 12 columns would have left the
cells along the west and east core edges about 15.8 um from a cluster, which
is why the lattice has 13.

The macro pin channels hold no cluster. Short clusters of one row had been
planned there, but the channels have no rows at all: the tap step removes row
pieces under 14 um, which would get no tap (see Floorplan), so no standard cell
can stand in a channel and none needs a spare. The number of clusters, the
cells of each type and the worst reach of the release 1.3 layout are in the
run record "Spare-cell base".

Connections and placement
~~~~~~~~~~~~~~~~~~~~~~~~~

Every spare input is on one of the cluster's two tie nets, ``<cluster>_high``
from its TIEHIx1 and ``<cluster>_low`` from its TIELOx1, and every spare
output is open. The flops are held inactive as follows.

.. list-table::
   :header-rows: 1

   * - Cell
     - Inputs low
     - Inputs high
   * - ``SDFHx1``
     - D, SI, SE, CLK
     -
   * - ``DFFASRHQNx1``
     - D, CLK
     - SETN, RESETN (set and clear inactive)

The gates, buffer, delay cell and ties are ``dont_touch``. The two flops are
not, because a ``dont_touch`` flop stops the clock tree builder (design
review row SP-2), and nothing after their creation deletes or repairs a flop
whose D and clock sit on ties. No spare is stitched into a scan chain or made
a sink of the clock tree.

The spares are created after global placement, once the chains are stitched,
each cluster on its lattice point. Detailed placement legalizes them with the
other cells, and they are then FIXED. A point that falls in a dense bin, as in
the near-match array, moves to the nearest free site and is never dropped.
The spare step writes the list of spares beside the scan chain list, one line
a cell with its cluster, instance, master and place in um, and the checks
read it.

Use in a metal-only change
~~~~~~~~~~~~~~~~~~~~~~~~~~

A metal-only change connects spares on the metal layers and leaves the base
layers as they are.

* A new flop is a cluster's SDFHx1. It joins a chain with three connections:
  SE to ``scan_en``, SI from the previous flop's output, and the next flop's
  SI from its QN. The design stays full scan, and the chain grows by one flop
  and changes its inversion.
* A flop that needs an asynchronous clear, such as a TAP flop on ``trst_n``,
  is a cluster's DFFASRHQNx1.
* The gates make small functions, and an AOI22x1 or OAI22x1 with the
  inverters makes a 2:1 multiplexer. HB1xp67 fixes a hold miss, and BUFx4f
  drives a longer wire.

Metal revision
~~~~~~~~~~~~~~

The revision is a four-bit field, ``revision[3:0]`` from the wrapper
``dcr_metal_revision`` (instance ``u_metal_revision`` in the top). It is the
version of the TAP IDCODE (bits 31:28) and the revision byte of the ID
register. The values of each release are given in the interface document,
section "Revision". Release 1.3 reads as release 1.2, with revision 4'b0010.

Each bit has a generate block ``g_bit[N]`` with a TIEHIx1 (``u_high``) and a
TIELOx1 (``u_low``) side by side. The bit net is on one of them and the
other's output is open, so at 4'b0010 bits 3, 2 and 0 hang on ``u_low`` and
bit 1 on ``u_high``. Each bit net reaches both the TAP and the register read
multiplexer from its pair. A metal-only change advances the revision by
moving the net of each changed bit from one tie of its pair to the other, on
the metal layers only.

The flow would split or delete these pairs. Its tie-fanout repair gives each
load a tie of its own and deletes the original, dead-logic removal deletes
the open partner, and the scan step's sweep deletes ties without a load
(design review row SP-1). The eight ties and four bit nets are therefore
``dont_touch`` from the floorplan on and excluded by name from every sweep,
and each pair is placed FIXED, side by side, near its loads.

A gate that a bit net drives has a constant output, and the flow's repair
passes over constant nets, so a long wire after such a gate is never
buffered. The route round therefore moves each of these gates beside its own
loads, and the long wire is the tie's, which has no slew to lose (run
record "Spare-cell base", section "Slew of the revision logic").

Checks
~~~~~~

The derivative's floorplan and scan check (``make lanes8-check-floorplan``)
reads the list of spares with the layout. It checks:

* the number of clusters and of spare cells of each type, and that no spare
  is one of the flow's barred cells;
* that every spare is FIXED, every spare input on its cluster's tie nets and
  every spare output open;
* that no spare is on a scan chain or on the clock tree;
* the distance from every placed standard cell to its nearest cluster,
  reporting the worst against ``SPARE_REACH``;
* four revision pairs, each with one output on its bit net and the other
  open.

The check must fail on a bad case of each kind, among them an untied spare
input, a missing revision pair and a spare flop on a chain. The scan checks
count every flop, spares included, and report any flop outside the chains
that is neither a TAP flop nor a listed spare. The TAP and register bench runs
read IDCODE and ID on the final netlist, and CI takes the derivative through
detailed routing.

Releases 1.4 and 1.5: reset and crossing mends
----------------------------------------------

Release 1.4 mends the crossing between the register file (``hclk``) and the
core (``clk``) in both blocks, so that no state that a reset has not yet
defined reaches the other domain, reaches STATUS or makes a load. It also
keeps a snapshot request made while another is pending. Release 1.5 adds the
clear of the core's two held MBIST status words in the core reset, so that
STATUS and the TAP also read a cleared status after a core reset that their
clock did not see, and after a power-up with ``hclk`` late. The mechanisms are
described where they belong (Resets, Clocks, Crossing of OFF). The function,
ports, registers, clocks, modes, port budgets and identification are those of
release 1.1 in ``guymon_dcr`` and of release 1.3 in ``guymon_dcr_lanes8``, so
IDCODE and ID read as there.

Build
~~~~~

* The mends are two RTL patches and two bench patches in ``crossing/``,
  applied after release 1.1's patches and, for the derivative, before its
  own. Release 1.5's are ``rtl_mbist_status.patch`` and
  ``tb_mbist_status.patch``.
  ``rtl/``, ``tb/`` and ``eco/index_off/`` are not touched.
* In each release ``guymon_dcr`` is laid out afresh in release 1.0's outline,
  floorplan, pin places and layout settings (``flow/config.mk``), as ``make
  lanes5-TARGET`` (``crossing/crossing.mk``) with results in ``build/lanes5``,
  and signed off with ``signoff/guymon_dcr_lanes5.toml`` and the locked limits
  of ``guymon_dcr``. Release 1.1's functional ECO on release 1.0's database is
  not needed by this layout. Its scripts and configuration stay in the tree,
  outside the build and CI.
* ``guymon_dcr_lanes8`` is laid out afresh by the derivative's flow, spare
  clusters and revision ties included, and signed off with its own
  configuration and locked limits. The layout stays a base for a metal-only
  change.

The new registers are few: the snapshot flag ``u_regs.snap_again_q``, the
MBIST qualifier ``u_regs.mbist_core_ready_q``, the core's synchroniser of
``fabric_reset_n`` (``u_core_ctrl.u_sync_fabric_reset``) and the four flops of
``u_core_ctrl.u_release_sync``, a new wrapper ``dcr_release_sync``. Release
1.5 adds none. The figures of release 1.4's layouts are in the run record
"Reset and crossing mends", and those of release 1.5's in "MBIST status in
the core reset".
