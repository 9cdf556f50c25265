Ponza-PBX interface
===================

The block ``pbx`` is one die's primitive bucket exchange. It takes primitive records from the die's primitive setup unit, writes a compacted copy into the bucket of every die that owns a tile under the record, sends the copies for other dies round the die-to-die ring, and hands the records that this die owns to the local binner in draw order. This document gives what you see at the ports and the rules that a testbench checks. The plan, floorplan and clocking are in the specification.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Clock
     - Function
   * - ``core_clk``
     - in
     -
     - Core PLL clock, 888.888 ps (1.125 GHz)
   * - ``ring_clk``
     - in
     -
     - Fabric PLL clock, 1000 ps, asynchronous to ``core_clk``
   * - ``scan_clk``
     - in
     -
     - Tester shift clock, 10 ns
   * - ``core_rst_n``
     - in
     - async
     - CORE reset of this die, active low
   * - ``ring_rst_n``
     - in
     - async
     - Ring reset, active low, asserted at all four dies together
   * - ``die_id[1:0]``
     - in
     - static
     - Strap, number of this die on the ring
   * - ``prim_valid``
     - in
     - core
     - Primitive link, record valid
   * - ``prim_ready``
     - out
     - core
     - Primitive link, ready, driven by a register
   * - ``prim_data[255:0]``
     - in
     - core
     - Primitive record
   * - ``bin_valid``
     - out
     - core
     - Binner link, entry valid
   * - ``bin_ready``
     - in
     - core
     - Binner link, ready
   * - ``bin_data[191:0]``
     - out
     - core
     - Entry, in draw order
   * - ``ring_in_flit[223:0]``
     - in
     - ring
     - Flit from the upstream die, one each ``ring_clk`` cycle
   * - ``ring_out_flit[223:0]``
     - out
     - ring
     - Flit to the downstream die, one each ``ring_clk`` cycle, driven by register R3
   * - ``ring_error``
     - out
     - ring
     - Sticky error flag, cleared only by the ring reset
   * - ``test_mode``
     - in
     - static
     - 0 in functional mode, 1 in scan shift and capture
   * - ``scan_en``
     - in
     - static
     - 1 in scan shift
   * - ``scan_trigger``
     - in
     - async
     - Capture trigger, a rising edge starts one pulse pair on each fast clock
   * - ``scan_core_in[7:0]``, ``scan_core_out[7:0]``
     - in, out
     - scan
     - Scan chains of the CORE domain
   * - ``scan_ring_in[3:0]``, ``scan_ring_out[3:0]``
     - in, out
     - scan
     - Scan chains of the RING domain

Both links use the usual valid/ready rule: a transfer completes on a rising edge of ``core_clk`` at which valid and ready are both high. The sender holds valid and data until the transfer completes. ``prim_ready`` may fall while ``prim_valid`` is low. ``bin_valid`` never falls and ``bin_data`` never changes without a transfer, except by a reset. The scan outputs are low in the RTL and are connected when the chains are stitched.

Tags
----

Every primitive carries a 16-bit draw-order tag. Tags are global over the four dies, compared modulo 2^16, and all live tags of the system lie within 2^15 of each other. Tag ``a`` is *later* than ``b`` when ``(a - b) mod 2^16`` lies in 1 to 32767, and *at or after* ``b`` when it lies in 0 to 32767. The tags on one primitive link strictly increase.

Every die's primitive link sees the whole tag sequence, either as records or as markers that cover tags given to other dies, with no more than 64 tags between two markers or records. After a CORE reset of its die, the primitive source sends a marker before any record.

Primitive record
----------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - Tag
   * - 16
     - Marker. 0 for a record, 1 for a marker, which has no geometry and covers every tag up to its own
   * - 31:17
     - Reserved, ignored
   * - 47:32, 63:48
     - Vertex 0 x and y, unsigned pixels
   * - 79:64, 95:80
     - Vertex 1 x and y
   * - 111:96, 127:112
     - Vertex 2 x and y
   * - 185:128
     - Attributes (58 bits), carried unchanged
   * - 255:186
     - Reserved, ignored

Tile ownership
--------------

The screen is cut into tiles of 64 by 64 pixels. The ownership map holds ``MAP_ENTRIES`` two-bit owner fields, 512 in this implementation (the parameter takes 128, 256 or 512), in ``MAP_COLUMNS`` columns and ``MAP_ROWS`` rows. ``MAP_COLUMNS`` is 32 when ``MAP_ENTRIES`` is 512 and 16 otherwise, and ``MAP_ROWS`` is ``MAP_ENTRIES / MAP_COLUMNS``. Entry ``row * MAP_COLUMNS + column`` names the owner of that tile.

For a record, the bounding box is the minimum and maximum of the three vertices in x and in y. Each bound is divided by 64 (``>> 6``) and clamped to the last column or row. The tile range is ``col_min``, ``col_max``, ``row_min`` and ``row_max``. The owner mask has bit ``d`` set when any tile in the range is owned by die ``d``. A record is written once into the bucket of each die in its owner mask.

The map is configuration and is not reset. It must be written by map configuration entries before the first record. A record accepted 10 or more ``core_clk`` cycles after R1 captures the last map configuration entry of an update is sorted by the new owners. A CORE reset leaves it unchanged.

Entry
-----

Entries are 192 bits. They are held in buckets and queues and leave on ``bin_data``.

.. list-table::
   :header-rows: 1

   * - Bits
     - Record entry (kind 0)
   * - 15:0
     - Tag
   * - 17:16
     - Kind: 0 record, 1 watermark, 2 map configuration, 3 reserved
   * - 22:18, 27:23
     - ``col_min``, ``col_max``
   * - 32:28, 37:33
     - ``row_min``, ``row_max``
   * - 133:38
     - Vertices, record bits 127:32 in order
   * - 191:134
     - Attributes, record bits 185:128

A watermark entry (kind 1) has the tag in bits 15:0 and zero elsewhere. A map configuration entry (kind 2) has the base index in bits 26:18 and 64 owner fields in bits 191:64, the owner of map entry ``base + i`` in bits ``64 + 2i + 1 : 64 + 2i``. The other bits are ignored. The base must be a multiple of 64 below ``MAP_ENTRIES``; an entry with another base is consumed and changes nothing.

Flit
----

A flit is a 32-bit header in bits 31:0 and a 192-bit entry field in bits 223:32. Every ``ring_clk`` cycle carries one flit on each ring link, idle or not.

.. list-table::
   :header-rows: 1

   * - Bits
     - Header field
   * - 1:0
     - Flit kind: 0 idle, 1 entry, 2 credit configuration, 3 reserved
   * - 3:2
     - Destination die
   * - 5:4
     - Source die
   * - 6
     - Credit valid
   * - 8:7
     - Credit to, the die whose counter is raised
   * - 10:9
     - Credit from, the die that returns the credit (the destination of the credited flits)
   * - 17:11
     - Credit count, 1 to 127
   * - 18
     - Hungry valid
   * - 20:19
     - Hungry die
   * - 31:21
     - Reserved, ignored. Forwarded with a passing flit, zero in every other flit.

The credit and hungry fields ride on every flit, idle flits included, and are independent of the flit kind. A free credit or hungry field (valid bit 0) is sent with its other bits zero. An idle flit sent by this block has zero in its kind, destination, source and entry fields.

A credit configuration flit carries the credit count toward die 0 in entry bits 6:0, die 1 in bits 14:8, die 2 in bits 22:16 and die 3 in bits 30:24 (flit bits 38:32 and so on). The value for the die's own number is ignored, and a value above 64 is taken as 64.

Configuration flits come from the fabric. The ring adapter inserts credit configuration flits and entry flits that carry a map configuration entry into idle slots, with a source die other than the destination. The block never sends either kind itself. They cost no credit, and the receiver returns none for them. A map configuration entry travels in the ingress queue of the flit's source, like any entry.

Ring stop
---------

The ring stop has three register stages, R1, R2 and R3. A flit on ``ring_in_flit`` is captured by R1 at a rising edge of ``ring_clk``, moves to R2 and R3 at the next two edges, and R3 drives ``ring_out_flit``. A flit launched by the upstream die at edge ``n`` is therefore on ``ring_out_flit`` after edge ``n + 3`` and is captured downstream at edge ``n + 4``. A pass-through flit takes exactly 4 ``ring_clk`` cycles from launch upstream to capture downstream.

At R1 the block handles the flit's header:

- An entry flit whose destination is this die is taken off the ring and written into the ingress queue of its source. Its slot is free at R2.
- A credit configuration flit whose destination is this die sets the sender's credit counters. Its slot is free at R2.
- A reserved flit (kind 3) whose destination is this die, or an entry flit whose destination and source are both this die, is discarded and sets ``ring_error``. Its slot is free at R2.
- Any other entry, credit configuration or reserved flit passes through unchanged.
- A valid credit field whose ``to`` is this die raises the sender's counter for ``from`` by the count, and the field is cleared (free). A field whose ``from`` is also this die is cleared and ignored. A counter stops at 127.
- A valid hungry field whose die is this die is cleared (free).

At R2 the block puts its own flit into a free slot, if it has one and may inject, and fills a free credit field or hungry field. A pass-through flit always keeps its slot.

Buckets, credits and the sender
-------------------------------

Each other die has a remote bucket of 128 entries, written on ``core_clk`` and read on ``ring_clk``. Remote bucket ``b`` (0 to 2) belongs to die ``(die_id + 1 + b) mod 4``, so bucket 0 holds entries for the next die downstream. The local die's own entries go into the loopback bucket of 128 entries on ``core_clk``.

The sender keeps a credit counter for each other die, which the ring reset sets to zero and a credit configuration flit sets to its value. A credit is the right to send one entry flit to that die. Every entry flit that the sender sends, record or watermark, costs one credit of its destination. Credits come back in credit fields from the destination.

A bucket can be served when it has an entry ready and its destination has a credit. Buckets whose next entry is a record are served round-robin among those that can be served. A bucket whose next entry is a watermark is served only in a slot that no record bucket can use, or once that watermark has waited 64 ``ring_clk`` cycles at the head, after which it takes part in the round-robin like a record. When several buckets can be served, the order between them is round-robin and is otherwise free; every entry of one bucket leaves in the order it was written.

A die whose local flit has waited 32 ``ring_clk`` cycles for a slot is *hungry*. It writes its number into the hungry field of every flit it sends in which that field is free, except the flit with which it injects, and stops being hungry when it injects. A die with no entry that it may send is not hungry either, and its wait starts again. A die is *throttled* for a slot when the flit in that slot carried another die's number in its hungry field at R1. The die counts its injections since it last left a free slot empty. When the count has reached 7 and the die is throttled for a free slot, it leaves that slot empty and the count starts again. Without a hungry die nothing is throttled, and a die alone can inject a flit in every ``ring_clk`` cycle.

Ingress queues and credit return
--------------------------------

Each other die has an ingress queue of 64 entries, written on ``ring_clk`` and read on ``core_clk``. Queue ``q`` (0 to 2) holds the entries from die ``(die_id + 1 + q) mod 4``. An entry flit for a full queue is dropped and sets ``ring_error``, and earns no credit. From a CORE reset, or from the 4th ``ring_clk`` edge after a ring reset, until the queue is ready again, by the 19th ``ring_clk`` edge after the later reset pin rises, entry flits for this die are dropped without an error, and the records and watermarks among them are credited.

The receiver keeps, for each source, the number of credits it owes. The count rises by one when the merge frees a record or watermark entry of that source, when an entry flit of that source is dropped because its queue is not ready after a reset, and for every record or watermark entry that a CORE reset flushes from the queue. Map configuration entries earn no credit. The receiver fills at most one credit field in every 4 ``ring_clk`` cycles, only a free one, and never overwrites a valid field. It serves the sources with a count above zero in turn, and returns that source's whole count, up to 127, in one field.

Merge and binner link
---------------------

The merge reads four sources: the loopback bucket and the three ingress queues. For each source it keeps the head entry and a stored watermark with a valid bit. A watermark entry at a head is consumed in the cycle it arrives, together with a watermark directly behind it, and sets the stored watermark. A watermark entry directly behind a record at the head is consumed too, while that record waits or in the cycle in which it moves up to the head, together with a second watermark directly behind the first, and sets the stored watermark. The merge reads the stored watermark only while that source has no record at its head. A map configuration entry at the head of a queue is consumed and writes the map. The map takes one write per cycle, so when several heads hold map configuration entries, the lowest queue goes first. A reserved entry is consumed and discarded. A record at a head with tag ``t`` leaves when, for every other source, either its head is a record with a later tag, or it has no record at its head and a watermark at its head, or else a valid stored watermark, at or after ``t``. When a record leaves, its tag becomes the stored watermark of its source, unless a later watermark is stored already. At most one record leaves in each ``core_clk`` cycle, and while the oldest record is present one leaves in every cycle that the binner link accepts. A source reads one entry of its store per cycle and holds at most three entries read ahead of its head, watermarks among them, so each watermark or map entry in front of a record in its source can delay that record by one cycle.

The entry leaves unchanged on ``bin_data`` through a two-entry output buffer, so ``bin_ready`` low for one cycle does not stop the merge.

After a ring reset, loopback records wait until every remote source has sent a watermark again, which needs a credit configuration first. Records already in the output buffer still leave.

Map configuration is sent only while all four primitive links are idle and every bucket and queue is empty, so all dies switch maps at the same point in draw order.

Bucket writer and watermarks
----------------------------

The ingest never stalls once a record is accepted. ``prim_ready`` is high only while every bucket, remote and loopback, has room for every record that can still be in flight, so the primitive link can carry one record in every ``core_clk`` cycle while the buckets drain.

For an accepted record, the bucket writer writes the entry into the bucket of each owner. Into each bucket that the record does not own, it writes a watermark with the record's tag, but only when that bucket is empty and either the record's tag is at least 32 later than the last tag written to that bucket or nothing has been written to that bucket since the CORE reset. An accepted marker is written as a watermark with its tag into all four buckets. A bucket counts as empty when its free count, as the writer sees it, is the full depth and no write to it is pending.

Whenever 256 ``core_clk`` cycles pass with no record or marker written by the bucket writer (which writes a fixed 5 cycles after the transfer), whether or not ``prim_valid`` is high, the tag of the last record or marker that reached the bucket writer is written again as a watermark into every empty bucket, and the count starts again. After a CORE reset there is no last tag, and no such watermark is written until a record or marker has reached the bucket writer.

Resets
------

Both resets may be asserted at any time, asynchronously, and must stay low for at least 8 cycles of both fast clocks. Each is synchronized into each domain on both edges; the block has no asynchronous clear in its functional logic.

.. list-table::
   :header-rows: 1

   * - Reset
     - What it does
   * - ``core_rst_n`` (this die)
     - ``prim_ready`` falls first, then the CORE logic is reset. Records accepted in the last cycles before that are discarded. ``bin_valid`` falls by the fifth ``core_clk`` edge after ``core_rst_n`` falls. Every two-clock store of this die (remote buckets and ingress queues) is emptied on both sides before either side uses it again. The ring stop keeps passing flits through. Entry flits for this die are dropped, and a credit is returned for each record or watermark among them and for each record or watermark entry that was queued. The sender's credit counters, the ring stages and ``ring_error`` keep their state. The map is unchanged. The merge's stored watermarks become invalid.
   * - ``ring_rst_n`` (all dies)
     - From the fourth ``ring_clk`` edge after ``ring_rst_n`` falls, the ring stages send all-zero flits, flits that arrive are discarded, credit counters and owed credits are zero, no die is hungry and ``ring_error`` is cleared. The remote buckets and ingress queues are emptied on both sides. On the CORE side ``prim_ready`` is low while the reset lasts, and the merge's stored watermarks for the three remote sources become invalid. Copies for remote buckets of records still in the ingest are discarded. The loopback bucket, the loopback copies, the ingest and the map keep their state.

Each two-clock store is emptied by a flush that moves one Gray step at a time on each side, so a reset of one domain alone never changes two bits at once across the store's state synchronizers. The side under reset steps to its stopped state and waits there, and the other side follows. Inside the store a reset shorter than 8 cycles of the side's clock is held for 8 cycles. The pin minimum above already gives longer resets, so this changes nothing at the ports.

No transfer completes on the primitive link while ``prim_ready`` is low, and ``prim_ready`` is low from the fourth ``core_clk`` edge after either reset falls, at the latest, until both have risen and the block is ready again, at most 32 ``core_clk`` cycles after the later release once every bucket has room. The first record offered after that is accepted in the cycle that ``prim_ready`` rises. After a ring reset the credit counters stay at zero until a credit configuration flit arrives. The ring stop can discard any flit up to the 3rd ``ring_clk`` edge after ``ring_rst_n`` rises, as during the reset, and can discard entry flits for this die until the 19th edge. It takes every flit from the 19th edge after the later of the two reset pins rises.

At power-up the clock controllers pass no clock for up to 11 PLL cycles, while they wait for their scan gates to be seen quiet, so a reset acts only after that. Hold both resets low for at least 20 cycles of each fast clock after the clocks start. The outputs are undefined until the reset has acted. After that every control register is defined, whatever its power-up value, and no control output (``prim_ready``, ``bin_valid``, the header and credit fields of ``ring_out_flit`` and ``ring_error``) is unknown in a four-state simulation. Data registers, such as the store words and ``bin_data``, may stay unknown until they are written.

Clocks and test modes
---------------------

Each fast clock passes through an on-chip clock controller. With ``test_mode`` low the controller passes the PLL clock. With ``test_mode`` and ``scan_en`` high it passes ``scan_clk``. With ``test_mode`` high and ``scan_en`` low it passes nothing until a rising edge of ``scan_trigger``, then exactly two full pulses of the PLL clock, then nothing until the next rising edge. No runt pulse leaves a controller when ``test_mode``, ``scan_en`` or ``scan_trigger`` changes. ``scan_trigger`` may rise at any phase; it must stay high for at least 4 cycles of the slower fast clock and low for at least as long before the next rising edge.

The controllers synchronize ``test_mode`` and ``scan_en`` on the PLL clocks, so both PLL clocks must run while the tester changes mode. With a PLL clock stopped, its controller cannot change mode, so a controller stopped outside shift never passes ``scan_clk``. The first ``scan_clk`` pulse reaches the trees on the third or fourth rising edge after ``scan_en`` rises, so the tester must allow 4 ``scan_clk`` periods before the first shift edge. ``scan_clk`` rests low whenever it is stopped, because a scan gate stopped high holds its tree high.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks on both trees
   * - func
     - 0
     - 0
     - ``core_clk`` and ``ring_clk``
   * - shift
     - 1
     - 1
     - ``scan_clk``
   * - capture
     - 1
     - 0
     - two pulses of ``core_clk`` and of ``ring_clk`` per trigger

Concurrent events
-----------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A record and the idle refresh in one cycle
     - The record is written; the refresh count starts again.
   * - Two entry flits for one queue in consecutive cycles
     - Both are written in arrival order.
   * - A flit for a full queue
     - Dropped, ``ring_error`` set, no credit returned.
   * - An entry flit sent and a credit field arriving for one counter in one cycle
     - Both are applied.
   * - A credit configuration flit and a credit field or a sent flit for one counter in one cycle
     - The configured value wins; the other change is lost.
   * - A map configuration flit for this die before its queue is ready after a reset
     - Dropped, with no credit returned, since it cost none.
   * - Several sources at the merge ready in one cycle
     - The one with the oldest tag leaves; tags of different sources never match.
   * - Several buckets can be served in one slot
     - Round-robin among them; the choice is otherwise free.
