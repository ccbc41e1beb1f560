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

Layout figures are from the routed run10 layout of commit ``2a88d5e``, and run
figures from the third whole sign-off run on that layout, which ended SIGNOFF
PASS. The block is not yet signed off, because the project's quarter-load power
check still fails. We therefore keep the figures in tables that can be
refreshed from the closing layout.

Pins
----

Pins sit on one routing track in three of their edge's layer, a pitch of
0.144 um, on M5 along the north and south edges and on M4 along the east and
west edges. Each pin is a 0.024 x 0.084 um shape at the block boundary.
Positions are pin centres in um from the block's lower-left corner, read from
the routed DEF of run10. Within a bus, bit 0 has the lowest coordinate.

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
block, ``clk`` runs about 69 um north to the root buffer of its tree near the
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

The block has three clocks, and no phase or frequency relation between them is
assumed.

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Ports timed on it
   * - ``clk``
     - 1.47 GHz (680 ps)
     - ingest, fingerprint, descriptor, index, through bus, scan
   * - ``hclk``
     - 367 MHz (2,724 ps)
     - AHB-Lite, ``hresetn`` release
   * - ``tck``
     - 50 MHz (20 ns)
     - TAP

The chunker, hash engine, index engine, descriptor receiver and compression
engines must run on the same ``clk`` as the block, with the port budgets of the
specification. Each port is timed against the clock delivered at the block's
boundary. If the controller makes ``hclk`` by dividing a faster clock, it
must still deliver ``hclk`` itself at the boundary, and the block treats it as
asynchronous to ``clk``.

The block's ``clk`` tree is rooted at the die centre. The ``clk`` pin is on
the south edge in the middle of the through-bus output pins, below the die
centre.

Resets
------

``rst_n`` is the reset of the whole ingest pipe. The chunker and the hash engine
must reset with it and restart with it, so that the first beat after the reset
starts a chunk and the first fingerprint after the reset belongs to that chunk.
A chunker that kept sending the rest of a chunk would have its remaining beats
taken as a new chunk. ``rst_n`` may assert asynchronously. ``clk`` must run
during the reset, and the core needs ``hclk`` running and ``hresetn`` released
to start again, because it waits for its configuration from the register file.

The index engine is not assumed to restart with ``rst_n``. It must implement the
flush handshake. After it sees ``idx_flush_req`` rise, it returns a reply to
each request that it accepted before, then raises ``idx_flush_ack``, and it
lowers ``idx_flush_ack`` after ``idx_flush_req`` falls. Replies to requests
from before the reset are dropped by the block and counted as stale. The engine
must also accept that a request presented but not taken when the core reset
takes effect is withdrawn, and must return one reply, with the request's tag,
for each request that it does take.

The descriptor receiver may keep running through a core reset. The chunks
accepted before the reset whose descriptors it has not received will get none.
On a descriptor with the restart bit, the receiver must drop or replay each of
those chunks. The restart descriptor belongs to the first chunk after the
reset, whose sequence number is 0. A descriptor presented but not taken when
the reset takes effect is withdrawn.

``hresetn`` may assert asynchronously, but it must be released synchronously
to ``hclk`` within the AHB input budget (50% of the period), because the
address-phase capture flops use its level at the first edge after release. The
fabric may start a transfer in the very first cycle after the release. The
fabric master must drive IDLE while ``hresetn`` is low.

``trst_n`` clears the TAP directly, so TMS must be high while ``trst_n`` rises.
Then the TAP stays in Test-Logic-Reset at the following ``tck`` edges,
whatever the timing of the release against ``tck``. ``trst_n`` should be
asserted at power-up, or the host must clock five ``tck`` edges with TMS high
before its first scan.

Power
-----

The block is fed from bumps at a 50 um pitch in a VDD and VSS checkerboard,
landing directly on the block's M9 straps. The bump lattice is fixed by the
block's floorplan (guymon-dcr specification, section Floorplan), and the controller must place its
bumps on those coordinates. With no controller grid between bump and block,
the block takes the whole IR limit of 2.4% at full-load power. If the
controller puts a grid in series, the limit must be shared between
the two levels.

M8 and M9 carry power only. The block's signals use M1 to M7.

MBIST and test
--------------

An MBIST run overwrites all macros. Stop the traffic before a run, and reset
the core with ``rst_n`` after it, which clears the macros again. ``test_mode``
is static and 0 in functional use and in MBIST.
