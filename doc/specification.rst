=========================
Dosso-MFM specification
=========================

Dosso-MFM is the map-field materializer at the end of each of the chip's eight
RPC deserialization engines. It takes map entries from four parse lanes, builds
one hash map per message context in SRAM, keeps the last value of each key by
wire-order sequence number, and streams each finished map to the host writer as
key-value pairs on a 256-bit AXI4-Stream. The parser sits on the west edge, the
host writer on the east edge and the fabric, which reaches the registers over
AHB-Lite, on the south edge.

The block is built in ASAP7 for 800 MHz at the slow corner (SS, 0.63 V, 100 C).
Its ports, word formats, registers and the outcome of requests that meet are
specified in *Dosso-MFM interface*.


Levels and names
================

The block has three levels. The ingress and the four bank tiles are hardened
partitions. The top assembles them and adds the spine, the return router, the
drain assembler and the register block.

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - cells (estimate)
     - macros
   * - top
     - ``mfm``
     - 1
     - 10,000 of its own
     - none
   * - ingress partition
     - ``mfm_ingress``
     - ``u_ingress``
     - 22,000
     - none
   * - bank tile partition
     - ``mfm_tile``
     - ``u_tile0`` to ``u_tile3``
     - 20,000 each
     - 2 x ``fakeram_256x128``, 1 x ``fakeram_256x64``

That is about 112,000 cells and 12 SRAM macros. The cell counts are estimates
until the first synthesis. The parameter that moves the size most is
``BANK_QUEUE_DEPTH`` in ``mfm_ingress``. It is planned at 4 and accepted from 2
to 6, and it is set at the first synthesis to come nearest the planned total.
The throughput estimates below assume 4.

Shared widths, codes and the hash function are in ``rtl/mfm_pkg.sv``. SRAMs,
clock gates and synchronizers are used only through their wrappers
(``mfm_sram_256x128``, ``mfm_sram_256x64``, ``mfm_clock_gate``, ``mfm_sync`` and
``mfm_reset_sync``). The sign-off configurations are ``signoff/mfm.toml``,
``signoff/mfm_ingress.toml`` and ``signoff/mfm_tile.toml``, with the locked
limits beside them in ``signoff/NAME.limits.toml``.


Clocks and modes
================

========= ======== ================================= ========= ======== =======================================
clock     port     period                            setup     hold     domain
                                                     uncert.   uncert.
========= ======== ================================= ========= ======== =======================================
core      ``clk``  1.25 ns (800 MHz)                 40 ps     8 ps     everything but the register block
fabric    ``fclk`` 2.5 ns (400 MHz), asynchronous    75 ps     8 ps     AHB-Lite register block in the top
                   to ``clk``
========= ======== ================================= ========= ======== =======================================

Setup is checked at SS (0.63 V, 100 C) and hold also at FF. There are two modes.
In ``func`` the inputs ``scan_en`` and ``test_mode`` are 0. In ``shift`` both
are 1 and both clocks run at 10 ns (100 MHz).

Three kinds of signal cross between the clocks, all in the top. The event
counters and the core reset state go from ``clk`` to ``fclk``, and
``STREAM_HOLD`` goes from ``fclk`` to ``clk``. Each bit goes through one
``mfm_sync``. The counters are kept as Gray codes. A Gray counter that moves by
one on a clock edge changes one bit. A sampled value is then one that the
counter held, provided that the bits arrive within one ``clk`` period of each
other.
The crossing paths are therefore held to a maximum delay of one ``clk`` period.
``PAIRS`` can move by two on one edge, and *Dosso-MFM interface* says what a read
of it returns. `Resets`_ lists what each side does when one clock domain is
reset.


Data path
=========

Entries and the hash
--------------------

An entry is a key, a value, a 16-bit sequence number, a context bit and a 15-bit
field tag. It is identified by its key and tag together, and equal keys in two
fields of a message stay apart. The hash is ``mfm_pkg::entry_hash``, a CRC-32C
over the ten bytes ``{1'b0, tag, key}`` taken low byte first (initial value
``FFFFFFFF``, reflected polynomial ``82F63B78``, final inversion). The tag is
hashed too, because one key repeated under many tags would otherwise pile into
one bucket.

Bits ``[1:0]`` of the hash pick the bank and so the tile. Bits ``[7:2]``, masked
to the map's current size, pick the home bucket. For example, a map at 16
buckets a bank uses ``hash[5:2]`` as its home bucket. The bank of a key does not
change when its map grows, and a rehash moves entries only within a tile.

Map storage
-----------

Each tile holds its bank of both contexts' maps in three single-port SRAMs of
256 rows. A row address is ``{ctx, region, bucket[5:0]}``, and a row holds one
bucket of two slots.

===================== ================== =================================================
SRAM                  macro              row contents
===================== ================== =================================================
key                   256 x 128          ``{slot 1 key, slot 0 key}``
value                 256 x 128          ``{slot 1 value, slot 0 value}``
metadata              256 x 64           per slot ``{valid, seq[15:0], tag[14:0]}``,
                                         slot 1 in ``[63:32]``
===================== ================== =================================================

Each context has two regions. A region has 8, 16, 32 or 64 buckets a bank (size
codes 0 to 3). A map therefore holds 64, 128, 256 or 512 slots over the four
banks. A map starts in region 0 at 8 buckets. Each doubling moves it to the
other region at the next size.

Beside the SRAMs each tile keeps an occupancy bitmap in flops, one bit a slot
(512 bits). It lets an insert write an empty bucket without reading it, lets
drains and move-reads skip empty rows, and clears a region in one cycle. A slot
is taken as valid only when its occupancy bit is set. The valid bit in the
metadata is written with each entry but is left in the SRAM when a region is
cleared or the core is reset, and it is not used alone.

Ingress
-------

Each lane has an input register with a skid slot. The CRC-32C takes two pipeline
stages and ends in the bank select. A round-robin arbiter per bank moves one
word a cycle into that bank's queue (depth ``BANK_QUEUE_DEPTH``). Each bank
queue drives one request bus through a request output register, and a request is
sent only with a credit from its tile.

The map controller keeps, for each context, the active region, the size code,
the overflow flag, the sum of descriptor counts and the count of entries
received, whether the end descriptor has been seen, the state (filling, ended or
draining) and the rehash state. It also keeps the entry estimates described in
`Counting`_.

The rehash engine has a second CRC unit and a small buffer. Move-reads, and
inserts that may come back as missed, are issued only against space reserved in
that buffer. A returned entry therefore does not wait for a bank queue. The
buffer has priority over the lanes at each bank's arbiter.

Buses between the levels
------------------------

Each tile has three buses to the rest of the block. Their fields are tabled in
*Dosso-MFM interface*, section Partition ports.

* The request bus (``req_``) carries an operation (insert, move-insert,
  move-read or drain) with its context, region, size, bucket, entry and the
  ``replace_only`` bit. A one-cycle ``credit`` pulse comes back each time the
  tile takes a request out of its input FIFO.
* The result bus (``res_``) carries one beat for each insert and move-insert,
  with its outcome, context, region, a ``move`` bit and a ``replace_only`` bit.
  A replace-only result other than ``MISSED`` frees the probe's reserved entry
  of the rehash buffer. The bus has no back-pressure.
* The return bus (``ret_``) carries stored entries back to the top, each beat
  marked drain, move or missed, with a ``done`` marker at the end of a row or a
  region. The top returns a drain credit and a move credit, one for each beat of
  that kind that it frees.

Between the top and the ingress run the move bus (``mv_``), which carries moved
and missed entries back into the rehash engine without back-pressure, and the
drain hand-shake (``drn_valid``, ``drn_ctx``, ``drn_overflow`` and
``drn_done``).

Bank tile
---------

A request enters the tile's input FIFO (``TILE_FIFO_DEPTH``, 6 entries), which
covers the credit round trip of about six cycles. A scheduler grants the single
SRAM port once a cycle, in this order of priority:

#. a write,
#. a recirculated probe,
#. a move-read,
#. a drain read,
#. a new probe from the FIFO.

A fairness rule lets drain reads and new probes each make progress when both
wait. A grant captures the row address in the three SRAMs at once.

An insert probes from its home bucket within the region and size that the
request names. The tile compares both slots' key and tag, the sequence numbers
and the occupancy bits of the row, and decides as follows.

* If a valid slot holds the same key and tag, the new entry replaces it (outcome
  ``REPLACED``) when its sequence number is newer. Otherwise nothing is written
  (``KEPT``).
* If no slot matches and one is free, the entry is written into the lowest free
  slot (``ADDED``).
* If no slot matches and both are taken, the probe goes on to the next bucket,
  wrapping within the region.
* If the probe comes back to its home bucket, it ends without a write
  (``DROPPED``). No probe can circle forever.

A match is searched over both slots before a free slot is used. "Newer" comes
from a small separate module, ``mfm_seq_compare`` (inputs ``new_seq`` and
``stored_seq``, output ``newer``), so that the compare can be changed without
touching the rest of the tile. In this design ``newer`` is ``new_seq >
stored_seq`` as unsigned numbers, and equal numbers keep the stored entry.

The SRAM read data is registered beside the macros, and the replace decision
takes the next cycle. It drives the write enables and write data, and since a
write always wins the port it goes straight to the macros. The decision path
from registered read data to write enable is one cycle by design.

The in-flight window holds the bucket address and row data of each request
between its read grant and its write. A probe to a bucket in the window waits
for that write, or takes the row data from the window, and does not read a stale
row from the SRAM. A second insert to a bucket therefore always sees the first
one's result.

The other operations use the same port.

* A replace-only insert (``replace_only`` = 1) probes like an insert and
  replaces or keeps in the same way. Where a normal insert would add or drop it
  writes nothing, ends as ``MISSED`` and sends the entry back on the return bus
  as a missed beat. The tile grants such a probe only while it holds one move
  credit for it.
* A move-insert is an insert whose result has ``move`` = 1. It is never
  replace-only.
* A move-read reads one row of a region, returns each valid slot as a move beat
  and sets ``done`` on the row's last beat. An empty row gives one beat without
  an entry and with ``done``. The row's occupancy bits are cleared. The tile may
  skip the SRAM read for a row that the bitmap shows empty. A move-read is
  granted only while the tile holds two move credits for it.
* A drain reads every occupied row of a region, all 64 rows whatever the size,
  returns each entry as a drain beat and sets ``done`` on the last one. An empty
  region gives one beat without an entry and with ``done``. The region's
  occupancy bits are cleared. Each row read is granted only while the tile holds
  two drain credits for it.

Move-reads and drains give no result beat. Because drain and move credits are
kept apart, a stalled stream cannot hold up a rehash.

Top
---

The top has one register stage (the spine stage) on each request, result and
return bus and on each credit, placed in the spine between the ingress and the
tiles.

The return router sends each tile's return beats into one of two FIFOs of four
beats each, one for drain beats and one for move and missed beats. Popping a
beat pulses the matching credit back to its tile through the spine stage. A
round-robin merge takes one move or missed beat a cycle from the four move FIFOs
and registers it onto the move bus, with the number of the tile it came from.
The ingress has reserved room for each such beat, and the move bus has no
back-pressure.

The drain assembler starts a map when it receives ``drn_valid`` with the context
and the map's overflow flag. It takes drain beats from the four drain FIFOs
round robin and packs two pairs a stream beat. It sets ``tlast`` on the map's
last beat, once all four tiles have sent ``done``. An output register slice next
to the east edge drives ``m_axis_*``. When the ``tlast`` beat is accepted the
assembler pulses ``drn_done`` to the ingress. While ``CTRL.STREAM_HOLD`` is set
the assembler presents no new beat.

The top also holds the AHB-Lite register block on ``fclk`` with its
synchronizers, and the core reset synchronizer.


Pipeline and latency
====================

A lane word reaches its tile's first bucket read in eight clock edges when
nothing waits. The limit is ten.

====== ================================================== =========
edge   stage                                              level
====== ================================================== =========
1      lane input register (skid slot beside it)          ingress
2      CRC-32C, first stage                               ingress
3      CRC-32C, second stage, bank select                 ingress
4      bank queue write (round-robin arbiter per bank)    ingress
5      request output register (needs a credit)           ingress
6      spine register                                     top
7      tile input FIFO write                              tile
8      scheduler grant, SRAM address captured             tile
====== ================================================== =========

The two spare edges allow a second spine stage for the far tiles if the first
global route asks for it. The tile FIFO then grows to 8 entries, because the
credit round trip grows by two cycles.

Inside the tile the read data is registered at edge 9 and the decision is made
in the cycle after it. A probe that hits its home bucket writes at edge 10, and
its result beat leaves the tile one edge later. The SRAM clock-to-output time of
218 ps and setup of 50 ps come from the kit's abstract SRAM model, which has one
corner only. They are estimates.


Growth, rehash and the map limit
================================

Counting
--------

The map controller does not wait for results before it issues more inserts. It
keeps an estimate that can run ahead of the real count but not fall behind it,
and that becomes exact when nothing is in flight.

* For each context, bank and region, the estimate goes up by one when a normal
  insert or a move-insert to that bank and region is issued, and down by one
  when its result is anything but ``ADDED``.
* Replace-only inserts are not counted, because they never add.
* During a rehash the entries not yet moved are counted too. For each bank this
  is the old region's count when the move-reads start, less one for each
  move-insert issued to that bank. A moved entry therefore stays counted while
  it waits in the rehash buffer.
* The bank estimate is the bank's count in the active region plus its entries
  not yet moved. The map estimate is the sum over the four banks.

A key that is sent again before its move is counted once as added and once as
not yet moved, until its move-insert comes back as ``REPLACED`` or ``KEPT``. So
the estimate can run ahead of the map, and it is exact only when no rehash runs,
no normal insert or move-insert of the context is in flight and no missed entry
of the context waits in the rehash buffer.

Growth
------

A map doubles when its estimate reaches 75% of its capacity, or when any bank's
estimate reaches 75% of that bank's slots. The bank test is needed because keys
fall on banks unevenly. For example, at 8 buckets a bank a map has 64
slots and doubles at 48 entries, but a bank that already holds 12 entries
triggers the doubling earlier.

============ ================ ============= =============== =========== ===============
size code    buckets a bank   map slots     map threshold   bank slots  bank threshold
============ ================ ============= =============== =========== ===============
0            8                64            48              16          12
1            16               128           96              32          24
2            32               256           192             64          48
3            64               512           limit 384       128         none
============ ================ ============= =============== =========== ===============

A map does not grow beyond 64 buckets a bank. A doubling runs as follows.

#. New inserts of the context go to the other region at the next size from the
   next issue on.
#. The controller waits until no insert to the old region is in flight (all its
   results are back).
#. It issues a move-read for each row of the old region (rows 0 to buckets - 1)
   in each bank, each only when two entries of the rehash buffer are reserved
   for it.
#. Each moved entry goes through the rehash engine's CRC and is inserted into the
   new region as a move-insert with its sequence number and tag, ahead of
   lane words at the bank arbiter. Last-wins settles any key that was inserted
   anew in the meantime.
#. The rehash is done when all move-reads have their ``done`` beats back and all
   move-inserts have their results.

The old region's occupancy bits are cleared row by row by the move-reads. A
doubling that starts outside a rehash starts on the estimate at once, because an
early doubling is harmless. If the estimate reaches a threshold of the new size
while a rehash runs, lane issue for that context stalls until the rehash is done
and nothing is in flight, and the exact count then decides whether to double
again. A second doubling therefore always waits for the first.

The 384-entry limit
-------------------

A map holds at most 384 entries (75% of 512). Replacements must go on at full
speed in a full map, and the limit is enforced without stalls.

* A normal insert is issued only while the map estimate is below 384.
* Otherwise the insert is issued with ``replace_only`` = 1, against one reserved
  entry of the rehash buffer. If it finds its key it replaces or keeps as usual.
* If it does not find its key it comes back ``MISSED`` on the move bus and waits
  in its buffer entry until it is issued again. It goes as a normal insert if
  the estimate has fallen below 384, and otherwise once more as replace-only.
* When the count becomes exact at 384 (no rehash, no normal insert in flight,
  384 confirmed adds), the context issues no new lane insert until every
  replace-only insert in flight has resolved, either with a result other than
  ``MISSED`` or with its entry back in the buffer. From then on the map is full
  until it drains. Entries already waiting in the buffer go out once more as
  replace-only, and a missed entry that arrives after that point is dropped and
  sets the overflow flag, because its key is new to a map of 384 entries. The
  pause matters because a missed entry that was issued before the map was full
  may meet its key later, when an insert of the same key has been added in the
  meantime, and must be tried again rather than dropped.
* A ``DROPPED`` result, from a bank whose 128 slots are full at 64 buckets, also
  sets the overflow flag.

For example, a map that holds 383 keys and receives a steady run of repeats has
several replacements in flight at any time, each counted as added until its
result comes back. Its estimate therefore sits at 384 or above. The inserts
issued then are replace-only, find their keys and replace as usual, and only a
truly new key waits for the exact count.

Which new key is dropped when a map overflows is free, because lanes race.


Map end and drain
=================

A map ends in the cycle in which a descriptor with ``end`` set has arrived for
its context and the entries received equal the sum of the descriptor counts
since the map began (the end descriptor's count included). From that cycle
the ingress holds the context's entries at the lane heads and its descriptors
until the map has drained. A lane whose head word belongs to a held context
stalls, and the other lanes go on.

A map is drained once it has ended, its rehash is done, nothing of it is in
flight and the drain assembler is free (no ``drn_done`` outstanding). The
ingress then pulses ``drn_valid`` with the context and the overflow flag and
sends a drain request for the active region to all four tiles. Only one map
drains at a time, and the overflow flag that the assembler holds belongs to the
map it is streaming.

When the assembler's ``tlast`` beat is accepted it pulses ``drn_done``. The
ingress then releases the context (region 0, 8 buckets, counts and overflow
flag cleared) and its lanes and descriptors flow again. Maps leave in the order
in which they ended. If both contexts end in the same cycle, context 0 drains
first.

The order of pairs within a map is free. An empty map is one beat with ``tkeep``
all zero and ``tlast`` set.


SRAM port budget and throughput
===============================

Each tile's three SRAMs are single-port and are accessed together. One access a
cycle per tile therefore sets the throughput. Since a key's bank is fixed, the
busiest tile sets the rate, not the mean.

================================ ====================================================
work                             SRAM accesses
================================ ====================================================
insert                           one write, plus one read for each bucket of its
                                 chain that holds an entry and is not in the window
replace-only insert that misses  one read for each bucket of its chain
moved entry                      its share of a move-read, plus an insert
drain                            one read per occupied row
================================ ====================================================

The throughput workload sends messages that alternate between the two contexts.
Each message carries 1,536 entries on all four lanes in each cycle, with keys
drawn uniformly from a pool of 320 keys for that message and sequence numbers in
wire order. Each map grows through all three doublings and then mostly replaces,
while the other context's map drains. The host side is always ready. The target
is at least 1.0 entries a cycle. We read "sustained with uniform keys" as long
messages with keys drawn from a pool, because a map holds at most 384 distinct
keys and the long messages whose sequence numbers wrap must repeat keys.

A first estimate of the demand per message, over all four tiles, is made up
as follows.

* The 1,536 inserts are nearly all replacements, which read the home bucket and
  write it. That is about 3,070 accesses. Chains longer than one bucket, at up
  to 62% load, add about 0.25 reads an insert, or about 380.
* The three doublings move 48 + 96 + 192 = 336 entries at about 1.3 accesses
  each, about 440, and need 4 x (8 + 16 + 32) = 224 move-reads.
* The other context's map of 320 keys takes about 200 drain reads.

That is about 4,300 accesses in the 1,536 cycles of a message at 1.0 entries a
cycle, or about 0.7 a cycle on the mean tile. The 320 keys of a pool fall on
four banks with a spread of about 8 keys around 80. The busiest tile carries
about 10% more, about 0.8 a cycle. The target holds only if the busiest
tile stays below 0.9 a cycle on this workload.

Back-to-back messages of 384 distinct keys are a harder case, since each entry
is an add and each message pays for three rehashes and a full drain. An add
reads its bucket only when the bitmap shows an entry there, about 0.6 reads an
add. The 384 adds then take about 610 accesses, the moves and move-reads about
660 as above, and the drain of 384 entries about 200 row reads. That is about
1,470 accesses in 384 cycles, or about 1.0 a cycle on the mean tile at 1.0
entries a cycle. The busiest tile needs about 1.3, so the single port bounds
this workload near 1 / 1.3 = 0.77 entries a cycle. It is reported with its
figure and this cause and has no target.

A map held just under the limit is covered by a third workload, which sends
long messages with keys from a pool of 383.

The reference model counts these accesses before any RTL exists, recirculation
included, and the testbench measures the entry rate. The testbench prints each
figure as the entries accepted per 1,000 cycles from the first to the last
accepted entry, over at least four messages.

**Measured port occupancy and throughput (to be measured).** The estimates above
are first estimates only.

============================================== =================== ================
figure                                         estimate or target  measured
============================================== =================== ================
model, throughput workload, mean tile          0.7 (estimate)      to be measured
model, throughput workload, busiest tile       0.8 (estimate),     to be measured
                                               below 0.9 (target)
model, distinct-key workload, mean tile        1.0 (estimate)      to be measured
model, distinct-key workload, busiest tile     1.3 (estimate)      to be measured
model, near-limit workload, busiest tile       none                to be measured
bench ``FIGURE entries_per_kcycle``            1,000 (target)      to be measured
bench ``FIGURE distinct_entries_per_kcycle``   770 (estimate)      to be measured
bench ``FIGURE near_limit_entries_per_kcycle`` none                to be measured
============================================== =================== ================


Resets
======

Distribution
------------

There are two resets, both active low. ``rst_n`` resets the core and ``frst_n``
resets the register block. All registers use their reset synchronously, because
ASAP7 scan flops have no asynchronous reset. The only asynchronous reset is
inside ``mfm_reset_sync``.

``rst_n`` can be asserted at any time. In the top it goes through
``mfm_reset_sync``, whose first two stages clear at once and release on
``clk`` and whose two plain stages behind them put both the assertion and the
release on a clock edge. The result, ``core_rst_n``, goes to each partition's
``rst_n`` port and to the top's core logic. Each of them registers it once more
and drives its logic from that flop. All core logic then enters and leaves reset
in the same cycle. In ``test_mode`` the synchronizer passes the pin
straight through.

====================================== ============================================
event                                  clk edges after the pin changes
====================================== ============================================
``core_rst_n`` falls                   2
core logic takes its reset values      4
``core_rst_n`` rises                   4
first edge on which the core runs      6
====================================== ============================================

The release can take one edge more when the first stage resolves late.

``frst_n`` comes from the fabric already asserted and released on ``fclk``, in
the same way as the AHB master's reset. The register block uses it directly,
without a synchronizer. It leaves reset on the same edge as its master and takes
the first transfer after it.

A core reset clears all control state, the occupancy bitmaps and the counters.
The SRAM contents are kept, but with the occupancy bits clear all slots are
free. The parser and the host writer are reset with the core. After a core reset
both contexts start a new map, and a map that was partly streamed is abandoned.

Core reset alone
----------------

* The lane and descriptor ports hold ``ready`` low while the ingress is in
  reset. Entries taken in the cycles before the logic enters reset are lost with
  the rest.
* All entries in flight, both maps and any drain in progress are lost. The tiles'
  FIFOs, windows and credits return to their reset values.
* ``m_axis_tvalid`` goes low, and a map that was partly streamed ends without
  ``tlast``.
* ``MAPS``, ``OVERFLOW_MAPS`` and ``PAIRS`` are cleared and read 0 after the
  crossing delay. ``STATUS.CORE_RESET`` reads 1 after the crossing delay.
* ``CTRL`` and ``SCRATCH`` keep their values, and AHB transfers are answered as
  usual.

Fabric reset alone
------------------

* ``CTRL`` and ``SCRATCH`` return to 0. ``STREAM_HOLD`` therefore clears, and
  the core sees that after its crossing. A held stream starts again.
* The core and its traffic are not affected, and the counters keep counting.
* ``hreadyout`` stays high and ``hresp`` OKAY. A transfer in the first cycle after
  ``frst_n`` rises is taken normally.

Crossings under reset
---------------------

.. list-table::
   :header-rows: 1
   :widths: 22 14 32 32

   * - crossing
     - direction
     - core reset alone
     - fabric reset alone
   * - ``MAPS``, ``OVERFLOW_MAPS``, ``PAIRS``
     - ``clk`` to ``fclk``
     - The Gray counters clear on ``clk``, and the ``fclk`` side follows them
       to 0 within three ``fclk`` cycles.
     - The synchronizer flops have no reset and keep following the counters.
   * - ``STATUS.CORE_RESET``
     - ``clk`` to ``fclk``
     - The source rises with the reset, and the bit reads 1 within three
       ``fclk`` cycles.
     - The bit keeps following its source.
   * - ``STREAM_HOLD``
     - ``fclk`` to ``clk``
     - The ``fclk`` side keeps ``CTRL``. The ``clk`` synchronizer has no reset,
       so the core sees the held value as it leaves reset.
     - The ``fclk`` side clears, and the ``clk`` side sees 0 within three
       ``clk`` cycles.

The power-up sequence of the two resets is given in *Dosso-MFM interface*,
section Resets.


Floorplan
=========

The die is a 3:2 rectangle, wider than tall, first estimated at 330 x 220 um. It
is fixed at RTL freeze from the partitions' utilization.

::

      clk, fclk enter here (northwest)
      +--------+---------------------+---------------------+-------+
      |        | u_tile0 (mirrored)  | u_tile1 (mirrored)  |       |
      |        | ports face south    | ports face south    | east  |
      | u_in-  +---------------------+---------------------+ strip |
      | gress  | spine: request, result and return buses,  | drain |
      | lanes, | one register stage each, return router    | assem-|
      | desc   +---------------------+---------------------+ bler, |
      | on the | u_tile2             | u_tile3             | AHB   |
      | west   | ports face north    | ports face north    | regs  |
      +--------+---------------------+---------------------+-------+
                                          m_axis_ on the east edge,
                                          ahb_ on the south edge below the strip

The ingress runs the full height of the west side, with its lane and descriptor
pins on its west edge and its bus pins on its east edge where the spine meets
it. The tiles stand in two rows with their ports on the spine edge. The north
row uses the same tile abstract mirrored about the x axis. The spine is top
logic, not a plain channel, and carries all east-west buses. Over the partitions
the top has only M7, which runs north and south and also lands the power drops.
The east strip holds the drain assembler, its output slice next to the
``m_axis_`` pins, and the register block above the ``ahb_`` pins.

In the tile only one 84 um macro fits the height. The key and metadata SRAMs
therefore face each other across the compare and window logic, which keeps the
path from registered read data to the write enables short. The value SRAM
stands behind the key SRAM with a pin channel of a few um, and its pins reach
the logic on M5 and M6 over its neighbour. The SRAMs keep their pins on one
vertical edge and block M1 to M4 only.

Cell area
---------

We take an average cell of about 0.13 um\ :sup:`2` (estimate). About a fifth of
the cells are scan flops (``SDFHx1``, 0.36 um\ :sup:`2`) and the rest average
about 0.07 um\ :sup:`2`, and 0.2 x 0.36 + 0.8 x 0.07 = 0.13. The macros are
16.72 x 84.0 um (256 x 128, 1,404 um\ :sup:`2`) and 16.72 x 42.0 um (256 x 64,
702 um\ :sup:`2`). Utilization counts standard cells and macros over the core
area.

Tile outline
------------

========================================== ==============================
item                                       area
========================================== ==============================
standard cells, 20,000 x 0.13              2,600 um\ :sup:`2`
macros, 2 x 1,404 + 702                    3,511 um\ :sup:`2`
total                                      6,111 um\ :sup:`2`
core at 54% utilization, 6,111 / 0.54      11,317 um\ :sup:`2`
========================================== ==============================

The height is set by the 84 um key SRAM with a halo of 1.5 um above and below,
which gives 87 um. The width is then 11,317 / 87 = 130 um, and a tile is about
130 x 87 um. Along its width it holds the three macros (3 x 16.7 = 50 um) and
about 80 um of logic, with the pin channel behind the value SRAM.

Ingress outline
---------------

The ingress has 22,000 x 0.13 = 2,860 um\ :sup:`2` of cells at the planned
queue depth of 4, which need 2,860 / 0.52 = 5,500 um\ :sup:`2` at 52%. Over the
full die height of 220 um that is 25 um wide. The outline is fixed at RTL
freeze, and it is sized for the accepted depths. Each step of depth adds about
700 queue bits (four queues of about 175 bits), or about 1,400 cells with their
read multiplexers. At depth 6 the ingress comes to about 24,800 cells, and
24,800 x 0.13 / 0.52 / 220 = 28 um. We plan 28 um.

Spine
-----

Each tile's buses are 349 wires. Four tiles make 1,396, and the move bus (166)
and the drain hand-shake (4) run between the return router and the ingress.

============================== ===============================================================
bus                            wires
============================== ===============================================================
request, per tile              173 out of the ingress, 1 credit back
return, per tile               165 out of the tile, 2 credits back
result, per tile               8
move bus                       166 (valid, missed, has_entry, done, tile 2, ctx, key, value,
                               seq, tag)
drain hand-shake               4
============================== ===============================================================

No cut through the spine carries all of them, because each tile's buses end at
its ports. With the return router between the two tile columns, the
busiest cut, just east of the router, carries the request and result buses of
tiles 1 and 3 (364), their return buses (334) and the drain path to the east
strip, about 1,000 wires. We size the spine for about 1,200 across one cut,
which leaves about 20% for detours around the spine's registers.

East and west the spine routes on M2, M4 and M6, whose pitches of 36, 48 and 64
nm give about 64 tracks per um. We leave M2 to the spine's cells and count M4
and M6 (36 tracks per um) at about 80%, which gives about 30 usable tracks per
um. 1,200 wires then need 40 um, and the power straps and the register rows'
pin access bring the spine to about 45 um. The height is checked against the
first global route.

Die
---

The height is two tile rows and the spine, 87 + 45 + 87 = 219 um, rounded to
220 um. A 3:2 outline then gives 1.5 x 220 = 330 um of width.

================================ =========
across the die, west to east     width
================================ =========
ingress                          28 um
channel                          8 um
tile column (u_tile0, u_tile2)   130 um
channel                          8 um
tile column (u_tile1, u_tile3)   130 um
east strip                       26 um
total                            330 um
================================ =========

Channels between partitions are plain and at most 12 um wide. The west channel
also carries the clock trunk from the corner down to the spine. The top's
logic is small (10,000 x 0.13 = 1,300 um\ :sup:`2`) against the 12,400
um\ :sup:`2` of spine and 5,700 um\ :sup:`2` of east strip. The top is sized by
its wires, not its cells. Over the whole die, 14,560 um\ :sup:`2` of cells
and 14,045 um\ :sup:`2` of macros fill about 39% of 72,600 um\ :sup:`2`.

Pins
----

======================= ====== ============================= =================================
edge                    pins   length                        density
======================= ====== ============================= =================================
ingress west            682    220 um                        3.1 per um
ingress east, at spine  898    45 um                         20 per um on M4 and M6
                                                             (36 tracks per um)
tile, spine edge        365    130 um                        2.8 per um on M3 and M5
die east (``m_axis_``)  322    220 um                        1.5 per um
die south (``ahb_``)    86     26 um                         3.3 per um
======================= ====== ============================= =================================

The ingress's east edge is the densest. Its pins take about every other track on
M4 and M6 over the height of the spine.


Clocking
========

Both clocks enter at the northwest corner. The top's trunk runs down the west
channel into the spine and east along it to the east strip, and each partition's
clock pin sits on its spine edge. The farthest tile clock pin is about 320 um of
trunk from the corner and the east strip about 390 um. Partitions build their
trees, and the top balances its branches against the latency in each
partition's timing view.

==================================== ================================
target                               value
==================================== ================================
insertion delay from the corner      at most 595 ps
skew over both levels                at most 100 ps
skew within a partition              at most 80 ps
partition tree layers                M5 and M6, non-default rules
top trunk layer                      M7 (west channel, spine, east
                                     strip)
==================================== ================================

Because a partition may use 80 ps of the 100 ps by itself, the top must match
the partitions' tree latencies to within 20 ps. As a first estimate we plan
about 250 ps of insertion inside a partition and 345 ps in the top trunk. The
parser and the host writer balance against the same targets on the same spine.

No partition clock tree uses M7, because M7 over a partition is the top's only
signal layer and lands its power drops.


Power
=====

Partitions route signals on M2 to M6 and keep their grid to M6: M1 rails, M2
follow-pins, and M5 and M6 straps that also reach the SRAMs' M4 pins. The top
routes signals up to M7, and its M8 and M9 mesh drops onto the partitions' M6
straps.

Static IR drop is at most 3% on each rail. Since the drops of the two levels
add, the limit is shared as 1% inside each partition and 2% in the top. The
SRAMs are taken as 3 mW for a 256 x 128 macro and 2 mW for a 256 x 64 macro,
which is 8 mW a tile and 32 mW for the block (estimates). The standard cells'
power comes from the activity of the throughput run.

SLVT cells are at most 32% of all cells, and LVT is not restricted.


Scan and clock gating
=====================

All registers are scan flops, except the reset synchronizer's stages, which
``test_mode`` bypasses. Chains stay within one partition instance and one clock
domain and hold at most 1,000 flops each. They are stitched by location after
the first global placement. In the RTL all ``scan_out`` bits are tied to 0.

================ ================= ======================= =====================
level            chains            top ``scan_in`` bits    flops at most
================ ================= ======================= =====================
``u_tile0``      6                 ``[5:0]``               6,000
``u_tile1``      6                 ``[11:6]``              6,000
``u_tile2``      6                 ``[17:12]``             6,000
``u_tile3``      6                 ``[23:18]``             6,000
``u_ingress``    8                 ``[31:24]``             8,000
top, ``clk``     4                 ``[35:32]``             4,000
top, ``fclk``    1                 ``[36]``                1,000
================ ================= ======================= =====================

``scan_out`` uses the same bit numbers. Each enabled register bank goes through
``mfm_clock_gate``, with ``scan_en`` on its test enable. The SRAM wrappers hold
the macros' chip enable low in ``test_mode`` so that scan shift cannot write
them.


Port budgets
============

Top-level ports
---------------

The budgets of the top-level ports are those of *Dosso-MFM interface*. Inside
the block they are split between the top's wires and the ingress. The lane and
descriptor pins sit next to the ingress's west edge, and we give the top 50 ps
of each.

================ ================= ================= ================ ==================
port             external delay    top wires         ingress (in or   ingress external
                                                     out of its flop) delay
================ ================= ================= ================ ==================
``laneN_*``      550 ps            50 ps             610 ps           600 ps
``desc_*``       500 ps            50 ps             660 ps           550 ps
================ ================= ================= ================ ==================

The inside share is 1,250 ps less the external delay and 40 ps of uncertainty.
``m_axis_*`` is driven from the top's output slice and has 610 ps from its
flops to the pins. The AHB ports have 2,500 - 1,100 - 75 = 1,325 ps in the
register block.

Partition boundaries
--------------------

Each partition output comes straight from a flop and each input goes into a
flop with at most a gate or two in front. A boundary path therefore runs from a
flop in one level to a flop in the other, through one partition's port. It has
1,250 - 40 (uncertainty) - 100 (skew between the levels) = 1,110 ps.

We give each partition 400 ps of it. That covers about 85 ps of clock-to-output
of a loaded scan flop at SS, a port buffer and up to about 30 um of wire, or on
an input one or two gates and the setup time, with margin. The top keeps 710 ps
for the spine wire to its register and that register's setup, which carries a
repeated wire across half the spine.

==================================================== =========== ===================
ports                                                inside the  external delay in
                                                     partition   its constraints
==================================================== =========== ===================
tile ``req_*``, ``ret_*``, ``res_*`` and credits     400 ps      810 ps
ingress ``reqN_*``, ``resN_*``, ``mv_*``, ``drn_*``  400 ps      810 ps
==================================================== =========== ===================

The external delay is 1,250 - 40 - 400 = 810 ps. The skew between the levels is
taken from the top's share, and the partition's constraints do not carry it.
These budgets are first estimates and are checked by flat timing with extracted
parasitics across both levels.


Verification
============

This specification and a transaction-level reference model of the whole block
come before the RTL. The model also counts SRAM port accesses. Before the
tile's RTL, two small Murphi models check the tile's probe pipeline with its
window and recirculation, and the message protocol of insert, move and drain
between the ingress and the tiles, for ownership, data, order and deadlock.
``make model`` runs them.

The self-checking top-level testbench is written from this specification and
the interface by someone other than the RTL's author and is checked against the
model. Its runs include the three throughput workloads, last-wins with sequence
numbers out of arrival order, collisions on one bucket, growth at each size, the
384-entry overflow, back-pressure on the stream, AHB access, each reset alone in
mid-traffic with an access in the first cycle after it ends, and the empty map.
