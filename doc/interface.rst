=====================
Dosso-MFM interface
=====================

Dosso-MFM takes map entries from the parser on four lanes, with message
descriptors on a fifth port, and sends each finished map to the host writer on
an AXI4-Stream. The fabric reads and writes a few registers over AHB-Lite. All
ports but the register slave are on the core clock ``clk``. The register slave
and its reset are on the fabric clock ``fclk``, which is asynchronous to
``clk``.

This document covers two builds of the block. The base design compares
sequence numbers as unsigned numbers. The sequence-wrap ECO design compares
them modulo 2^16, so that they can wrap within a long message. The two differ
only in the replace rule (`Replace rule`_), and everything else here holds for
both. A revised design builds on the sequence-wrap ECO and changes the stream
hold and the ID (`Revised design`_).


Ports
=====

For an input the budget is the time after the clock edge at which the value
arrives at the pin. For an output it is the time that the neighbour needs before
the next edge. ``laneN`` stands for ``lane0`` to ``lane3``.

.. list-table::
   :header-rows: 1
   :widths: 18 7 7 10 10 48

   * - name
     - dir.
     - width
     - clock
     - budget
     - meaning
   * - ``clk``
     - in
     - 1
     -
     -
     - core clock, 1.25 ns
   * - ``fclk``
     - in
     - 1
     -
     -
     - fabric clock, 2.5 ns, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - none
     - none
     - core reset, active low, asserted at any time and synchronized inside
   * - ``frst_n``
     - in
     - 1
     - ``fclk``
     - 1,100 ps
     - fabric reset, active low, asserted and released on ``fclk``
   * - ``laneN_valid``
     - in
     - 1
     - ``clk``
     - 550 ps
     - lane N presents a word
   * - ``laneN_data``
     - in
     - 160
     - ``clk``
     - 550 ps
     - lane word (`Lane word`_)
   * - ``laneN_ready``
     - out
     - 1
     - ``clk``
     - 550 ps
     - lane N takes the word
   * - ``desc_valid``
     - in
     - 1
     - ``clk``
     - 500 ps
     - a descriptor is presented
   * - ``desc_data``
     - in
     - 32
     - ``clk``
     - 500 ps
     - message descriptor (`Descriptor`_)
   * - ``desc_ready``
     - out
     - 1
     - ``clk``
     - 500 ps
     - the descriptor is taken
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``clk``
     - 600 ps
     - a stream beat is presented
   * - ``m_axis_tdata``
     - out
     - 256
     - ``clk``
     - 600 ps
     - two key-value pairs (`Stream beat`_)
   * - ``m_axis_tkeep``
     - out
     - 32
     - ``clk``
     - 600 ps
     - valid bytes of ``tdata``
   * - ``m_axis_tlast``
     - out
     - 1
     - ``clk``
     - 600 ps
     - last beat of a map
   * - ``m_axis_tuser``
     - out
     - 31
     - ``clk``
     - 600 ps
     - tags of both pairs and the map's overflow flag
   * - ``m_axis_tready``
     - in
     - 1
     - ``clk``
     - 600 ps
     - the host writer takes the beat
   * - ``ahb_hsel``
     - in
     - 1
     - ``fclk``
     - 1,100 ps
     - slave select
   * - ``ahb_haddr``
     - in
     - 12
     - ``fclk``
     - 1,100 ps
     - byte address within the block's 4 KB window
   * - ``ahb_htrans``
     - in
     - 2
     - ``fclk``
     - 1,100 ps
     - transfer type
   * - ``ahb_hwrite``
     - in
     - 1
     - ``fclk``
     - 1,100 ps
     - write when high
   * - ``ahb_hsize``
     - in
     - 3
     - ``fclk``
     - 1,100 ps
     - transfer size (byte, halfword or word)
   * - ``ahb_hwdata``
     - in
     - 32
     - ``fclk``
     - 1,100 ps
     - write data, in the data phase
   * - ``ahb_hready``
     - in
     - 1
     - ``fclk``
     - 1,100 ps
     - the previous transfer on the bus has ended
   * - ``ahb_hrdata``
     - out
     - 32
     - ``fclk``
     - 1,100 ps
     - read data, in the data phase
   * - ``ahb_hreadyout``
     - out
     - 1
     - ``fclk``
     - 1,100 ps
     - always 1 (no wait states)
   * - ``ahb_hresp``
     - out
     - 1
     - ``fclk``
     - 1,100 ps
     - always 0 (OKAY)
   * - ``scan_en``
     - in
     - 1
     - both
     - 4 ns in ``shift``
     - scan shift enable, 0 in ``func``
   * - ``test_mode``
     - in
     - 1
     - both
     - 4 ns in ``shift``
     - test mode, 0 in ``func``
   * - ``scan_in``
     - in
     - 49
     - both
     - 4 ns in ``shift``
     - scan chain inputs (`Scan`_)
   * - ``scan_out``
     - out
     - 49
     - both
     - 4 ns in ``shift``
     - scan chain outputs

The scan budgets are 40% of the 10 ns shift period. In ``func`` the scan ports
are quiet and keep 40% of their clock's period (500 ps on ``clk``, 1,000 ps on
``fclk`` for bit 48). The paths from ``rst_n`` reach only the reset
synchronizer and are bounded to one ``clk`` period inside the block.


Lanes and descriptors
=====================

Each lane and the descriptor port use a valid and ready hand-shake. A word is
taken on a rising ``clk`` edge at which both ``valid`` and ``ready`` are high. A
sender keeps ``valid`` high and the word unchanged until it is taken, and
``valid`` never waits for ``ready``.

Lane word
---------

=========== ======= ==========================================================
bits        field   meaning
=========== ======= ==========================================================
``63:0``    key     key of the entry
``127:64``  value   value of the entry
``143:128`` seq     sequence number in wire order (`Replace rule`_)
``144``     ctx     message context, 0 or 1
``159:145`` tag     field tag
=========== ======= ==========================================================

An entry is identified by its key and tag together. Entries of one map may come
on any lane and in any order between lanes.

Descriptor
----------

=========== ======= ==========================================================
bits        field   meaning
=========== ======= ==========================================================
``29:0``    count   number of entries that this descriptor announces
``30``      ctx     message context, 0 or 1
``31``      end     this is the last descriptor of the map
=========== ======= ==========================================================

Map boundaries
--------------

A map ends in the cycle in which both of these hold for its context:

* a descriptor with ``end`` set has been taken, and
* the entries taken equal the sum of the counts of the descriptors taken since
  the map began, the end descriptor's count included.

Entries and descriptors may come in any order relative to each other. A map
whose only descriptor is ``{end = 1, count = 0}`` is empty.

The parser starts a context's next map only after every entry and the end
descriptor of its previous map on that context have been taken. It does not send
more entries for a map than its descriptors announce. From the cycle in which a
map ends until it has been streamed, the block holds that context's entries and
descriptors.

* A word of the held context's next map stops its lane once it has passed the
  lane's hash stages. The lane takes at most three more words behind it and
  then holds ``ready`` low, while the other lanes go on.
* Once the held map's next map has also been taken in full (all its entries
  and its end descriptor), the parser can send words of the map after that. A
  lane that takes such a word holds ``ready`` low from the edge that takes it,
  and takes no word behind it, until the held map has been streamed. The word
  then belongs to the next map of the context's new held map, and the rule
  above applies to it.
* The block takes the first descriptor of the held context and then holds
  ``desc_ready`` low until the held map has been streamed. The descriptor port
  is a single queue, so such a descriptor also holds up any descriptor behind
  it.
* Descriptors of the other context are taken as usual while the held map waits
  to be streamed.
* Besides that, ``desc_ready`` can be low in the cycle after any taken
  descriptor.

A map whose words and descriptors are all taken while the previous map of its
context is held ends at the ``clk`` edge after the held map's ``tlast`` beat is
taken.


Stream
======

The stream follows the AXI4-Stream rules. ``tvalid`` stays high with its data
until ``tready`` is high at a rising ``clk`` edge, and the block does not wait for
``tready`` before it raises ``tvalid``.

Stream beat
-----------

================== ==============================================================
field              meaning
================== ==============================================================
``tdata[63:0]``    pair 0 key
``tdata[127:64]``  pair 0 value
``tdata[191:128]`` pair 1 key
``tdata[255:192]`` pair 1 value
``tkeep``          ``FFFFFFFF`` with two pairs, ``0000FFFF`` with pair 0 only,
                   ``00000000`` for an empty map
``tuser[0]``       overflow flag of the map, the same on every beat of the map
``tuser[15:1]``    pair 0 tag
``tuser[30:16]``   pair 1 tag
``tlast``          set on the last beat of each map
================== ==============================================================

Bytes of ``tdata`` whose ``tkeep`` bit is low, and the tag of a pair that is not
present, have no meaning. Only the last beat of a map can carry one pair. An
empty map is one beat with ``tkeep`` all zero and ``tlast`` set.

Map contents
------------

A map is streamed once it has ended and all its entries have been settled. It
contains one pair for each key and tag that was sent in the map and stored, in
no fixed order. The value of each pair is that of the entry of that key and
tag that the replace rule keeps.

A map holds at most 384 pairs. If any key and tag of the map could not be
stored, the overflow flag is set on all beats of that map. The map then holds
384 pairs, or fewer when one of the four banks filled its 128 slots first.
Which new keys are left out is free. When the flag is clear, each key and tag
that was sent is present.

Replace rule
------------

The block keeps one entry for each key and tag of a map. A later entry of the
same key and tag replaces it when the later entry's sequence number is newer
than the stored one, and is dropped otherwise. Entries taken on one lane reach
their bank in the order in which the lane took them. Entries of different lanes
can reach it in either order. What "newer" means depends on the build:

=================== ===========================================================
design              ``new_seq`` is newer than ``stored_seq`` when
=================== ===========================================================
base                ``new_seq > stored_seq``, both as unsigned numbers
sequence-wrap ECO   ``new_seq - stored_seq``, taken modulo 2^16 as a signed
                    16-bit number, is positive (1 to ``0x7FFF``)
=================== ===========================================================

In both builds an equal number is not newer, so the entry that reached the bank
first stays, unless the map doubles between the two entries, when either may
stay. A map can double while it holds only a few keys, because its count
includes the inserts in flight. In the base design the map therefore holds the
entry with the largest number, which is the one sent last only while the
numbers of a message do not wrap.

In the ECO design the numbers may count through ``0xFFFF`` to ``0x0000`` and on.
The map holds the entry sent last in wire order as long as the numbers of each
key and tag in a message span less than ``0x8000``, which a message of at most
32,768 entries always meets. Two numbers exactly ``0x8000`` apart are not newer
than each other either way, so they behave like equal numbers.

The table shows what the drained map holds when two entries of one key and tag
are sent on one lane in one message, first the one on the left.

============= ============= ================================ ============================================
first entry   second entry  base design holds                sequence-wrap ECO holds
============= ============= ================================ ============================================
``0xFFFF``    ``0x0001``    first (``0xFFFF``)               second (``0x0001``)
``0x0001``    ``0xFFFF``    second (``0xFFFF``)              first (``0x0001``)
``0x0000``    ``0x7FFF``    second (``0x7FFF``)              second (``0x7FFF``)
``0x7FFF``    ``0x0000``    first (``0x7FFF``)               first (``0x7FFF``)
``0x0000``    ``0x8000``    second (``0x8000``)              first (``0x0000``), either if the map
                                                             doubles between them
``0x8000``    ``0x0000``    first (``0x8000``)               first (``0x8000``), either if the map
                                                             doubles between them
``0x4000``    ``0x4000``    first, either if the map         first, either if the map doubles between
                            doubles between them             them
============= ============= ================================ ============================================

When the two entries come on different lanes, the outcome is the same except
for equal numbers and, in the ECO design, numbers ``0x8000`` apart. For those
either entry may stay, because which one reaches its bank first is free.


Registers
=========

The register block is an AHB-Lite slave on ``fclk`` with zero wait states. A
transfer is taken on a rising ``fclk`` edge at which ``hsel``, ``htrans[1]``
(NONSEQ or SEQ) and ``hready`` are high. The data phase is the next cycle, in
which a write takes ``hwdata`` and a read drives ``hrdata``. IDLE and BUSY
transfers have no effect. ``hreadyout`` is always 1 and ``hresp`` always OKAY.

Registers are 32-bit words at word offsets. A write of a byte or halfword
updates only the bytes that ``hsize`` and ``haddr[1:0]`` select (little-endian).
A read returns the whole word. Writes to read-only registers and to unmapped
offsets are ignored, and unmapped offsets read 0.

============ ================= ====== ============== ===================================================
offset       name              access reset value    meaning
============ ================= ====== ============== ===================================================
``0x000``    ``ID``            RO     ``4D464D01``   identification
``0x004``    ``CTRL``          RW     0              bit 0 ``STREAM_HOLD``, other bits read 0
``0x008``    ``STATUS``        RO     see below      bit 0 ``CORE_RESET``, other bits read 0
``0x00C``    ``MAPS``          RO     0              maps streamed (``tlast`` beats taken),
                                                     bits 15:0, wraps
``0x010``    ``OVERFLOW_MAPS`` RO     0              maps streamed with the overflow flag set,
                                                     bits 15:0, wraps
``0x014``    ``PAIRS``         RO     0              key-value pairs streamed, bits 15:0, wraps
``0x018``    ``SCRATCH``       RW     0              free for software
============ ================= ====== ============== ===================================================

The upper 16 bits of the counters read 0.

* ``STREAM_HOLD``, while set, lets no new stream beat be presented. A beat
  already presented stays until it is taken. The core sees a change of the bit
  within three ``clk`` cycles of the write's data phase. The stream follows a
  change of the bit from the fifth ``clk`` edge after the write's data phase
  ends.
* ``CORE_RESET`` reads 1 while the core is in reset. It follows the core within
  three ``fclk`` cycles.
* ``MAPS``, ``OVERFLOW_MAPS`` and ``PAIRS`` count in the core and are cleared by
  the core reset only. A read returns a value that the count held in the
  three ``fclk`` cycles before the read's data phase. All three move by one at
  a time, so a read during a change returns the value before or after it. A
  read around a core reset returns the count before the reset or 0.
* A beat of two pairs is counted into ``PAIRS`` one pair a cycle, so while
  pairs are streamed ``PAIRS`` may trail the pairs taken by at most eight
  ``clk`` cycles. It is exact once the stream has been idle for that long
  and three ``fclk`` cycles more.


Revised design
==============

The revised design is the sequence-wrap ECO design with another rule for
``STREAM_HOLD``. While the bit is set, the first beat of a map is not presented,
and no map begins on the stream. A map whose first beat has been presented goes
on to its ``tlast`` beat as usual, whatever the bit does. The revised design
differs from the other two builds in these two registers only.

=================== ================================== ===================================
register            base and sequence-wrap ECO         revised design
=================== ================================== ===================================
``CTRL``            ``STREAM_HOLD`` lets no new        ``STREAM_HOLD`` lets no map begin,
                    stream beat be presented           and a map already begun streams
                                                       to its ``tlast`` beat
``ID``              ``4D464D01``                       ``4D464D02``
=================== ================================== ===================================

The rest of `Registers`_ holds for the revised design as well. A beat already
presented stays until it is taken, and the core sees a change of the bit in the
same time. The first beat of a map follows a change of the bit from the same
edge as the stream does in the other builds. An empty map is a single first
beat and waits like any other. As ``CTRL`` keeps its value through a core
reset, the first map after the reset also waits while the bit is set.


Resets
======

``rst_n`` resets the core, which is all of the block but the register block.
Outside ``test_mode`` it is held low for at least four ``clk`` cycles with
``clk`` running. ``frst_n`` resets the register block. The parser and the host
writer are reset together with the core. At power-up both resets are asserted
together for at least four ``fclk`` cycles with both clocks running.

Edges in the table below are rising ``clk`` edges counted from the change of
``rst_n``.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - port
     - core reset (``rst_n``)
     - fabric reset (``frst_n``)
   * - ``laneN_ready``, ``desc_ready``
     - May stay high up to the fourth edge after ``rst_n`` falls, and are low
       after it. Words taken before that are lost. They stay low through the
       sixth edge after ``rst_n`` rises and take a word from the seventh (the
       eighth when the synchronizer resolves late).
     - Not affected.
   * - ``m_axis_*``
     - ``tvalid`` is low after the fourth edge. A map that was partly streamed
       ends without ``tlast`` and is not sent again. ``tready`` is ignored
       during reset.
     - Not affected, except that ``STREAM_HOLD`` clears and a held stream
       starts again.
   * - ``ahb_*``
     - Transfers are answered normally. ``CORE_RESET`` reads 1 and the counters
       read 0 within three ``fclk`` cycles of the core entering reset.
       ``CTRL`` and ``SCRATCH`` keep their values.
     - ``hreadyout`` stays high and ``hresp`` OKAY. The fabric issues no
       transfer while ``frst_n`` is low. A transfer in the first cycle after
       ``frst_n`` rises is taken normally. ``CTRL`` and ``SCRATCH`` are 0.
   * - ``scan_*``, ``test_mode``
     - Not affected.
     - Not affected.

After a core reset both contexts start a new map. All entries, descriptors and
maps that the block held are lost, and the parser sends nothing of the maps that
were in progress again.


Where requests meet
===================

The table gives, for each place where two requests can meet on one entry,
bucket, context or resource, the outcome or that the order is free.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - case
     - outcome
   * - Two lanes carry the same key and tag with different sequence numbers.
     - The newer entry (`Replace rule`_) stays, whichever arrives first.
   * - Two lanes carry the same key and tag with equal sequence numbers, or in
       the ECO design with numbers ``0x8000`` apart.
     - The entry that reaches its bank first stays, or either when the map
       doubles between them (`Replace rule`_). Which one reaches it first
       depends on arrival, and the order is free.
   * - A probe reaches a bucket whose write from an earlier insert is still
       pending.
     - The probe waits for that write, or takes the row from the in-flight
       window. The second insert therefore sees the first one's result.
   * - A map grows, and an entry is moved while a new entry with the same key
       and tag is inserted.
     - The newer entry stays, whichever is written first. Where neither is
       newer the order is free.
   * - A map is near its limit, and two entries of a key and tag that is new to
       the map arrive close together.
     - One is added if the map has room, and the other is then tried against
       it, so the newer entry stays. A key is dropped only when it
       is new to a map that already holds 384 entries.
   * - A map ends, and entries or descriptors of the context's next map arrive.
     - They are held until the ended map has been streamed. The parser must not
       start the next map before all entries and the end descriptor of the
       previous one were taken.
   * - A context's map is held, its next map has been taken in full, and a
       word of the map after that arrives on a lane.
     - The lane takes that word and then nothing until the held map has been
       streamed. Maps still leave in the order in which they ended.
   * - A map ends and waits to be streamed, and a descriptor of the other
       context arrives.
     - It is taken as usual, unless a held descriptor of the waiting context is
       ahead of it on the port.
   * - A map ends while the other context's map is still streaming.
     - It waits until that map's last beat is taken. Only one map is streamed
       at a time.
   * - Both contexts' maps end.
     - Maps leave in the order in which they ended. When both end in the same
       cycle, context 0 leaves first. A map that completed while the previous
       map of its context was held ends at the ``clk`` edge after the held
       map's ``tlast`` beat is taken.
   * - The stream is back-pressured (``tready`` low or ``STREAM_HOLD`` set).
     - The presented beat stays. Entries of the streaming context's next map
       wait at their lanes, while the other context goes on filling and growing its map. If it
       ends, it waits for the stream.
   * - An AHB write is followed at once by a read of the same register.
     - The read returns the written value.
   * - An AHB transfer arrives while the core is in reset.
     - It is answered normally, as in `Resets`_.
   * - Both contexts use one bank.
     - Their rows are apart. They share the bank's queue, the tile's FIFO and
       SRAM port, and the rehash buffer, which one context's rehash at a time
       uses. Neither changes the other's outcome.


Scan
====

``scan_in`` and ``scan_out`` use the same bit numbers. Each chain lies within
one partition instance and one clock domain.

=============== ================ =========== =========================
bits            chains of        clock       flops a chain
=============== ================ =========== =========================
``[5:0]``       ``u_tile0``      ``clk``     462 or 463
``[11:6]``      ``u_tile1``      ``clk``     462 or 463
``[17:12]``     ``u_tile2``      ``clk``     462 or 463
``[23:18]``     ``u_tile3``      ``clk``     462 or 463
``[37:24]``     ``u_ingress``    ``clk``     at most 1,000
``[47:38]``     top              ``clk``     789
``[48]``        top              ``fclk``    172
=============== ================ =========== =========================

Tile *k* has bits ``[6k +: 6]``. The lengths of the tile and top chains are
those of the stitched layout, and every chain holds at most 1,000 flops.

In ``shift`` mode ``scan_en`` and ``test_mode`` are 1 and both clocks run at
10 ns. In ``func`` mode both are 0. After scan shift both resets are asserted
before the block runs in ``func`` mode.


Partition ports
===============

This section is for integration of the partitions into the top. Each partition
output comes straight from a flop and each input goes into a flop with at most
one or two gates in front. Each spine port of a partition is constrained with
500 ps outside it in both directions, which leaves 710 ps inside, as derived in
*Dosso-MFM specification*, section Port budgets. Both partitions also have
``clk``, ``rst_n`` (the core reset, already synchronous to ``clk``, which each
partition registers once more and times as a data input), ``scan_en``,
``test_mode``, ``scan_in`` and ``scan_out`` (6 chains in a tile, 14 in the
ingress).

Codes
-----

=================== ===== =====================================================
code                value meaning
=================== ===== =====================================================
``OP_INSERT``       0     insert an entry, or replace-only with ``replace_only``
``OP_MOVE_INSERT``  1     insert a moved entry, result with ``move`` = 1
``OP_MOVE_READ``    2     read one row of a region for a rehash
``OP_DRAIN``        3     read out a whole region
``OUT_ADDED``       0     written into a free slot
``OUT_REPLACED``    1     replaced an older entry of the same key and tag
``OUT_KEPT``        2     the new entry was not newer, nothing written
``OUT_DROPPED``     3     the probe came back to its home bucket, nothing written
``OUT_MISSED``      4     replace-only insert found no entry of its key and tag
``KIND_DRAIN``      0     return beat of a drain
``KIND_MOVE``       1     return beat of a move-read
``KIND_MISSED``     2     entry of a missed replace-only insert
=================== ===== =====================================================

Size codes 0 to 3 stand for 8, 16, 32 and 64 buckets a bank.

Request bus
-----------

One bus runs from the ingress to each tile (``reqN_`` at the ingress, ``req_``
at the tile), through one spine register in the top.

===================== ===== ====== ============================================
name                  dir.  width  meaning
===================== ===== ====== ============================================
``req_valid``         in    1      a request is present
``req_op``            in    2      operation code
``req_replace_only``  in    1      with ``OP_INSERT``, never add
``req_ctx``           in    1      context
``req_region``        in    1      region
``req_size``          in    2      size code of the region
``req_bucket``        in    6      home bucket, or the row of a move-read
``req_key``           in    64     key
``req_value``         in    64     value
``req_seq``           in    16     sequence number
``req_tag``           in    15     field tag
``req_credit``        out   1      one-cycle pulse when a request leaves the FIFO
===================== ===== ====== ============================================

Directions are those of the tile. The ingress holds 6 credits per tile after
reset, spends one for each request and sends only with a credit. A move-read
uses ``bucket`` as its row and a drain uses only ``ctx`` and ``region``. Fields
that an operation does not use have no meaning.

Result bus
----------

===================== ===== ====== ============================================
name                  dir.  width  meaning
===================== ===== ====== ============================================
``res_valid``         out   1      a result is present
``res_outcome``       out   3      outcome code
``res_ctx``           out   1      context of the request
``res_region``        out   1      region of the request
``res_move``          out   1      the request was a move-insert
``res_replace_only``  out   1      the request was a replace-only insert
===================== ===== ====== ============================================

The tile sends one beat for each ``OP_INSERT`` and ``OP_MOVE_INSERT``, and none
for the other operations. The bus has no back-pressure, and the ingress takes a
beat from each tile in each cycle. ``res_move`` and ``res_replace_only`` echo the
request, so the ingress can tell which results free a reserved entry of the
rehash buffer and which ones count against the map. A replace-only result
other than ``OUT_MISSED`` frees its probe's entry, and replace-only results are
never counted.

Return bus
----------

===================== ===== ====== ============================================
name                  dir.  width  meaning
===================== ===== ====== ============================================
``ret_valid``         out   1      a return beat is present
``ret_kind``          out   2      kind code
``ret_has_entry``     out   1      the beat carries an entry
``ret_done``          out   1      last beat of a row (move-read) or region
                                   (drain)
``ret_ctx``           out   1      context
``ret_key``           out   64     key
``ret_value``         out   64     value
``ret_seq``           out   16     sequence number
``ret_tag``           out   15     field tag
``ret_drain_credit``  in    1      one-cycle pulse, one drain beat freed
``ret_move_credit``   in    1      one-cycle pulse, one move or missed beat
                                   freed
===================== ===== ====== ============================================

After reset a tile holds 4 drain credits and 4 move credits. Each drain beat
spends a drain credit, and each move or missed beat spends a move credit. A tile
grants a move-read or a drain row read only while it holds as many credits of
that kind as the row gives beats (two when both slots are taken, else one). It
grants a replace-only probe only while it holds one move credit, and gets that
credit back when the probe ends with an outcome other than ``OUT_MISSED``.
A missed beat has ``has_entry`` set and ``done`` clear. A row of two beats
gives them in two cycles running.

Move bus
--------

The top's merge drives this bus into the ingress through its output register and
one spine stage, one beat a cycle at most, without back-pressure. The ingress
has reserved a rehash buffer entry for each beat that carries an entry.

===================== ===== ====== ============================================
name                  dir.  width  meaning
===================== ===== ====== ============================================
``mv_valid``          in    1      a beat is present
``mv_missed``         in    1      the beat is a missed entry (else a move beat)
``mv_has_entry``      in    1      the beat carries an entry
``mv_done``           in    1      last beat of a move-read row
``mv_tile``           in    2      tile that sent the beat
``mv_ctx``            in    1      context
``mv_key``            in    64     key
``mv_value``          in    64     value
``mv_seq``            in    16     sequence number
``mv_tag``            in    15     field tag
===================== ===== ====== ============================================

Directions are those of the ingress.

Drain hand-shake
----------------

===================== ===== ====== ============================================
name                  dir.  width  meaning
===================== ===== ====== ============================================
``drn_valid``         out   1      one-cycle pulse, a map starts to drain
``drn_ctx``           out   1      its context, with ``drn_valid``
``drn_overflow``      out   1      its overflow flag, with ``drn_valid``
``drn_done``          in    1      one-cycle pulse, the map's ``tlast`` beat was
                                   taken
===================== ===== ====== ============================================

Directions are those of the ingress. The ingress sends ``drn_valid`` only when no
``drn_done`` is outstanding, so one map drains at a time and ``drn_overflow``
belongs to the map that is being streamed. The top carries ``drn_valid`` and
``drn_overflow`` through one register and leaves ``drn_ctx`` unconnected. It
sends ``drn_done`` through one register after the output slice has registered
the acceptance of the ``tlast`` beat.
