guymon-dcr integration notes
============================

The controller holds two copies of guymon-dcr, one per ingest pipe. Each copy
is a flat ASAP7 block of 222.912 x 139.32 um with 20 SRAM macros
(``LANES = 5``), clocked at 1.47 GHz. Its west edge takes chunks from the
pipe's chunker and fingerprints from the pipe's hash engine. Its east edge
sends index requests to the dedupe index engine and route descriptors to the
descriptor receiver. The compression engines' 512-bit write-data bus enters on
the north edge and leaves on the south edge two ``clk`` cycles later. The port
behaviour is specified in the interface document. These notes give what the
controller must provide around each copy.

Release 1.1 adds a register bit that turns the dedupe index off, so that a copy
can run without a working index engine. It changes no port or pin (see Release
1.1).

Release 1.2 is an eight-lane derivative of release 1.1 with the same ports. It
is a separate block, with its own cell name, outline, pin positions and bump
lattice (see Release 1.2).

Release 1.3 is release 1.2 laid out again with spare cells and a revision set
by metal, so that it can be changed by a metal-only ECO. It keeps the block,
pins and bumps of release 1.2 (see Release 1.3).

Layout figures are from the routed layout of run f13 (flow of commit
``a9b6624``), and run figures from the whole sign-off run on that layout, which
ended SIGNOFF PASS. The project's own checks ran on the same layout. A figure
from another run names that run. All of these are release 1.0 figures. Release
1.1 keeps the ports, pins, outline, macros and clock tree, and its own figures
are in the run record "Index-off ECO".

Pins
----

Pins sit on one routing track in three of their edge's layer, a pitch of
0.144 um, on M5 along the north and south edges and on M4 along the east and
west edges. Each pin is a 0.024 x 0.084 um shape at the block boundary.
Positions are pin centres in um from the block's lower-left corner, read from
the routed DEF of run f13. Within a bus, bit 0 has the lowest coordinate.

.. list-table::
   :header-rows: 1
   :widths: 8 14 46 7 7 18

   * - Edge
     - Interface
     - Ports, lowest coordinate first
     - Pins
     - Layer
     - Span (um)
   * - north
     - through bus in
     - ``thru_in_data[255:0]``, ``thru_in_valid``, two empty slots,
       ``thru_in_data[511:256]``
     - 513
     - M5
     - x 74.364 to 148.380
   * - south
     - through bus out, core clock and reset
     - ``thru_out_data[255:0]``, ``thru_out_valid``, ``clk``, ``rst_n``,
       ``thru_out_data[511:256]``
     - 515
     - M5
     - x 74.364 to 148.380, ``clk`` at 111.372, ``rst_n`` at 111.516
   * - south
     - fabric
     - ``hclk``, ``hresetn``, ``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``,
       ``ahb_hwrite``, ``ahb_hsize``, ``ahb_hburst``, ``ahb_hprot``,
       ``ahb_hwdata``, ``ahb_hready``, ``ahb_hreadyout``, ``ahb_hresp``,
       ``ahb_hrdata``
     - 95
     - M5
     - x 2.172 to 15.708
   * - south
     - test
     - ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``, ``test_mode``,
       ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - 39
     - M5
     - x 215.148 to 220.620
   * - west
     - ingest
     - ``ing_tvalid``, ``ing_tready``, ``ing_tuser[17:0]``,
       ``ing_tdata[255:0]``
     - 276
     - M4
     - y 4.332 to 43.932
   * - west
     - fingerprint
     - ``fp_valid``, ``fp_ready``, ``fp_data[255:0]``
     - 258
     - M4
     - y 46.236 to 83.244
   * - east
     - descriptor
     - ``desc_valid``, ``desc_ready``, ``desc_data[127:0]``
     - 130
     - M4
     - y 4.332 to 22.908
   * - east
     - index
     - ``idx_flush_req``, ``idx_flush_ack``, ``idx_rsp_valid``,
       ``idx_rsp_ready``, ``idx_rsp_tag``, ``idx_rsp_hit``, ``idx_rsp_ref``,
       ``idx_req_valid``, ``idx_req_ready``, ``idx_req_tag``, ``idx_req_fp``
     - 325
     - M4
     - y 25.212 to 71.868
   * - top
     - supply
     - ``VDD``, ``VSS`` (see Power)
     - 2
     - M9
     - full height

Bit i of the through bus has the same x on both edges. The controller's bus
wiring can therefore meet the block straight from the north and leave it
straight to the south. The north row has two empty slots at x = 111.372 and
111.516 um, above ``clk`` and ``rst_n``. Those two pins are reached from the
south, between ``thru_out_valid`` and ``thru_out_data[256]``, and the
controller's clock and reset wires run inside the outgoing bus. Inside the
block, ``clk`` runs about 70 um north to the root buffer of its tree near the
die centre.

Two copies
----------

* Both copies are placed R0. A copy mirrored east to west would put its ingest
  and fingerprint pins on the east edge, and a copy flipped north to south
  would turn the bus around.
* Each copy's chunker and hash engine abut its west edge, facing the pins
  between y = 4.332 and 83.244 um, as the ingest and fingerprint budgets
  (270 ps) assume.
* The descriptor receiver sits east of the copy. The index budget (370 ps)
  allows for an index engine across the die.
* The through bus enters each copy on the north edge and leaves it on the south
  edge, within x = 74.364 to 148.380 um. Each copy adds two ``clk`` cycles, so
  a bus that crosses both copies in series gets four, and the copies must then
  stand with their bus spans at the same x.
* Both copies must sit on the chip's bump lattice (see Power). The VDD bump at
  (11.456, 16.16) um of each copy must fall on a VDD bump. The origins of the
  two copies therefore differ by (50a, 50b) um with a + b even. For stacked
  copies with aligned bus spans (a = 0), b must be even, which puts them at
  least 200 um apart in y. At 150 um, VSS bumps would sit over the VDD straps.
* Each copy has a separate ``rst_n`` from its ingest pipe, a separate index
  channel and a separate descriptor receiver. An index engine that serves both
  copies must run each channel's flush handshake over the requests of that
  channel only.
* ``hclk``, ``hresetn`` and the AHB-Lite bus can be shared. The fabric decodes
  a separate ``ahb_hsel`` for each copy, and each copy decodes 12 address bits
  (4 KiB).
* The two TAPs can be chained, ``tdo`` of one to ``tdi`` of the other, with
  ``tck``, ``tms`` and ``trst_n`` shared. Both return the same IDCODE, and the
  test software tells them apart by their place in the chain.
* The scan chains of the two copies are separate, 16 each.

Clocks
------

The block has three clocks. They are asynchronous to each other, and the block
assumes no phase or frequency relation between them. All crossings between
them are inside the block, behind two-flop synchronisers.

.. list-table::
   :header-rows: 1
   :widths: 10 20 18 52

   * - Clock
     - Function and BIST
     - Scan shift
     - Source
   * - ``clk``
     - 680 ps (1.47 GHz)
     - 4.0 ns (250 MHz)
     - the ingest pipe's core clock, shared with the chunker, hash engine,
       index engine, descriptor receiver and compression engines
   * - ``hclk``
     - 2,724 ps (367 MHz)
     - 4.0 ns (250 MHz)
     - the AHB-Lite fabric clock
   * - ``tck``
     - 20 ns (50 MHz)
     - 20 ns (50 MHz)
     - the test host, through the chip's TAP chain

The neighbours on the core ports must run on the same ``clk`` as the block,
because those ports are timed synchronously with the budgets under Port
timing. A controller that makes ``hclk`` by dividing a faster clock must still
deliver it as a separate clock at the pin. In scan shift the chip drives
``clk`` and ``hclk`` at 4.0 ns with ``test_mode`` and ``scan_en`` high, and
``tck`` keeps its 20 ns.

The port budgets are counted from the mean arrival of the clock at the block's
port registers, not from the pin. They assume that the neighbours' port
registers see the same edge at the same time. The controller's clock tree must
therefore balance the neighbours to the block's insertion delay. The sign-off
run on run f13 measured these arrivals, from the pin, in the functional mode.

.. list-table::
   :header-rows: 1

   * - Clock
     - Port registers
     - Mean arrival SS / TT / FF (ps)
     - Port skew at SS (ps)
   * - ``clk``
     - 2,313
     - 316.4 / 230.2 / 181.7
     - 22.0
   * - ``hclk``
     - 243
     - 191.8 / 139.3 / 110.1
     - 19.7
   * - ``tck``
     - 8
     - 189.2 / 138.7 / 110.7
     - 3.7

Resets
------

Each reset is active low and may assert asynchronously. A reset of one domain
alone does the following.

.. list-table::
   :header-rows: 1
   :widths: 11 19 40 30

   * - Reset
     - Release
     - Clears or restarts
     - Leaves alone
   * - ``rst_n``
     - through a two-flop synchroniser on ``clk``, which must run
     - All chunks, fingerprints, descriptors and index requests in flight are
       dropped. Histograms, position tables and sketch are cleared (256
       cycles). The sequence number restarts at 0, the counters clear, and a
       running MBIST stops with its status cleared. The register file resends
       the thresholds and a flipped epoch, and in release 1.1 the current
       INDEX_CTRL.OFF.
     - through bus, register values, snapshot registers, TAP
   * - ``hresetn``
     - synchronous to ``hclk``, within the AHB-Lite input budget
     - All registers return to their reset values, the snapshot and the
       register file's epoch included. The default thresholds are sent to the
       core. In release 1.1 INDEX_CTRL takes the OFF value that the core uses
       instead, and the load carries it unchanged.
     - core traffic, the core's epoch, counters, through bus, MBIST, TAP, and
       in release 1.1 the OFF value that the core uses
   * - ``trst_n``
     - directly, with TMS high
     - The TAP goes to Test-Logic-Reset with IDCODE selected, and its MBIST
       start and ``tdo`` flops clear.
     - everything else, a running MBIST included

The core restarts after ``rst_n`` only once ``hclk`` runs and ``hresetn`` is
released, because it waits for its configuration from the register file. At
power-up the two clocks may start in either order, before or after
``rst_n`` is released, and ``hclk`` runs before ``hresetn`` is released.
From release 1.4 on every order ends as one with both clocks
running: OFF at 0, epoch 1, the readies up only after both releases, and
STATUS bits 0 and 3 to 6 at 0 until the core runs (the MBIST bits from
release 1.5 on when ``hclk`` starts late). Releases 1.1 to 1.3 can
start with OFF at 1 or the epoch at 0 when ``hclk`` starts after the ``rst_n``
release or ``clk`` after the ``hresetn`` release, so with those the chip
should start both clocks before it releases either reset. The
interfaces add these rules, detailed in the interface document (sections
"Resets at the ports" and "Flush handshake").

* ``rst_n`` is the reset of the whole ingest pipe. The chunker and the hash
  engine reset and restart with it, so that the first beat afterwards starts
  chunk 0 and the first fingerprint belongs to that chunk. A chunker that kept
  sending the rest of a chunk would have those beats taken as a new chunk.
* While ``clk`` runs, a ``rst_n`` pulse must span at least two rising ``clk``
  edges. A shorter one is not a supported reset: the register file may not
  see it at all, and it can leave the TAP's MBIST status from before it in
  place (design review rows RX-8 and RX-12).
* After ``rst_n`` falls, transfers can still complete at the first two ``clk``
  edges. From the third edge the readies and the block's valids are low, and
  ``idx_flush_req`` is high from the fourth. The readies rise no earlier than
  260 ``clk`` cycles after ``rst_n`` rises.
* The descriptor receiver may keep running through a core reset. Chunks
  accepted before the reset whose descriptors it has not received will get
  none. The first descriptor afterwards carries the restart bit (bit 2) and
  sequence number 0, and on it the receiver must drop or replay those chunks.
  A descriptor presented but not taken when the reset takes effect is
  withdrawn.
* The index engine is not assumed to reset with ``rst_n``, and it must follow
  the flush handshake after each core reset:

  1. The block raises ``idx_flush_req`` while the core is in reset.
  2. The engine returns a reply for each request it accepted before
     ``idx_flush_req`` rose, then raises ``idx_flush_ack``.
  3. The block, out of reset, lowers ``idx_flush_req`` on seeing
     ``idx_flush_ack`` high.
  4. The engine lowers ``idx_flush_ack`` on seeing ``idx_flush_req`` low, and
     the block sends no request until it sees ``idx_flush_ack`` low.

  Replies returned while the handshake is open are taken, dropped and counted
  in STALE_RSP. A request presented but not taken when the reset takes effect
  is withdrawn, and the engine returns one reply, with the request's tag, for
  each request that it does take.
* ``hresetn`` must be released on an ``hclk`` edge within the AHB-Lite input
  budget (1,362 ps), because the address-phase flops use its level as a
  synchronous clear at the first edge after the release. The fabric may start
  a transfer in the first cycle after the release, and the master must drive
  IDLE while ``hresetn`` is low.
* ``trst_n`` clears the TAP directly, and TMS must be high while ``trst_n``
  rises. The TAP then stays in Test-Logic-Reset whatever the timing of the
  release against ``tck``. The chip should assert ``trst_n`` at power-up, or
  the test host must clock five ``tck`` edges with TMS high before its first
  scan.
* The through bus has no reset and keeps moving through all resets of the
  block. ``thru_in_valid`` must be driven to a known level from power-up,
  because ``thru_out_valid`` has no reset and follows it two edges later.
* ``test_mode`` is 0 in functional use and in MBIST. In test mode ``rst_n`` and
  ``hresetn`` bypass their synchronisers and act straight from the pins.

Port timing
-----------

The constraints give each interface a budget outside the block, counted from
the mean clock arrival at the port registers (see Clocks). Minimum delays are 0
at all ports. Inputs are driven by a ``BUFx4_ASAP7_75t_R`` and outputs drive
3 fF. The setup uncertainty is 20 ps and the hold uncertainty 8 ps on all
clocks.

.. list-table::
   :header-rows: 1
   :widths: 14 46 8 16 16

   * - Interface
     - Inputs / outputs
     - Clock
     - Input delay, max (ps)
     - Output delay, max (ps)
   * - ingest, fingerprint
     - ``ing_tdata``, ``ing_tvalid``, ``ing_tuser``, ``fp_data``,
       ``fp_valid`` / ``ing_tready``, ``fp_ready``
     - ``clk``
     - 270
     - 270
   * - descriptor
     - ``desc_ready`` / ``desc_data``, ``desc_valid``
     - ``clk``
     - 305
     - 305
   * - index
     - ``idx_req_ready``, ``idx_rsp_valid``, ``idx_rsp_tag``,
       ``idx_rsp_hit``, ``idx_rsp_ref``, ``idx_flush_ack`` /
       ``idx_req_valid``, ``idx_req_tag``, ``idx_req_fp``, ``idx_rsp_ready``,
       ``idx_flush_req``
     - ``clk``
     - 370
     - 370
   * - through bus
     - ``thru_in_valid``, ``thru_in_data`` / ``thru_out_valid``,
       ``thru_out_data``
     - ``clk``
     - 340
     - 340
   * - AHB-Lite
     - all ``ahb_*`` inputs and ``hresetn`` / ``ahb_hreadyout``,
       ``ahb_hresp``, ``ahb_hrdata``
     - ``hclk``
     - 1,362 (50%)
     - 1,362 (50%)
   * - TAP
     - ``tms``, ``tdi`` / ``tdo``, launched on the falling edge
     - ``tck``
     - 4,000
     - 4,000
   * - scan, chains 0 to 14
     - ``scan_in[14:0]`` / ``scan_out[14:0]``
     - ``clk``
     - 170 (func, BIST), 1,000 (shift)
     - 170 (func, BIST), 1,000 (shift)
   * - scan, chain 15
     - ``scan_in[15]`` / ``scan_out[15]``
     - ``hclk``
     - 681 (func, BIST), 1,000 (shift)
     - 681 (func, BIST), 1,000 (shift)

The scan ports keep a quarter of their clock's period in all modes, so that no
path through them is left untimed. In shift mode the functional ports are not
timed, and ``hresetn`` keeps half of the 4.0 ns ``hclk``.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Input
     - Constraint
   * - ``rst_n``
     - at most one ``clk`` period from the pin to the reset synchroniser, no
       hold check
   * - ``hresetn``
     - at most one ``hclk`` period from the pin to the synchroniser's clear,
       no removal check, besides its bus input budget
   * - ``trst_n``
     - at most one ``tck`` period (20 ns) from the pin to the TAP clears, no
       hold check
   * - ``test_mode``
     - static, 0 in func and BIST and 1 in shift
   * - ``scan_en``
     - constant in each mode, 0 in func and BIST and 1 in shift

Power
-----

The block has no power ring and no pads. Its supply pins are its M9 straps,
which carry power only, and the bumps land on them directly. Signals use M1 to
M7.

Bumps and straps
~~~~~~~~~~~~~~~~

The bumps are on a 50 um square pitch with VDD and VSS in a checkerboard, so
each rail sits on a 70.7 um diagonal lattice. The block fixes the lattice,
and the chip must place its bumps on these coordinates. Columns are at
x = 11.456 + 50i um, centred on the die, and rows at y = 16.16 + 50j um, so
that one row runs over the middle of the histogram macro row, which has the
densest power. That puts 15 bumps over the core.

.. list-table::
   :header-rows: 1

   * - Row, y (um)
     - VDD bumps, x (um)
     - VSS bumps, x (um)
   * - 116.16
     - 11.456, 111.456, 211.456
     - 61.456, 161.456
   * - 66.16
     - 61.456, 161.456
     - 11.456, 111.456, 211.456
   * - 16.16
     - 11.456, 111.456, 211.456
     - 61.456, 161.456

M8 and M9 are the top of the block's grid, and the bumps land on M9. Offsets
are the power-grid settings, measured from the core's lower-left corner at
(2.16, 2.16) um to the centre of the first strap. Centres and extents are read
from the routed DEF of run f13.

.. list-table::
   :header-rows: 1
   :widths: 7 17 14 36 26

   * - Layer
     - Straps
     - Pitch, offset (um)
     - Centres (um)
     - Extent (um)
   * - M8
     - horizontal, 2.0 um wide, VSS and VDD alternating with 1.0 um gaps
     - 6.0 per rail, 0.5
     - VSS at y = 2.66 + 6k (k = 0 to 22), VDD at y = 5.66 + 6k (k = 0 to
       21)
     - VSS x 4.716 to 215.604, VDD x 7.416 to 220.456
   * - M9
     - vertical, 2.0 um wide, in VDD and VSS pairs 2.0 um apart, one pair
       centred on each bump column and four between
     - 10.0 per pair (a fifth of the bump pitch), 7.296
     - VDD at x = 9.456 + 10k (k = 0 to 21), VSS at x = 13.456 + 10k (k = 0
       to 20)
     - VDD y 2.151 to 137.169, VSS y 1.660 to 137.169

Each bump lands with a 16 um pad on the M9 straps of its rail under it.
The VDD bump at (11.456, 16.16) um, for example, meets the VDD straps at
x = 9.456 um and, on the pad's edge, 19.456 um. The sign-off drop feeds each
bump from ideal supplies at three points, y - 6, y and y + 6 um, on each strap
of its rail whose centre line lies within the pad or on its edge, 48 points for
VDD and 39 for VSS. The VSS bump at x = 11.456 um has no VSS strap on its
edge, so it is fed on one strap only.

IR drop
~~~~~~~

The specification's limit is a static drop of 3% per rail at 1.25 times
full-load power. Drop is linear in current, so that is 2.4% at full-load
power, and the block is signed to 2.4% at full load. The limit is shared
between the levels of the hierarchy, because their drops add. As signed, the
block takes the whole 3%, which leaves nothing for a chip grid between the
bumps and the block's M9 straps.

.. list-table::
   :header-rows: 1

   * - Level
     - At full-load power
     - At 1.25 x full-load power
   * - specification's limit
     - 2.4%
     - 3%
   * - block, as signed
     - 2.4%
     - 3%
   * - left for the chip's grid
     - 0
     - 0

The runs measured these drops at the typical supply of 0.70 V.

.. list-table::
   :header-rows: 1
   :widths: 30 34 18 18

   * - Run
     - Power
     - VDD
     - VSS
   * - early IR run on the floorplan (``make ir-early`` at commit
       ``06d05af``, 2,755 tap cells), fed at the 15 bump pads
     - 71.9 mW, of which 21.9 mW macros at the specification's figures and
       50.0 mW estimated for the cells at 3.88 uW a flop, with 4.5 mW in each
       through-bus band and the rest spread over the rows
     - 13.37 mV (1.91%)
     - 14.88 mV (2.13%)
   * - whole sign-off run, routed layout of run f13, fed at the bump feed
       points
     - 103.6 mW, the TT power of the full-load bench run
     - 11.6 mV (1.66%)
     - 14.5 mV (2.07%)

In the sign-off run the worst VSS point is a through-bus flop near the north
edge, at (117.0, 132.8) um, about 47 um from the nearest VSS bump. The worst
VDD point is a clock buffer at (113.8, 60.8) um.

The measured drops are below the signed limit. If the chip needs a grid in
series, the block has to be re-signed to a lower limit first, and the room that
the sign-off run on run f13 leaves is the most such a grid could take.

.. list-table::
   :header-rows: 1

   * - Rail
     - Block at full load
     - Block at 1.25 x full load
     - Left of the 3%
   * - VDD
     - 1.66%
     - 2.07%
     - 0.93%
   * - VSS
     - 2.07%
     - 2.58%
     - 0.42%

VSS sets the share. A chip grid in series could take at most 0.42% at 1.25
times full load (0.33% at full load), and the block would then be signed with
no margin on VSS. The sign-off fed the grid from ideal supplies at the feed
points, and nothing outside the block's grid is in these figures.

Test
----

Scan chains
~~~~~~~~~~~

The ``clk`` and ``hclk`` flops are on 16 scan chains, stitched by location
after placement. The TAP's flops are on no chain, because they control the
test. Chain i runs from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 14 hold
the ``clk`` flops and chain 15 the ``hclk`` flops, and no chain mixes clocks. A
chain with one inversion returns the complement of the bits shifted in. The
lengths are from the scan chain list of the placed layout of run f13.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - Inversions
   * - 0
     - ``clk``
     - 834
     - 0
   * - 1
     - ``clk``
     - 834
     - 0
   * - 2
     - ``clk``
     - 835
     - 1
   * - 3
     - ``clk``
     - 834
     - 0
   * - 4
     - ``clk``
     - 834
     - 0
   * - 5
     - ``clk``
     - 835
     - 1
   * - 6
     - ``clk``
     - 834
     - 0
   * - 7
     - ``clk``
     - 834
     - 0
   * - 8
     - ``clk``
     - 835
     - 1
   * - 9
     - ``clk``
     - 834
     - 0
   * - 10
     - ``clk``
     - 834
     - 0
   * - 11
     - ``clk``
     - 835
     - 1
   * - 12
     - ``clk``
     - 834
     - 0
   * - 13
     - ``clk``
     - 834
     - 0
   * - 14
     - ``clk``
     - 835
     - 1
   * - 15
     - ``hclk``
     - 296
     - 0

In shift mode ``test_mode`` and ``scan_en`` are high and ``clk`` and ``hclk``
run at 4.0 ns (250 MHz). ``test_mode`` holds the clock gates open, takes
``rst_n`` and ``hresetn`` straight from their pins and blocks macro writes, so
a capture cannot write a macro. The longest chain, 835 flops, loads in
3.34 us. The project's scan shift check passed on the routed layout of run
f13, with 16 chains of 296 to 835 flops (12,811 in all) shifting 963 bits with
the traced length and inversion.

No constraint mode times scan capture (``test_mode`` high, ``scan_en`` low),
and ``scan_en`` is constant within each mode, which leaves its change between
shift and capture untimed. We have generated no ATPG patterns and have no fault
coverage figure.

TAP
~~~

The TAP is an IEEE 1149.1 controller with a 4-bit instruction register and no
boundary register, which leaves SAMPLE/PRELOAD and EXTEST unimplemented. The
instruction register resets to IDCODE and captures 0001. Data shift least
significant bit first. ``tdo`` changes on the falling edge of ``tck``, is
driven low outside Shift-IR and Shift-DR, and has no output enable.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
     - Captures
   * - IDCODE
     - 0001
     - 32 bits
     - 0x1DC0_1001 (1.0), 0x2DC0_1001 (1.1)
   * - MBIST
     - 1000
     - 32 bits
     - the status of the last run, see below
   * - BYPASS
     - 1111
     - 1 bit
     - 0
   * - any other code
     -
     - 1 bit (BYPASS)
     - 0

The IDCODE has version 1 in release 1.0 and 2 in release 1.1, part number
0xDC01 and a manufacturer field (bits 11 to 1) of 0.

MBIST
~~~~~

MBIST runs March C- at speed on ``clk`` at 680 ps, on all 20 macros in
parallel. The sketch ways take longest, 2,560 cycles, and a run ends about
2,570 ``clk`` cycles (1.75 us) after the start reaches the core. The BIST
constraint mode times it at 680 ps, and the sign-off run on run f13 met it
with 30.8 ps of setup slack at SS. A run through the TAP goes as follows.

1. Stop the traffic on the copy's core ports, with ``rst_n`` high and
   ``test_mode`` and ``scan_en`` low. A start during a core reset is ignored.
2. Reset the TAP with ``trst_n``, or with five ``tck`` edges with TMS high, and
   shift 1000 into the instruction register.
3. Shift the 32-bit data register with bit 0 set. The start is taken at
   Update-DR and crosses to ``clk``.
4. Wait for the run, about 1.75 us.
5. Shift the data register again with bit 0 clear and read the captured status.
   Repeat until done (bit 0) is set. A start shifted during a run is ignored,
   but one shifted after the end starts a new run. The polls therefore shift 0.
6. Pulse ``rst_n`` before traffic resumes. The run overwrites the macros, and
   the core reset clears them again (256 cycles) and clears the MBIST status.

From Run-Test/Idle the instruction scan takes 10 ``tck`` periods and each
32-bit data scan 37. With a single poll the scans take 84 periods (1.68 us
at 20 ns) besides the TAP reset and the run. The status reaches the TAP about
three ``tck`` periods after the run ends.

.. list-table:: MBIST data register at LANES = 5
   :header-rows: 1

   * - Bits
     - Captured value
   * - 0
     - done, a run has ended since the last start
   * - 1
     - fail, the OR of the macro bits
   * - 2
     - running
   * - 3 to 12
     - histogram context c of lane l at bit 3 + 2l + c
   * - 13 to 16
     - position tables 0 to 3
   * - 17 to 20
     - sketch ways 0 to 3
   * - 21
     - reorder fingerprint macro
   * - 22
     - reorder metadata macro
   * - 23 to 31
     - 0

The register file shows the same run, without the macro bits.

.. list-table:: STATUS (0x008), MBIST bits
   :header-rows: 1

   * - Bit
     - Name
     - Meaning
   * - 3
     - MBIST_RUNNING
     - a run is in progress
   * - 4
     - MBIST_FAIL
     - the last run found a fault in some macro
   * - 5
     - MBIST_DONE
     - a run has ended since the last start

The sign-off run on run f13 ran both MBIST bench runs on the RTL, the
synthesized netlist and the routed netlist of run f13, each netlist from four
start states (three random seeds and all ones). The macros in these runs are
the testbench's behavioural models of the platform's SRAMs. The runs show that
the controller, the March engines and both read-out paths work, and they say
nothing of faults in real memories.

.. list-table::
   :header-rows: 1
   :widths: 14 26 36 8 8 8

   * - Bench run
     - Macros
     - Checked
     - RTL
     - Synthesized
     - Routed
   * - ``+test=mbist``
     - fault-free models
     - Done with no fail bits, on the TAP and in STATUS. The run ended
       within 2,670 ``clk`` cycles of the first start, although a second start
       was shifted during it. A core reset during a later run cleared the
       status.
     - pass
     - pass
     - pass
   * - ``+test=mbist_fail``
     - data bit 5 stuck at 1 in eight models (both contexts of lane 1,
       context 1 of lanes 0, 2, 3 and 4, position table 1, sketch way 1)
     - Done and fail, with fail bits 4, 5, 6, 8, 10, 12, 14 and 18 and no
       others.
     - pass
     - pass
     - pass

Release 1.1
-----------

Release 1.0 cannot run without a working index engine. An engine that is
absent, in bring-up or in recovery neither completes the flush handshake nor
takes requests, so the first sketch hit after a core reset waits for it and
ingest stops once the reorder buffer is full. In release 1.1 firmware can turn
the index off with INDEX_CTRL.OFF. Sketch hits then leave as misses, with
descriptor bit 5 set, and nothing waits for the engine. The behaviour is
specified in the interface document, section "Index off".

What changed
~~~~~~~~~~~~

* INDEX_CTRL at 0x038, read-write, with OFF in bit 0. Release 1.0 leaves the
  address unmapped and answers it with an ERROR.
* STATUS bit 6, INDEX_OFF, shows the OFF value that the core uses.
* The ID register reads 0x4443_5202 (0x4443_5201 in 1.0), and the TAP IDCODE
  has a new version (see TAP).
* Descriptor bit 5, index off, is 1 when the chunk's sketch hit was passed
  over. It is 0 in 1.0, so a descriptor receiver that checks the reserved bits
  must let it through.
* An ``hresetn`` alone never changes the OFF value that the core uses, and
  INDEX_CTRL reads that value afterwards.
* No configuration set is sent while the core is in reset. A threshold or
  INDEX_CTRL write made then reaches the core with the load at the end of the
  reset, as in 1.0, so firmware sees no difference. In a power-up where
  ``hresetn`` is released before ``clk`` runs, the first send waits for the
  core reset to end, so a four-state simulation of that order resolves.
* Ports, pins, clocks, the outline, the macros and the bump lattice are those
  of release 1.0. With OFF clear a copy behaves as release 1.0.
* The hand-off views of release 1.1 come from the ECO database, which is the
  routed release 1.0 database with the functional ECO applied.
* The 72 new flops are on the scan chains of their clock, and the chain
  lengths change (table below). Test programs written for release 1.0 must
  take the new lengths and inversions.

The scan chains of release 1.1, from the scan shift check on the ECO layout
(run eco11), which shifted 967 bits through every chain with these lengths and
inversions:

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops
     - Inversions
   * - 0 to 2, 4, 5, 8 to 12, 14
     - ``clk``
     - 839
     - 1
   * - 3, 6, 7, 13
     - ``clk``
     - 838
     - 0
   * - 15
     - ``hclk``
     - 302
     - 0

The longest chain, 839 flops, loads in 3.36 us at 250 MHz.

Running with the index off from power-up
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

1. Release ``hresetn`` and keep ``rst_n`` low.
2. Read ID and check that the copy is release 1.1.
3. Write INDEX_CTRL with OFF set.
4. Release ``rst_n``. The configuration load at the end of the core reset
   carries OFF, so the core runs with the index off from its first beat.
5. Poll STATUS until CORE_RUN (bit 0) and INDEX_OFF (bit 6) both read 1.

An ``hresetn`` between steps 3 and 4 returns INDEX_CTRL to the core's value,
which is 0 during a core reset, so step 3 must then be repeated. While no
engine answers, ``idx_flush_req`` stays high, which is harmless with OFF set.

Turning the index off in traffic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

1. Write INDEX_CTRL with OFF set. Traffic need not stop, and the thresholds are
   resent unchanged.
2. Poll STATUS until INDEX_OFF reads 1.

From then on every sketch hit that the reorder buffer reaches is passed over.
A hit whose request was decided or presented before then stays a request. It
waits to be taken, its reply is applied as in 1.0, and its descriptor waits
for the reply. With a working engine nothing more is needed. If the engine has
stopped with a request presented, ingest stops once the reorder buffer is full,
and the copy must be recovered as below.

Recovering from a stopped engine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A request presented to an engine that has stopped is cleared only by a core
reset. OFF is set first so that the core comes out of the reset with the index
off.

1. Write INDEX_CTRL with OFF set, unless it is set already.
2. Reset the ingest pipe with ``rst_n``, released after the write has
   completed. The presented request is withdrawn, and chunks whose descriptors
   were not transferred are dropped. The first descriptor afterwards carries
   the restart bit, on which the receiver drops or replays those chunks.
3. Poll STATUS until CORE_RUN and INDEX_OFF both read 1.

``idx_flush_req`` rises in the reset and stays high while the engine does not
answer, which is harmless while OFF is set. Once repaired, the engine must
complete that handshake before the index is turned on again. The replies that
it returns for requests taken before the reset are dropped and counted in
STALE_RSP.

Turning the index on again
~~~~~~~~~~~~~~~~~~~~~~~~~~

1. Make sure that the engine has completed the flush handshake after the last
   core reset. It returns a reply for each request that it took before
   ``idx_flush_req`` rose, raises ``idx_flush_ack``, and lowers it once
   ``idx_flush_req`` has fallen. No register of the block shows the handshake,
   so firmware must learn this from the engine. An engine that completed the
   handshake before OFF was set has nothing more to do.
2. Write INDEX_CTRL with OFF clear.
3. Poll STATUS until INDEX_OFF reads 0.

No reset is needed, and sketch hits reached from then on are requested. If OFF
is cleared while the handshake is still open, the hits wait for it, and ingest
stops once the reorder buffer is full until the engine completes it.

Release 1.2
-----------

Release 1.2 is release 1.1 at ``LANES = 8``: a flat ASAP7 block of
248.832 x 155.52 um with 26 SRAM macros, clocked at 1.47 GHz. Its ports,
clocks, port budgets, resets, registers and the procedures of release 1.1 are
unchanged. CONFIG, the TAP IDCODE and the MBIST fail map have their own
values, given in the interface document, sections "Register map" and "TAP".
A copy of release 1.2 therefore returns a different IDCODE from a five-lane
copy, and two copies of release 1.2 return the same one.

The block and every hand-off view of it (netlist, DEF, GDS, LEF, Liberty per
corner, SPEF, SDC per mode) are named ``guymon_dcr_lanes8``. No view shares a
cell name with the five-lane ``guymon_dcr``, so the two blocks can be read
into one library and never replace each other.

The pins in this section are placed and fixed by the derivative's floorplan
(``make lanes8-floorplan``). The other layout figures are from the routed
layout of run l8-4 (commit ``8d16be4``, run record "Eight-lane derivative"),
and run figures from the whole sign-off run on that layout, which ended
SIGNOFF PASS. That run's gate simulation of the final netlist reads IDCODE
0x2DC0_8001 through the TAP and runs MBIST on all 26 macros, and the BIST mode
meets its 680 ps with +24.7 ps of setup slack at SS.

Outline and pins
~~~~~~~~~~~~~~~~

The die is 248.832 x 155.52 um and the core is inset by 2.16 um on every side.
Pins keep the edges, order, layers and 0.144 um pitch of release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 8 28 8 7 25

   * - Edge
     - Interface
     - Pins
     - Layer
     - Span (um)
   * - north
     - through bus in, two empty slots
     - 513
     - M5
     - x 87.324 to 161.340, empty slots at 124.332 and 124.476
   * - south
     - through bus out, core clock and reset
     - 515
     - M5
     - x 87.324 to 161.340, ``clk`` at 124.332, ``rst_n`` at 124.476
   * - south
     - fabric
     - 95
     - M5
     - x 2.172 to 15.708
   * - south
     - test
     - 39
     - M5
     - x 241.068 to 246.540
   * - west
     - ingest
     - 276
     - M4
     - y 4.332 to 43.932
   * - west
     - fingerprint
     - 258
     - M4
     - y 46.236 to 83.244
   * - east
     - descriptor
     - 130
     - M4
     - y 4.332 to 22.908
   * - east
     - index
     - 325
     - M4
     - y 25.212 to 71.868

The west and east pins and the fabric pins are where they are in release 1.0,
because they are counted from the south corners. The through bus lies in the
middle third of the wider die, 12.96 um further east than in release 1.0,
and the test pins follow the south-east corner. Inside the block ``clk`` runs
about 76 um north to the root of its tree at the die centre.

Bumps
~~~~~

The bumps keep the 50 um checkerboard of release 1.0, with one row over the
middle of the histogram macro row and the columns centred on the die. Columns
are at x = 24.416 + 50i um and rows at y = 16.16 + 50j um, which puts 15 bumps
over the core.

.. list-table::
   :header-rows: 1

   * - Row, y (um)
     - VDD bumps, x (um)
     - VSS bumps, x (um)
   * - 116.16
     - 24.416, 124.416, 224.416
     - 74.416, 174.416
   * - 66.16
     - 74.416, 174.416
     - 24.416, 124.416, 224.416
   * - 16.16
     - 24.416, 124.416, 224.416
     - 74.416, 174.416

The M9 straps are 2.0 um wide, VDD at x = 2.416 + 10k um and VSS at
x = 6.416 + 10k um (k = 0 to 24), so a VDD and VSS pair is centred on each
bump column. For two copies of the derivative the rule of section Two copies
holds with this lattice. The VDD bump at (24.416, 16.16) um of each copy must
fall on a VDD bump, so the origins of the copies differ by (50a, 50b) um with
a + b even.

Clock arrivals
~~~~~~~~~~~~~~

The controller's tree must balance the neighbours to these arrivals, as for
release 1.0 (section Clocks). The sign-off run on run l8-4 measured them from
the pin in the functional mode.

.. list-table::
   :header-rows: 1

   * - Clock
     - Mean arrival SS / TT / FF (ps)
   * - ``clk``
     - 331.8 / 241.7 / 191.0
   * - ``hclk``
     - 249.9 / 180.9 / 142.4
   * - ``tck``
     - 161.5 / 118.0 / 93.7

The port skew at SS is 26.1 ps, against 22.0 ps in release 1.0.

IR drop
~~~~~~~

The derivative is signed to the same 2.4% at full load. These drops are at
the typical supply of 0.70 V.

.. list-table::
   :header-rows: 1
   :widths: 30 34 18 18

   * - Run
     - Power
     - VDD
     - VSS
   * - early IR run on the floorplan of run l8-4 (``make lanes8-ir-early``),
       fed at the 15 bump pads
     - 89.1 mW, of which 30.9 mW macros and 58.2 mW estimated for the cells
     - 12.71 mV (1.82%)
     - 11.90 mV (1.70%)
   * - whole sign-off run, routed layout of run l8-4, fed at the bump feed
       points
     - 146.21 mW, the TT power of the full-load bench run
     - 13.9 mV (1.98%)
     - 13.7 mV (1.96%)

In the sign-off run the worst VDD point is a clock buffer beside the stage-1
band, at (102.06, 113.67) um, and the worst VSS point lies in the north strip
above the band, at (128.52, 150.12) um.

.. list-table::
   :header-rows: 1

   * - Rail
     - Block at full load
     - Block at 1.25 x full load
     - Left of the 3%
   * - VDD
     - 1.98%
     - 2.48%
     - 0.52%
   * - VSS
     - 1.96%
     - 2.45%
     - 0.55%

In the derivative VDD sets the share. A chip grid in series could take at most
0.52% at 1.25 times full load (0.42% at full load), and the block would first
have to be re-signed to that lower limit.

Scan chains
~~~~~~~~~~~

The derivative keeps the 16 chains and the scan ports of release 1.1, stitched
by location after placement, with the ``clk`` flops on chains 0 to 14 and the
``hclk`` flops on chain 15. The lengths are from the scan chain list of run
l8-4, and the project's scan shift check passed on that layout.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops per chain
     - Inversions
   * - 0 to 13
     - ``clk``
     - 974
     - 0
   * - 14
     - ``clk``
     - 975
     - 1
   * - 15
     - ``hclk``
     - 302
     - 0

The longest chain, 975 flops, loads in 3.9 us at the 4.0 ns shift period.

Release 1.3
-----------

Release 1.3 is release 1.2 laid out again as a tapeout base that a metal-only
ECO can change. The cell name, ports, outline, pin positions, bump lattice,
clocks, port budgets, registers and scan chains are those of release 1.2, and
a copy reads the same IDCODE and ID. What is new for the chip team are the
spare cells and the revision ties, which are part of the block's layout and
must be kept as they are. The figures of the release 1.3 layout are in the
run record "Spare-cell base".

Spare cells
~~~~~~~~~~~

* The clusters stand on a 20 um lattice over the standard-cell area, none
  inside a macro halo or a through-bus band. The macro pin channels have no
  rows and hold none. Every placed standard cell must lie within 15 um of a
  cluster centre, and the floorplan check holds the layout to that.
* A cluster contains 15 LVT cells: two INVx2, two NAND2x1, two
  NOR2x1, an AOI22x1, an OAI22x1, an XOR2x1, a BUFx4f, an HB1xp67, an SDFHx1,
  a DFFASRHQNx1, a TIEHIx1 and a TIELOx1. The block holds about 1,200 spare
  cells.
* Every spare instance name starts with ``spare_`` and names its cluster
  (``spare_cNN``). Every spare input is on the
  cluster's own tie cells and every spare output is open.
* Every spare is FIXED. The gates, buffer, delay cell and ties are
  ``dont_touch``. The two flops are not, because the clock tree builder
  stops at a ``dont_touch`` flop, and they stay in place because their D and
  clock sit on ties.

Where the chip flow reads the block's netlist or DEF, it must keep every
``spare_`` cell and its tie nets. Chip-level optimisation, dead-logic
removal, filler and fill steps and tie cleanup must not remove, resize, move
or merge them, although their outputs have no load.

The spare flops are on no scan chain, and their clocks are tied low. Test and
lint tools at chip level will therefore report non-scan flops with a constant
clock and cells without a load in the block, and these are expected.

Revision ties
~~~~~~~~~~~~~

The revision field read in IDCODE and ID (interface document, section
"Revision") comes from four pairs of tie cells in ``u_metal_revision``, one
TIEHIx1 (``g_bit[N].u_high``) and one TIELOx1 (``g_bit[N].u_low``) side by
side for each bit. The bit net is on one tie of its pair, and the other tie's
output is open because it is the bit's other value. The eight ties and four
bit nets are ``dont_touch`` and FIXED. A chip-level tie cleanup or tie-fanout
repair that split a pair or removed its open tie would leave the revision
unchangeable by metal.

Metal-only changes
~~~~~~~~~~~~~~~~~~

A metal-only change of the block connects spare cells and moves revision
bits on the metal layers only, and leaves the base layers, outline, pins and
bumps as they are. A changed revision moves IDCODE and ID together. A new flop
is a spare SDFHx1 joined to a chain with three connections (SE to
``scan_en``, SI from the previous flop's output, and the next flop's SI from
its QN), so the block stays full scan. That chain grows by one flop and
changes its inversion, and test programs must take the new length and
inversion, as for release 1.1. A flop that needs an asynchronous clear, such
as a TAP flop on ``trst_n``, is a spare DFFASRHQNx1. The gates make small
functions and multiplexers, HB1xp67 fixes a hold miss and BUFx4f drives a
longer wire. The first such change will be a later release.

The spares draw leakage only, because none of their inputs switches, and we
expect the power and drop figures of release 1.2 to change little.

Release 1.4
-----------

Release 1.4 mends the crossing between the register file and the core in both
blocks, so that every power-up order and a second snapshot request behave as
the interface document states (see Resets above). Ports, pins, outlines, bump
lattices, clocks, port budgets, registers, scan chains and the values read in
IDCODE and ID are those of release 1.1 (``guymon_dcr``) and release 1.3
(``guymon_dcr_lanes8``). Both blocks are laid out afresh, so every hand-off
view changes, and a chip that used the views of 1.1 or 1.3 must take the new
ones, with their new clock arrivals and timing models. ``guymon_dcr_lanes8``
keeps the spare clusters and revision ties of release 1.3 at the same lattice.
The figures of both layouts are in the run record "Reset and crossing mends".

A copy of release 1.4 cannot be told from one of 1.1 or 1.3 by IDCODE or ID.
Firmware that must know whether the mends are present can only tell it from
the chip's own identification.

Release 1.5
-----------

Release 1.5 clears the core's held MBIST status words in the core reset, so
that STATUS and the TAP read a cleared MBIST status after a core reset that
``hclk`` or ``tck`` did not run through, and after a power-up with ``hclk``
late. Ports, pins, outlines, bump lattices, clocks, port budgets, registers,
scan chains and the values read in IDCODE and ID are those of release 1.4.
Both blocks are laid out afresh, so every hand-off view changes again. The
figures of both layouts are in the run record "MBIST status in the core
reset".

