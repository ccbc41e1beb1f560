guymon-dcr interface
====================

guymon-dcr takes a stream of chunks and one fingerprint per chunk on its west
edge, and gives one route descriptor per chunk, in chunk order, on its east
edge. Chunks whose fingerprint hits the sketch are looked up in the dedupe index
over a tagged request and reply channel. A 512-bit bus crosses the block from
north to south. Registers are on AHB-Lite, and test access is through a TAP.

The core ports use valid/ready handshakes. A transfer takes place at a
rising ``clk`` edge where valid and ready are both high. Once valid is high it
stays high, with its payload unchanged, until the transfer. The router keeps
this rule on its outputs except where a core reset withdraws a descriptor or an
index request. Ready may change at any edge. Every valid and ready output of
the router comes from a flop, gated only by the core reset, which is also a
flop, so it changes only at ``clk`` edges.

Four releases are described. Release 1.1 adds a register bit that turns the
dedupe index off (see Index off), and its ports are those of release 1.0.
Statements hold for releases 1.0 and 1.1 unless they are marked 1.0 or 1.1.

Release 1.2 is release 1.1 at ``LANES = 8``, built as a separate block. Its
ports are those of release 1.1, and everything stated for 1.1 holds for it.
It differs only in CONFIG, the TAP IDCODE and the MBIST fail map, whose values
are marked 1.2.

Release 1.3 is release 1.2 laid out again with spare cells. It is seen at the
ports, registers and TAP as release 1.2, and everything stated for 1.2 holds
for it. Its revision is set by metal alone (see Revision).

Release 1.4 mends the crossing between the register file and the core in both
blocks, release 1.1 as ``guymon_dcr`` and release 1.3 as
``guymon_dcr_lanes8``, and everything stated for those holds for it. It reads
the same IDCODE and ID. Releases 1.1 to 1.3 depart from this document after a
power-up in which ``hclk`` starts after ``rst_n`` is released or ``clk``
starts after ``hresetn`` is released (OFF, the epoch and STATUS), and when a
snapshot is requested while another is pending (see Counters).

Release 1.5 adds one mend to release 1.4 and reads the same IDCODE and ID.
Release 1.4 departs from this document after a core reset that ``hclk`` or
``tck`` did not run through, and after a power-up with ``hclk`` late, where
STATUS and the TAP can show MBIST bits of a word from before the reset or
of a word never sent (see STATUS and TAP).

Ports
-----

The module ``guymon_dcr`` has the parameter ``LANES`` (default 5, accepted 4
to 9). In 1.2 the module is ``guymon_dcr_lanes8``, with ``LANES`` at 8 by
default. Ports are listed in the order of the module header.

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 8 56

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 680 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``hclk``
     - in
     - 1
     -
     - fabric clock, 2,724 ps
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - fabric reset, active low, released synchronously
   * - ``tck``
     - in
     - 1
     -
     - test clock, 20 ns
   * - ``tms``, ``tdi``
     - in
     - 1
     - ``tck``
     - TAP mode select and data in
   * - ``trst_n``
     - in
     - 1
     - async
     - TAP reset, active low
   * - ``tdo``
     - out
     - 1
     - ``tck``
     - TAP data out, changes on the falling edge
   * - ``test_mode``
     - in
     - 1
     - static
     - scan test mode
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - scan shift enable
   * - ``scan_in``
     - in
     - 16
     - ``clk``
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - ``clk``
     - scan chain outputs, low in the RTL
   * - ``ing_tdata``
     - in
     - 256
     - ``clk``
     - ingest beat, byte k in bits 8k+7 to 8k
   * - ``ing_tvalid``
     - in
     - 1
     - ``clk``
     - ingest valid
   * - ``ing_tready``
     - out
     - 1
     - ``clk``
     - ingest ready, from a flop
   * - ``ing_tuser``
     - in
     - 18
     - ``clk``
     - bit 0 chunk end, bits 17 to 1 chunk length in bytes on the end beat
   * - ``fp_data``
     - in
     - 256
     - ``clk``
     - chunk fingerprint
   * - ``fp_valid``, ``fp_ready``
     - in, out
     - 1
     - ``clk``
     - fingerprint handshake
   * - ``desc_data``
     - out
     - 128
     - ``clk``
     - route descriptor
   * - ``desc_valid``, ``desc_ready``
     - out, in
     - 1
     - ``clk``
     - descriptor handshake
   * - ``idx_req_valid``, ``idx_req_ready``
     - out, in
     - 1
     - ``clk``
     - index request handshake
   * - ``idx_req_tag``
     - out
     - 7
     - ``clk``
     - bit 6 epoch, bits 5 to 0 entry
   * - ``idx_req_fp``
     - out
     - 256
     - ``clk``
     - fingerprint to look up
   * - ``idx_rsp_valid``, ``idx_rsp_ready``
     - in, out
     - 1
     - ``clk``
     - index reply handshake
   * - ``idx_rsp_tag``
     - in
     - 7
     - ``clk``
     - tag of the request answered
   * - ``idx_rsp_hit``
     - in
     - 1
     - ``clk``
     - the index holds the fingerprint
   * - ``idx_rsp_ref``
     - in
     - 48
     - ``clk``
     - reference of the stored chunk, meaningful on a hit
   * - ``idx_flush_req``
     - out
     - 1
     - ``clk``
     - flush request, level
   * - ``idx_flush_ack``
     - in
     - 1
     - ``clk``
     - flush acknowledge, level
   * - ``thru_in_valid``
     - in
     - 1
     - ``clk``
     - through bus valid
   * - ``thru_in_data``
     - in
     - 512
     - ``clk``
     - through bus data
   * - ``thru_out_valid``
     - out
     - 1
     - ``clk``
     - ``thru_in_valid`` two edges later
   * - ``thru_out_data``
     - out
     - 512
     - ``clk``
     - ``thru_in_data`` two edges later
   * - ``ahb_hsel``
     - in
     - 1
     - ``hclk``
     - slave select
   * - ``ahb_haddr``
     - in
     - 12
     - ``hclk``
     - byte address
   * - ``ahb_htrans``
     - in
     - 2
     - ``hclk``
     - transfer type
   * - ``ahb_hwrite``
     - in
     - 1
     - ``hclk``
     - write
   * - ``ahb_hsize``
     - in
     - 3
     - ``hclk``
     - transfer size, word only
   * - ``ahb_hburst``, ``ahb_hprot``
     - in
     - 3, 4
     - ``hclk``
     - ignored
   * - ``ahb_hwdata``
     - in
     - 32
     - ``hclk``
     - write data
   * - ``ahb_hready``
     - in
     - 1
     - ``hclk``
     - bus ready
   * - ``ahb_hreadyout``
     - out
     - 1
     - ``hclk``
     - slave ready
   * - ``ahb_hresp``
     - out
     - 1
     - ``hclk``
     - ERROR when high
   * - ``ahb_hrdata``
     - out
     - 32
     - ``hclk``
     - read data

Resets at the ports
-------------------

A core reset (``rst_n`` low) can still let transfers complete at the first two
``clk`` edges after ``rst_n`` falls, because the core runs until its
synchronous reset takes effect. From the third edge on, ``ing_tready``,
``fp_ready``, ``idx_rsp_ready``, ``desc_valid`` and ``idx_req_valid`` are low.
``idx_flush_req`` follows one edge later and is high from the fourth edge on.
A descriptor or index request that was presented and not taken is withdrawn.
The readies stay low after ``rst_n`` rises while the core clears its memories
(256 cycles) and waits for its configuration, so they rise no earlier than 260
``clk`` cycles after ``rst_n`` rises. The reset needs ``clk`` to run and
``hresetn`` to be released before the core can run again.

A reset of one domain alone does the following at the ports.

* ``rst_n``: the chunk in progress and all chunks whose descriptors have not been
  transferred are dropped. The first beat accepted afterwards starts chunk 0,
  and the first fingerprint belongs to it. The first descriptor afterwards has
  the restart bit. Counters clear. The through bus and the registers keep
  going. In 1.1 the core's copy of OFF is cleared, and the configuration load
  at the end of the reset carries the current INDEX_CTRL.OFF, which the core
  uses from its first beat. INDEX_CTRL keeps its value.
* ``hresetn``: the registers return to their reset values and the default
  thresholds are sent to the core. Traffic on the core ports continues. In 1.1
  an ``hresetn`` alone never changes the OFF value that the core uses. While
  the register file is held in reset, INDEX_CTRL.OFF follows the core's value
  as synchronised for STATUS bit 6, or 0 while the core is in reset too, so
  after the release INDEX_CTRL reads the value that the core uses. The load sent at the release carries that value
  with the default thresholds, and a later threshold write carries it
  unchanged.
* ``trst_n``: the TAP goes to Test-Logic-Reset with IDCODE selected. Nothing
  else changes, in either release.

Ingest
------

A beat is 32 bytes. Byte 0 of a beat (bits 7 to 0) comes first in the chunk. A
chunk is the beats from the first beat after a reset or after an end beat up to
and including the next beat with ``ing_tuser[0]`` high. The end beat carries
the chunk length in bytes in ``ing_tuser[17:1]``, from 1 to 65,536. Bits 17 to
1 are ignored on other beats.

Chunks are normally 2 KiB to 64 KiB (64 to 2,048 beats), and the last chunk of
a stream may be shorter. A chunk of n beats must have a length above 32(n - 1)
and at most 32n. The router does not check this, and it takes the end beat's
valid bytes and the descriptor's length from ``ing_tuser``. The end beat has
``((length - 1) mod 32) + 1`` valid bytes and the other beats 32. Bytes past
the length are ignored.

``ing_tready`` is low while the core is not running. It also falls when a
chunk's first beat has to wait, which has two causes.

* All 64 reorder entries are in use. An entry is taken at a chunk's first beat
  and freed when the chunk's descriptor leaves the reorder buffer, which is at
  the latest when the descriptor is transferred.
* The chunk's histogram context is still being read and cleared. This happens
  only after a chunk shorter than 64 beats.

While a first beat waits, at most one further beat is accepted. Otherwise
``ing_tready`` stays high, so with chunks of 64 beats or more the router
takes one beat a cycle as long as the descriptors, fingerprints and index
replies keep up.

Fingerprints
------------

Each chunk has one 256-bit fingerprint. Fingerprints arrive in chunk order, the
k-th after a core reset belonging to the k-th chunk after it. ``fp_ready`` is
high only when the chunk that the next fingerprint belongs to has been
accepted up to its first beat and has entered the pipeline, so a fingerprint
cannot overtake its chunk's first beat. ``fp_ready`` may also be low at
other times. The router takes at most one fingerprint every 3 cycles. A
fingerprint that misses the sketch delays the next lookup by one cycle, so a
run of misses is taken at one fingerprint every 4 cycles. A fingerprint may
arrive at any time after its chunk's first beat, also long after the chunk has
ended.

Descriptors
-----------

There is one 128-bit descriptor per chunk, in chunk order.

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - Bits
     - Field
     - Value
   * - 1:0
     - route
     - 0 raw, 1 fast LZ, 2 strong LZ, 3 dedupe-only
   * - 2
     - restart
     - 1 on the first descriptor after a core reset
   * - 3
     - sketch hit
     - the fingerprint hit the sketch
   * - 4
     - index hit
     - the accepted index reply had ``idx_rsp_hit`` high
   * - 5
     - index off
     - 1.1: 1 when the sketch hit was passed over because OFF was set.
       1.0: 0.
   * - 7:6
     -
     - 0
   * - 15:8
     - sequence
     - bits 7 to 0 of the chunk sequence number
   * - 32:16
     - length
     - chunk length in bytes, from ``ing_tuser``
   * - 47:33
     - samples
     - N, the number of valid samples
   * - 72:48
     - entropy
     - E, the entropy total
   * - 79:73
     -
     - 0
   * - 127:80, index hit
     - reference
     - ``idx_rsp_ref`` of the accepted reply
   * - 94:80, no index hit
     - near count
     - lane windows with a near match
   * - 108:95, no index hit
     - far count
     - far windows with a far match
   * - 127:109, no index hit
     -
     - 0

The route is 3 on an index hit and otherwise the chunk's class. The sequence
number is 0 for the first chunk after a core reset and counts up by one per
chunk, wrapping at 16 bits.

The descriptor of a chunk is presented once the chunk's end beat, its
fingerprint, its sketch lookup and, on a sketch hit, an accepted reply (or in
1.1 the pass-over of the hit) are all in, and the previous descriptor has been
transferred. It does not wait for later traffic. With nothing else in flight
and the fingerprint looked up as a miss, the descriptor is presented at the
93rd ``clk`` edge after the edge that takes the end beat. After each transfer
``desc_valid`` is low for at least 5 cycles, so at most one descriptor is
transferred every 6 cycles.

Chunk figures
-------------

Sampling
~~~~~~~~

Let B[0] ... B[length - 1] be the chunk's bytes and b the beat number within the
chunk, from 0. Lane l (0 to ``LANES - 1``) samples the byte at position
``p = floor(32 l / LANES) + (b mod 4)`` of beat b. The sample is valid when
``p`` is below the beat's valid byte count. The lane's window is the aligned
4-byte word that holds the sample. With ``p4 = p`` rounded down to a multiple
of 4, it is the 32-bit value with B[32b + p4] in bits 7 to 0 up to B[32b + p4 + 3]
in bits 31 to 24. The window is valid when ``p4 + 3`` is below the valid byte
count.

At ``LANES = 5`` the lanes start at positions 0, 6, 12, 19 and 25. At
``LANES = 8`` they start at 0, 4, 8 and so on up to 28, and at ``LANES = 9`` at
0, 3, 7, 10, 14, 17, 21, 24 and 28.

Samples and entropy
~~~~~~~~~~~~~~~~~~~

N is the number of valid samples of all lanes in the chunk, and c(v) the number
of them with byte value v. The fixed-point logarithm L(x) is in 64ths of a bit:

* L(0) = 0.
* For x > 0, e = floor(log2 x). The mantissa m is the six bits after the leading
  one, taken as ``(x >> (e - 6)) mod 64`` when e is 6 or more and as
  ``(x << (6 - e)) mod 64`` otherwise.
* L(x) = 64 e + F(m), with F(m) = round(64 log2(1 + m/64)), which lies between
  0 and 63.

The entropy total is ``E = N L(N) - sum over v of c(v) L(c(v))``. E/N is the
estimated entropy in 64ths of a bit per byte.

Near matches
~~~~~~~~~~~~

A valid window of lane l at beat b, at chunk offset o = 32b + p4, has a near
match when some q from max(0, 32b - 128) to 32b - 1 gives B[q] ... B[q + 3]
equal to B[o] ... B[o + 3]. The compared string may reach into beat b itself.
The near count is the number of lane windows with a near match in the chunk,
and the near windows are the number of valid lane windows.

Far matches
~~~~~~~~~~~

Four far slots t = 0 to 3 a beat take the window of lane ``(4b + t) mod LANES``
at beat b, and a slot is valid when that window is valid. Slot t uses table t,
which has 128 entries, each holding a valid bit, a 16-bit chunk sequence number
and a window. For a valid slot with window w:

* The index is ``w[6:0] ^ w[13:7] ^ w[20:14] ^ w[27:21] ^ {3'b000, w[31:28]}``.
* There is a far match when the entry is valid and holds the chunk's sequence
  number and w.
* The entry is then written with valid, the chunk's sequence number and w.

Beats are handled in order, so the lookup of a beat sees the writes of all
earlier beats. A core reset clears all entries. Entries are not cleared between
chunks, and because the sequence number is 16 bits an entry left 65,536 chunks
earlier can match. The far count is the number of far matches in the chunk,
and the far windows are the number of valid slots.

Class
~~~~~

Four tests use the thresholds of the registers THR_RAW, THR_FAST, NEAR_DEN
and FAR_DEN.

.. list-table::
   :header-rows: 1

   * - Test
     - Holds when
   * - raw entropy
     - E >= THR_RAW x N
   * - low entropy
     - E <= THR_FAST x N
   * - near dense
     - near count > 0 and 256 x near count >= NEAR_DEN x near windows
   * - far dense
     - far count > 0 and 256 x far count >= FAR_DEN x far windows

The class is raw when the chunk has raw entropy and is not far dense. Otherwise
it is fast LZ when it has low entropy or is near dense, and strong LZ otherwise.

Sketch
~~~~~~

The sketch has four ways of 256 entries of 64 bits. Way w is indexed by
``fp[8w+7:8w]``, and the tag is ``fp[127:64]``. A fingerprint hits when any way
holds the tag at its index. On a miss, way ``v = fp[33:32]`` is written with the
tag at index ``fp[8v+7:8v]``. A hit changes nothing. Fingerprints are handled in
chunk order, each seeing the writes of all earlier ones. A core reset writes
zero to all entries, so a fingerprint whose tag is zero hits until its index has
been overwritten.

Index channel
-------------

Requests
~~~~~~~~

The router sends one request for each chunk whose fingerprint hits the sketch,
in chunk order. ``idx_req_fp`` is the fingerprint, and ``idx_req_tag`` is the
core's epoch in bit 6 and the chunk's entry, bits 5 to 0 of its sequence number,
in bits 5 to 0. At most 64 requests are outstanding, and no two outstanding
requests share an entry. No request is sent until the flush handshake after the
last core reset has completed. In 1.1 a hit that is passed over with OFF set
gets no request. The request pointer steps over one entry every two cycles
while it does not wait.

Replies
~~~~~~~

The index engine returns one reply for each request that it accepted, in any
order, with the request's tag. A reply is applied when all of these hold:

* The flush handshake after the last core reset has completed.
* Bit 6 of the tag equals the core's epoch.
* The entry in bits 5 to 0 has a request outstanding.

Any other reply is accepted and dropped, and counted in STALE_RSP. It changes
nothing else. ``idx_rsp_ready`` is low while the core is not running. While the
flush handshake is open, it rises in the same cycle as ``ing_tready`` and then stays
high except for one or two cycles after each reply taken (two while no
reorder entry is in use and no beat is in the ingest stages). At other times
it may be low.

Epoch
~~~~~

The register file holds an epoch bit (STATUS bit 2). ``hresetn`` clears it and
it flips each time the core leaves reset. A core reset that ends while
``hresetn`` is low flips it once ``hresetn`` has risen. A core reset asserted
again within 8 ``clk`` and 8 ``hclk`` cycles of its release may leave it
unflipped. The core takes the epoch from the
configuration load that ends its reset and keeps it until its next reset. After
both resets at power-up the core's epoch is 1. An ``hresetn`` alone clears the
register but not the core's epoch, so STATUS bit 2 can differ from the tags
until the next core reset.

Flush handshake
~~~~~~~~~~~~~~~

``idx_flush_req`` and ``idx_flush_ack`` are levels, each from a flop, and
follow a four-phase handshake after each core reset.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Step
     - Router
     - Index engine
   * - 1
     - Raises ``idx_flush_req`` while the core is in reset.
     -
   * - 2
     -
     - Returns a reply for each request that it accepted before
       ``idx_flush_req`` rose, then raises ``idx_flush_ack``.
   * - 3
     - After its reset, on seeing ``idx_flush_ack`` high, lowers
       ``idx_flush_req``.
     -
   * - 4
     -
     - On seeing ``idx_flush_req`` low, lowers ``idx_flush_ack``.
   * - 5
     - On seeing ``idx_flush_ack`` low, may send requests.
     -

Replies returned while the handshake is open are taken and dropped as stale.
The engine can only return them after the readies rise, so the handshake
normally ends after the core starts. A new core reset during the handshake
raises ``idx_flush_req`` again and the handshake goes on from step 2.

Index off
---------

This section applies to release 1.1 only. INDEX_CTRL.OFF lets the router run
without a working index engine. The core uses its own copy of OFF, which
reaches it with the configuration (see Configuration) and which STATUS bit 6
shows. With OFF clear the index channel works as in 1.0.

Sketch hits
~~~~~~~~~~~

The reorder buffer's request pointer steps through the chunks in chunk order,
as in 1.0, one entry every two cycles while it does not wait, and decides each
sketch hit with the OFF value that the core has in the cycle of the decision.

* With OFF set, the hit is passed over like a miss. No request is sent and no
  reply is awaited, and the pass-over does not wait for the flush handshake.
  The descriptor has the chunk's class as its route, sketch hit (bit 3) 1,
  index hit (bit 4) 0, index off (bit 5) 1, and the near and far counts in
  bits 127 to 80.
* With OFF clear, the hit is requested as in 1.0. It waits at the request
  pointer until the flush handshake after the last core reset has completed,
  and then until the previous request has been taken.

A hit that waits with OFF clear, for the flush handshake or for the previous
request to be taken, is not yet decided, and it is passed over as soon as the
core's OFF is set. A pass-over waits for neither. Setting OFF therefore
lets hits held behind a handshake that an absent engine never completes leave
as misses, without a core reset.

With OFF set no hit waits for a reply, so the router takes one beat a cycle at
full load (back-to-back chunks of 64 beats) even when every sketch lookup hits,
as long as the descriptors and fingerprints keep up.

Requests already decided
~~~~~~~~~~~~~~~~~~~~~~~~

A hit that was decided as a request is presented on ``idx_req_valid`` two
cycles later, whatever OFF does in between, and it counts as sent once
``idx_req_valid`` rises for it. OFF never withdraws a presented request. Only a
core reset does (see Resets at the ports). A sent request is awaited and its
reply applied as in 1.0, whatever OFF does later, and its descriptor waits for
the reply. Descriptors leave in chunk order, so a request presented to an
engine that has stopped holds every later descriptor, and ingest stops when
the reorder buffer is full, until a core reset.

Flush handshake and replies
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flush handshake is the same as in 1.0 whatever OFF is. ``idx_flush_req``
rises in every core reset, and requests wait for the handshake to complete. An
engine that never answers leaves ``idx_flush_req`` high, which is harmless
while OFF is set. OFF can be cleared again without a reset, and hits decided
from then on are requested once the handshake after the last core reset has
completed.

Replies that arrive while OFF is set are applied or dropped by the rules of
1.0 (see Replies). ``idx_rsp_ready`` behaves as in 1.0.

Sketch and counters
~~~~~~~~~~~~~~~~~~~

The sketch is probed and updated as in 1.0 whatever OFF is. SKETCH_HITS counts
passed-over hits as well (see Counters), while INDEX_HITS and DEDUPE count only
applied replies and dedupe descriptors. With OFF set from power-up INDEX_HITS
and DEDUPE therefore stay at 0 while SKETCH_HITS counts.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 26 34 40

   * - Resource
     - Requests that meet
     - Outcome
   * - histogram word
     - Samples of one lane in consecutive beats on one word or bin, and the
       counting of a chunk against the read and zero-write of the previous
       scan of its context.
     - Each valid sample counts once, in its chunk. N and E equal the
       definition for any sequence of chunk lengths. Only the ingest stall
       after a chunk shorter than 64 beats is visible.
   * - position-table entry
     - One index in consecutive beats of one table.
     - The later beat sees the earlier write. Slots of one beat use different
       tables and do not meet.
   * - sketch index
     - Back-to-back fingerprints with one index.
     - Handled in fingerprint order. Two equal fingerprints in a row give a
       miss (if new) and then a hit.
   * - reorder entry
     - A new chunk on entry ``seq[5:0]`` while the chunk 64 earlier still holds
       it.
     - The new chunk's first beat waits until the old chunk's descriptor has
       left the reorder buffer.
   * - tag
     - A duplicate reply, a reply for an entry with nothing outstanding, or a
       reply of another epoch.
     - Dropped and counted as stale. A reply to a request made before a core
       reset cannot reach a new request with the same tag, because of the
       flush handshake.
   * - metadata RAM
     - Result write, reply write and release read of one entry.
     - The order is free. The descriptor is the same whichever of result and
       reply comes first, and on an index hit the reference replaces the near
       and far counts.
   * - fingerprint RAM
     - Fingerprint write and request read.
     - The order is free and not visible.
   * - thresholds
     - A configuration load and the classification of a chunk.
     - A chunk is classified with one whole threshold set, old or new, not a
       mix.
   * - counters
     - A counted event at the edge of a snapshot.
     - It is in this snapshot or the next. The five counters are
       copied at one edge.
   * - macros
     - MBIST and functional traffic.
     - Traffic must be stopped during a run. A core reset must follow a run
       before traffic resumes.
   * - request pointer (1.1)
     - A change of the core's OFF and a sketch hit at the request pointer.
     - The hit is decided with the value that the core has in the cycle of the
       decision (see Sketch hits), and a hit already decided as a request is
       presented and sent whatever OFF does. Hits are decided in chunk order,
       so each change of OFF divides them at one chunk, the earlier ones
       taking the old value and the later ones the new.
   * - request port (1.1)
     - OFF set while a request is presented and not taken.
     - The request stays presented, unchanged, until it is taken or a core
       reset withdraws it. Once taken it is awaited as in 1.0, and its
       descriptor and all later ones wait for its reply.
   * - reorder entry (1.1)
     - The pass-over of a chunk's hit and the chunk's result.
     - The order is free. The descriptor is the same whichever comes first.
   * - tag (1.1)
     - A reply, arriving while OFF is set, to a request sent before OFF was
       set.
     - Applied as in 1.0 when it matches an outstanding request of the
       current epoch, and otherwise dropped and counted in STALE_RSP. The
       chunk's descriptor has bit 5 at 0.
   * - flush handshake (1.1)
     - OFF set or cleared while the flush handshake is open.
     - The handshake goes on as in 1.0. With OFF set, hits are passed over and
       the open handshake stops nothing. Hits reached after OFF is cleared wait
       until the handshake has completed and are then requested, so an engine
       that never completes it stops ingest when the reorder buffer is full.
   * - configuration set (1.1)
     - A write to INDEX_CTRL and a write to a threshold register.
     - The order is free. Each write sends the whole set with the current
       values of both registers, so the core ends with both. A chunk is still
       classified with one whole threshold set.
   * - configuration set (1.1)
     - A write to INDEX_CTRL and the end of a core reset.
     - A write completed before ``rst_n`` rises rides the load at the end of
       the reset, so the core runs with it from its first beat. A write made
       after the core reset has ended reaches the core with a load of its own.
   * - INDEX_CTRL (1.1)
     - A write to INDEX_CTRL still crossing when ``hresetn`` asserts.
     - The write may or may not take effect. After the release INDEX_CTRL
       reads the value that the core uses.

Through bus
-----------

A beat with ``thru_in_valid`` high at edge n leaves on ``thru_out_valid`` and
``thru_out_data`` after edge n + 1, so the receiver takes it at edge n + 2. The
bus has no flow control and no reset, and no reset of the block affects it.
``thru_out_data`` is meaningful only while ``thru_out_valid`` is high.
``thru_out_valid`` is unknown at power-up until two ``clk`` edges after
``thru_in_valid`` is driven.

Registers
---------

Bus behaviour
~~~~~~~~~~~~~

The register file is an AHB-Lite slave with 32-bit registers. A transfer starts
when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are high at an ``hclk``
edge (NONSEQ or SEQ). IDLE and BUSY get an OKAY with no wait state. Each beat
of a burst is a separate transfer, and ``ahb_hburst`` and ``ahb_hprot`` are
ignored.

Transfers complete with no wait state, OKAY, except in these cases.

* A transfer with ``ahb_hsize`` other than word (3'b010), or to an address
  outside the map, gets a two-cycle ERROR. In the first cycle
  ``ahb_hreadyout`` is low with ``ahb_hresp`` high, and in the second both are
  high. Addresses whose bits 1 and 0 are not both zero are outside the map.
  A write is not performed and read data is not specified.
* A write to a threshold register, or in 1.1 to INDEX_CTRL, may be held with
  ``ahb_hreadyout`` low while the previous configuration load is still
  crossing.
* The transfers in the first two cycles after ``hresetn`` rises, with two
  wait cycles for a transfer in the first cycle and one for a transfer in the
  second.

The bus outputs change only at ``hclk`` edges, also when ``hresetn`` falls.
From the first ``hclk`` edge at which ``hresetn`` is low until it rises,
``ahb_hreadyout`` is high, ``ahb_hresp`` is low and no transfer is taken. An
address phase in the first ``hclk`` cycle after ``hresetn`` rises is captured.
Its data phase has ``ahb_hreadyout`` low for two cycles, until the register
file is out of reset and has performed it, and then it completes like any
other transfer, so it is not lost. The register file leaves reset three edges
after ``hresetn`` rises, so an address phase in the second cycle gets one wait
cycle and then completes in the same way. A write is performed, and a refused
transfer then gets its two-cycle ERROR. For example, with ``hresetn`` released
on an edge, IDLE in the first cycle and a read of ID in the second,
``ahb_hreadyout`` is low for one cycle and the read then completes OKAY with
the ID value.

Writes to read-only registers are ignored and get OKAY. Bits not listed read 0
and ignore writes.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 16 50

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 1.0: 0x4443_5201, 1.1 to 1.3: 0x4443_5202
     - [31:8] 0x44_4352, [7:0] revision (see Revision)
   * - 0x004
     - CTRL
     - RW
     - 0
     - [0] SNAPSHOT: writing 1 copies the counters into the snapshot registers.
       Reads 0.
   * - 0x008
     - STATUS
     - RO
     -
     - see below
   * - 0x010
     - THR_RAW
     - RW
     - 480
     - [9:0] raw threshold, 64ths of a bit per byte (480 is 7.5 bits)
   * - 0x014
     - THR_FAST
     - RW
     - 192
     - [9:0] fast threshold, 64ths of a bit per byte (192 is 3.0 bits)
   * - 0x018
     - NEAR_DEN
     - RW
     - 64
     - [7:0] near density, 256ths (64 is 25%)
   * - 0x01C
     - FAR_DEN
     - RW
     - 32
     - [7:0] far density, 256ths (32 is 12.5%)
   * - 0x020
     - DESC_COUNT
     - RO
     - 0
     - snapshot of the descriptor counter
   * - 0x024
     - DEDUPE
     - RO
     - 0
     - snapshot of the dedupe counter
   * - 0x028
     - SKETCH_HITS
     - RO
     - 0
     - snapshot of the sketch hit counter
   * - 0x02C
     - INDEX_HITS
     - RO
     - 0
     - snapshot of the index hit counter
   * - 0x030
     - STALE_RSP
     - RO
     - 0
     - snapshot of the stale reply counter
   * - 0x034
     - CONFIG
     - RO
     - 0x0000_1405 at ``LANES = 5``, 0x0000_1A08 at ``LANES = 8`` (1.2)
     - [3:0] ``LANES``, [15:8] macro count ``2 x LANES + 10``
   * - 0x038
     - INDEX_CTRL (1.1)
     - RW
     - see below
     - [0] OFF: 1 turns the dedupe index off (see Index off)
   * - 0x03C
     - SCRATCH
     - RW
     - 0
     - [31:0] no function

All other addresses from 0x000 to 0xFFF are unmapped, and in 1.0 so is 0x038.

INDEX_CTRL has no fixed reset value. During an ``hresetn`` it takes the OFF
value that the core uses (see Resets at the ports), which is 0 after a
power-up with both resets.

.. list-table:: STATUS
   :header-rows: 1
   :widths: 10 24 66

   * - Bit
     - Name
     - Meaning
   * - 0
     - CORE_RUN
     - The core is running, as seen on ``hclk``. It is 0 during a core reset,
       the clearing after it and the wait for the configuration.
   * - 1
     - SNAPSHOT_PENDING
     - A snapshot was requested and is not yet in the snapshot registers.
   * - 2
     - EPOCH
     - The register file's epoch.
   * - 3
     - MBIST_RUNNING
     - An MBIST run is in progress.
   * - 4
     - MBIST_FAIL
     - The last run found a fault in some macro.
   * - 5
     - MBIST_DONE
     - A run has ended since the last start.
   * - 6
     - INDEX_OFF (1.1)
     - The OFF value that the core uses, as seen on ``hclk`` through a
       two-flop synchroniser. 0 during a core reset until the load at its end.

Bits 0 and 3 to 6 read 0 while a core reset holds the core, from a few
``hclk`` cycles after ``rst_n`` falls, and at power-up also while ``clk`` has
not started. The MBIST bits stay 0 after the reset until the core's next
status word. When ``hclk`` is stopped through a core reset, the register
file keeps its copy until ``hclk`` runs again: a read that ends at one of the
first three ``hclk`` edges after the restart can still return the MBIST bits
from before the reset, and later reads return them at 0.

Counters
~~~~~~~~

The counters are 32 bits, count in the core and wrap. A core reset clears
them. They are read through a snapshot. A write of 1 to CTRL bit 0 sets
SNAPSHOT_PENDING, the five counters are copied at one ``clk`` edge, and
SNAPSHOT_PENDING falls when the copies are in the registers. A write of 1
while a snapshot is pending is kept, so SNAPSHOT_PENDING stays 1 until a copy
taken after that write is in the registers. A snapshot asked
for during a core reset stays pending until the core runs. ``hresetn`` clears
the snapshot registers but not the counters. A snapshot still pending when
``hresetn`` asserts is dropped.

.. list-table::
   :header-rows: 1

   * - Counter
     - Counts
   * - DESC_COUNT
     - descriptors transferred
   * - DEDUPE
     - descriptors transferred with route 3
   * - SKETCH_HITS
     - fingerprints that hit the sketch, in 1.1 with passed-over hits
       included
   * - INDEX_HITS
     - applied replies with ``idx_rsp_hit`` high
   * - STALE_RSP
     - dropped replies

Configuration
~~~~~~~~~~~~~

A write to THR_RAW, THR_FAST, NEAR_DEN or FAR_DEN sends all four to the core as
one set. So do the release of ``hresetn`` (with the reset values) and the end
of each core reset (with the current values). A chunk whose end beat is
accepted more than 8 ``hclk`` cycles after a write completes, or after
``hresetn`` rises, is classified with the new set. While ``hresetn`` holds the
register file the core takes no load, so the default set reaches the core
with the load sent at the release. A chunk whose descriptor was
transferred before the write started is classified with the old set. Chunks in
between may get either. A write made while the core is in reset reaches the
core with the load at the end of the reset.

In 1.1 the set also carries INDEX_CTRL.OFF, and a write to INDEX_CTRL sends the
whole set as a threshold write does. Every load that a send makes carries the
current INDEX_CTRL.OFF, and outside a core reset it sets the core's OFF, at
the same edge as its thresholds. After a power-up with both resets the core therefore runs with OFF at 0,
unless INDEX_CTRL was written before the core reset ended, in whichever order
the clocks start.

In 1.1 no set is sent while the core is in reset. A write, or the release of
``hresetn``, during a core reset is sent once ``rst_n`` has risen and its
release has crossed to ``hclk``.

TAP
---

The TAP is an IEEE 1149.1 controller without a boundary register. ``trst_n``
low puts it in Test-Logic-Reset at once, as do five ``tck`` edges with TMS
high. TMS must be high while ``trst_n`` rises. The instruction register is 4
bits, reset to IDCODE, and captures 0001. Data shift least significant bit
first. ``tdo`` changes on the falling edge of ``tck`` and is meaningful in
Shift-IR and Shift-DR only.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
   * - IDCODE
     - 0001
     - 32 bits, captures 0x1DC0_1001 in 1.0, 0x2DC0_1001 in 1.1 and
       0x2DC0_8001 in 1.2 and 1.3 (see Revision)
   * - MBIST
     - 1000
     - 32 bits, see below
   * - BYPASS
     - 1111
     - 1 bit, captures 0
   * - any other code
     -
     - BYPASS

The MBIST data register captures the status of the last run. In Update-DR, a 1
in bit 0 starts a run and the other bits are ignored. A start is ignored while
a run is in progress and while the core is in reset, so a new run needs a start
after the last one has ended. A run ends about 2,570 ``clk`` cycles after the
start reaches the core, and a core reset stops it and clears the status.
The TAP sees the cleared status once the core has left the reset and its
next status word has crossed, a few ``tck`` cycles later. Until then a
capture can return the word from before the reset, during the reset too,
and at power-up before ``clk`` has run the register holds no defined value.
If ``tck`` is stopped through a core reset, the host must clock ``tck`` at
least once in Run-Test/Idle after the restart before it goes to Capture-DR,
because a capture at the third edge after the restart still takes the old
word.

.. list-table::
   :header-rows: 1

   * - Bits
     - Captured value
   * - 0
     - done: a run has ended since the last start
   * - 1
     - fail: OR of the macro fail bits
   * - 2
     - running
   * - 3 + k
     - fail bit of macro k, kept until the next start
   * - above 2 x ``LANES`` + 12
     - 0

Macro k is numbered as follows, and its fail bit is bit 3 + k. The map moves
with ``LANES`` (bit 17 is sketch way 0 at five lanes and context 0 of lane 7
at eight), so release 1.2 has its own IDCODE part number, 0xDC08 instead of
0xDC01, and a test that reads only the TAP can tell the maps apart.
``guymon_dcr`` keeps 0xDC01 at every ``LANES``, so at other lane counts the
map follows ``LANES`` as read from CONFIG.

.. list-table::
   :header-rows: 1

   * - Macro
     - k
     - Bits at ``LANES = 5`` (1.0, 1.1)
     - Bits at ``LANES = 8`` (1.2)
   * - lane l histogram context c (0 or 1)
     - 2l + c
     - 3 to 12
     - 3 to 18
   * - far-match table t (0 to 3)
     - 2 x ``LANES`` + t
     - 13 to 16
     - 19 to 22
   * - sketch way w (0 to 3)
     - 2 x ``LANES`` + 4 + w
     - 17 to 20
     - 23 to 26
   * - reorder fingerprints
     - 2 x ``LANES`` + 8
     - 21
     - 27
   * - reorder metadata
     - 2 x ``LANES`` + 9
     - 22
     - 28
   * - none, read 0
     -
     - 23 to 31
     - 29 to 31

Revision
--------

The revision of a release is read in two places: the version of the TAP
IDCODE (bits 31:28) and the revision byte of the ID register (bits 7:0). The
IDCODE also holds the part number in bits 27:12, a manufacturer field of 0 in
bits 11:1, and 1 in bit 0. ``guymon_dcr`` has part number 0xDC01 at every
``LANES``, and ``guymon_dcr_lanes8`` has 0xDC08.

.. list-table::
   :header-rows: 1

   * - Release
     - Revision
     - IDCODE
     - ID
   * - 1.0
     - 0x1
     - 0x1DC0_1001
     - 0x4443_5201
   * - 1.1
     - 0x2
     - 0x2DC0_1001
     - 0x4443_5202
   * - 1.2
     - 0x2
     - 0x2DC0_8001
     - 0x4443_5202
   * - 1.3
     - 0x2
     - 0x2DC0_8001
     - 0x4443_5202
   * - 1.4, ``guymon_dcr``
     - 0x2
     - 0x2DC0_1001
     - 0x4443_5202
   * - 1.4, ``guymon_dcr_lanes8``
     - 0x2
     - 0x2DC0_8001
     - 0x4443_5202
   * - 1.5, ``guymon_dcr``
     - 0x2
     - 0x2DC0_1001
     - 0x4443_5202
   * - 1.5, ``guymon_dcr_lanes8``
     - 0x2
     - 0x2DC0_8001
     - 0x4443_5202

In 1.3 the revision is a four-bit field set by metal alone, and both reads
take it from the same four bits. ID bits 7:4 read 0 and bits 3:0 equal the
IDCODE version. A metal-only change can advance the field, and IDCODE and ID
then move together. Releases 1.2 and 1.3 have the same function and read the
same values, so neither read tells them apart. Releases 1.4 and 1.5 keep
the revision of 1.1 and 1.3, so neither read tells them from those either.

Test ports
----------

``test_mode`` and ``scan_en`` are 0 in functional use and in MBIST. In shift
mode ``test_mode`` is 1, and ``scan_en`` selects shift, with ``clk`` and ``hclk``
at 4.0 ns. ``test_mode`` opens all clock gates, bypasses the reset
synchronisers and blocks macro writes. The 16 chains run from ``scan_in[i]`` to
``scan_out[i]``, and ``scan_out`` is 0 until the chains are stitched after
placement.
