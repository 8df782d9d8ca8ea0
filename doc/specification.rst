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

Figures in this document are marked as estimates where they come from the
plan and as measured where they come from the built design. Each measured
figure names its source (a testbench run, the reference model's port report,
synthesis, or a numbered run of the layout flow).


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
     - cells, estimate
     - cells, measured
     - macros
   * - top
     - ``mfm``
     - 1
     - 10,000 of its own
     - 14,929 of its own, 8,029 flops (run 23)
     - none
   * - ingress partition
     - ``mfm_ingress``
     - ``u_ingress``
     - 22,000
     - 28,684, 12,767 flops (run 23)
     - none
   * - bank tile partition
     - ``mfm_tile``
     - ``u_tile0`` to ``u_tile3``
     - 20,000 each
     - 10,388 each, 2,760 flops, 20 clock gates (run 29)
     - 2 x ``fakeram_256x128``, 1 x ``fakeram_256x64``

The measured counts are from the first synthesis (ASAP7 LVT, SS), before clock
tree and repair. The plan came to about 112,000 cells and 12 SRAM macros. The
built design has about 4 x 10,400 + 28,700 + 14,900 = 85,200 cells, under the
estimate because the tiles came out at about half their planned size. The
tile's count fell from 10,583 in release 1.1, when its SRAMs and occupancy
groups got their own clock enables.

The parameter that moves the size most is ``BANK_QUEUE_DEPTH`` in
``mfm_ingress``. It was planned at 4 and accepted from 2 to 6, to be set at the
first synthesis to come nearest the planned total. The ingress measured 21,801,
24,575 and 27,049 cells at depths 2, 4 and 6 with a rehash buffer of 16
entries. Since even depth 6 leaves the block under the planned total, the depth
is 6. The rehash buffer was later raised to 24 entries (see `Rehash buffer`_),
which brings the ingress to about 28,700 cells.

Shared widths, codes and the hash function are in ``rtl/mfm_pkg.sv``. SRAMs,
clock gates and synchronizers are used only through their wrappers
(``mfm_sram_256x128``, ``mfm_sram_256x64``, ``mfm_clock_gate``, ``mfm_sync`` and
``mfm_reset_sync``). The sign-off configurations are ``signoff/mfm.toml``,
``signoff/mfm_ingress.toml`` and ``signoff/mfm_tile.toml``, with the locked
limits beside them in ``signoff/NAME.limits.toml``. The sequence-wrap ECO has
its own, ``signoff/mfm_tile_eco.toml`` and ``signoff/mfm_eco.toml``, which
include the same locked limits.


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

Setup is checked at SS (0.63 V, 100 C) and hold also at FF, with 5% early and
late derates on cells and wires and 10% on the SRAMs, whose model has one
corner only. There are two modes. In ``func`` the inputs ``scan_en`` and
``test_mode`` are 0. In ``shift`` both are 1 and both clocks run at 10 ns
(100 MHz).

Three kinds of signal cross between the clocks, all in the top. The event
counters and the core reset state go from ``clk`` to ``fclk``, and
``STREAM_HOLD`` goes from ``fclk`` to ``clk``. Each bit goes through one
``mfm_sync``. The counters are kept as Gray codes. A Gray counter that moves by
one on a clock edge changes one bit. A sampled value is then one that the
counter held, provided that the bits arrive within one ``clk`` period of each
other, so the crossing paths are held to a maximum delay of one ``clk`` period.

A stream beat can carry two pairs, but the ``PAIRS`` counter must also step by
one at a time. The accepted pairs therefore go into a small backlog, and the
Gray counter takes one pair from it in each cycle. The assembler packs at most
one pair a cycle, so the backlog stays small and the lag of ``PAIRS`` behind the
stream is bounded (*Dosso-MFM interface*, section Registers). `Resets`_ lists
what each side does when one clock domain is reset.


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

Each lane has an input register with a skid slot behind it, then the two
stages of its CRC-32C. The word that leaves the second stage carries its hash
and waits there for its bank. Each word also carries the number of the map it
belongs to, taken when its port accepted it, so that a word of a context's next
map can wait behind the current one (see `Map end and drain`_).

Each bank has an arbiter, a queue of ``BANK_QUEUE_DEPTH`` (6) requests and a
request output register. The arbiter writes one request a cycle into the queue,
in this order of priority:

#. the word from the rehash buffer,
#. a move-read,
#. a drain request,
#. lane words, round robin over the four lanes.

The queue head moves to the request output register whenever the ingress holds
a credit for that tile. The ingress holds six credits per tile after reset, one
for each entry of the tile's input FIFO.

The map controller keeps, for each context, the active region, the size code,
the overflow flag, the counts of `Counting`_, the sum of descriptor counts and
the count of entries received, whether the end descriptor has been seen, and
the context's state.

============== ============================================================ ==========================
state          meaning                                                      lane inserts
============== ============================================================ ==========================
filling        the map takes entries                                        normal or replace-only
grow wait      the map has switched to its new region and waits until no    normal only
               insert to its old region is in flight
move           the rehash engine moves the old region                       normal only
settle         the rehash is done with a threshold or the limit reached,    none
               and the context waits until it is quiet
drain          the map drains and waits for the last beat to be taken       none (held)
============== ============================================================ ==========================

The rehash engine has a second CRC unit and the rehash buffer. Move-reads, and
inserts that may come back as missed, are issued only against space reserved in
that buffer. A returned entry therefore never waits for a bank queue, and the
move bus needs no back-pressure.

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
  Both bits echo the request. The ingress needs ``replace_only`` to tell the
  results of replace-only probes, which are not in the counts and each hold a
  reserved buffer entry, from those of normal inserts. A replace-only result
  other than ``MISSED`` frees the probe's entry. The bus has no back-pressure.
* The return bus (``ret_``) carries stored entries back to the top, each beat
  marked drain, move or missed, with a ``done`` marker at the end of a row or a
  region. The top returns a drain credit and a move credit, one for each beat of
  that kind that it frees.

Between the top and the ingress run the move bus (``mv_``), which carries moved
and missed entries back into the rehash buffer without back-pressure, and the
drain hand-shake (``drn_valid``, ``drn_ctx``, ``drn_overflow`` and
``drn_done``). The top leaves ``drn_ctx`` unconnected, because the stream
carries no context.

Bank tile
---------

A request enters the tile's input FIFO (``TILE_FIFO_DEPTH``, 6 entries), which
covers the credit round trip of six cycles from the ingress's output register
through the spine and back. The FIFO entries are the tile's input register. A
scheduler grants the single SRAM port once a cycle. An operation has its row
address at the macros in its grant cycle, its read data is registered beside
the macros at the next edge, and the decision stage works on that registered
row in the cycle after. Priority is as follows.

#. The probe in the decision stage, when it writes its row or goes on to the
   next bucket, takes the port over whatever the scheduler picked.
#. A pending move-read.
#. Drain row reads and new probes from the FIFO head, which take turns when
   both are ready.

Move-reads and drains leave the FIFO without the port. A move-read waits in a
pending register until it is granted, and a drain starts the drain sequencer
once no probe or move-read of its region is in the pipeline. A new probe leaves
the FIFO when it is granted.

Probing is linear within the bank, two slots a bucket, and this order is
part of the tile's definition. An insert probes from its home bucket within
the region and size that the request names. The tile compares both slots' key and tag, the sequence numbers
and the occupancy bits of the row, and decides as follows.

* If a valid slot holds the same key and tag, the new entry replaces it (outcome
  ``REPLACED``) when its sequence number is newer. Otherwise nothing is written
  (``KEPT``).
* If no slot matches and one is free, the entry is written into the lowest free
  slot (``ADDED``).
* If no slot matches and both are taken, the probe goes on to the next bucket,
  wrapping within the region.
* If the next bucket would be its home bucket again, the probe ends without a
  write (``DROPPED``). No probe can circle forever.

A match is searched over both slots before a free slot is used. "Newer" comes
from a small separate module, ``mfm_seq_compare`` (inputs ``new_seq`` and
``stored_seq``, output ``newer``), so that the compare can be changed without
touching the rest of the tile. In the base design ``newer`` is ``new_seq >
stored_seq`` as unsigned numbers, and equal numbers keep the stored entry. The
sequence-wrap ECO of release 1.0 makes it a modulo-2\ :sup:`16` serial-number
compare, newer when the signed 16-bit difference ``new_seq - stored_seq`` is
positive (*Dosso-MFM interface*, section Replace rule), by a patch to this
module, the reference model and the bench, and by a gate-level change on the
tile's routed database. The decision merges the new entry into the row, so the other slot is written back
as it was read.

The decision path from the registered row to the write enables is one cycle by
design. Since a write always wins the port, it goes straight to the macros.

Two probes of one bucket must not both read the row before the first one
writes it. The tile handles this in the scheduler and in a one-deep window.

* When the probe in the decision stage writes, it takes the port, so no new
  probe is granted in that cycle. The next probe reads the row after the write.
* When the probe in the read stage is on the same row as the FIFO head, or as
  the next bucket of a probe that goes on, the later probe does not read the
  SRAM. One cycle later it takes the earlier probe's merged row from the
  decision stage instead (forwarding).
* Move-reads and drain rows wait while a probe of their row is in the read
  stage. They never meet a probe in normal operation, because a move-read reads
  the old region and a drain starts only once its map is quiet.

A second insert to a bucket therefore always sees the first one's result.

The bitmap of the FIFO head's row is looked up one cycle ahead. When the head is
an insert whose home bucket is empty and not in the window, the entry is
written into slot 0 at its grant, without a read (fast path, ``ADDED``). A
replace-only probe whose home bucket is empty ends as ``MISSED`` without any
SRAM access. A request that reaches the head of an empty FIFO has no look-up
yet, and is probed with a read.

The other operations use the same port.

* A replace-only insert (``replace_only`` = 1) probes like an insert and
  replaces or keeps in the same way. Where a normal insert would add or drop it
  writes nothing, ends as ``MISSED`` and sends the entry back on the return bus
  as a missed beat (``has_entry`` = 1, ``done`` = 0). The tile grants such a
  probe only while it holds one move credit for it, and gives the credit back
  when the probe ends with any other outcome.
* A move-insert is an insert whose result has ``move`` = 1. It is never
  replace-only.
* A move-read reads one row of a region, returns each valid slot as a move beat
  and sets ``done`` on the row's last beat. An empty row gives one beat without
  an entry and with ``done``, and its SRAM read is skipped. The row's occupancy
  bits are cleared at the grant.
* A drain copies the region's occupancy bits, all 64 rows whatever the size,
  into the drain sequencer and clears them in the bitmap in the same cycle. The
  sequencer then offers the occupied rows one by one. Each is read and returned
  as drain beats, and the last beat of the last row sets ``done``. An empty
  region gives one beat without an entry and with ``done``.

A move-read or a drain row is granted only while the tile holds exactly as many
credits of its kind as the row has beats (one, or two when both slots are
taken). A row of two beats fills the return register in two cycles running, so
in the cycle after its grant the tile grants nothing else that gives a return
beat. Move-reads and drains give no result
beat. Because drain and move credits are kept apart, a stalled stream cannot
hold up a rehash.

A probe that hits its home bucket writes two edges after its grant. Its result
is registered on the result bus at the same edge.

Each macro has its own chip enable and is clocked only in the cycles in which
it is enabled. A row read, for a probe, a move-read or a drain, enables all
three macros. A write enables the value and metadata macros, and the key macro
only when the entry is added, because a replace leaves the key row as it was.
A probe compares only keys and metadata, but it still reads the value row,
because the macros have no write mask. A write carries both slots of the row,
so the slot that is not written must have been read, and whether a probe
writes is known only in its decision cycle. The clock gate of each macro sits
in its wrapper and takes the chip enable's own signal as its enable, so the
one-cycle decision drives both. The gate is open in scan shift and in test
mode. On ``test=workload`` tile 0's key macro is clocked in 59.5% of the
cycles and the value and metadata macros in 77.5% (run 29).

The read stage's registers are loaded only by an operation that enters the
stage. A grant that the decision stage's write or recirculation takes over in
the same cycle leaves them as they are.

Top
---

Every bus between the ingress and the tiles crosses the spine through one
register stage in the top. The request buses and the return buses have a
register stage whose data is clocked only with valid. The result buses, the
request credits and the drain hand-shake pass through plain registers, and the
return credits come straight from the return router's credit register. The
move bus has two stages, the merge's output register and a spine stage behind
it.

The return router sends each tile's return beats into one of two FIFOs of four
beats each, one for drain beats and one for move and missed beats. Each FIFO is
as deep as the tile's credits of its kind. Popping a beat pulses the matching
credit back to its tile. A round-robin merge takes one move or missed beat a
cycle from the four move FIFOs and registers it with the number of the tile it
came from, and the spine stage behind it drives the move bus. The ingress has
reserved room for each such beat.

The drain assembler starts a map when it receives ``drn_valid`` with the map's
overflow flag. In each cycle it takes one drain beat from the four drain FIFOs,
round robin, into a pick register, and packs its pair into a beat register of
two pairs. A full beat is held until the next pair arrives or the map's end is
known, so that the last beat of a map can carry ``tlast``. Once all four tiles
have sent ``done``, the held beat (two pairs, one pair, or none for an empty
map) leaves with ``tlast``. An output register slice next to the east edge
drives ``m_axis_*``. It has a main register and a skid register, so that
``tready`` reaches only the main register's load. When the ``tlast`` beat is
accepted the slice registers the event, and the top sends ``drn_done`` to the
ingress through one more register. While ``CTRL.STREAM_HOLD`` is set the
assembler presents no new beat, and a beat in the skid register stays there.

The top also holds the AHB-Lite register block on ``fclk`` with its
synchronizers, the stream counters, and the core reset synchronizer.


Pipeline and latency
====================

A lane word reaches its tile's first bucket read in eight clock edges when
nothing waits. The limit is ten. The latency test measures 8 edges from the
lane port to the first SRAM access.

====== ================================================== =========
edge   stage                                              level
====== ================================================== =========
1      lane input register (skid slot beside it)          ingress
2      CRC-32C, first stage                               ingress
3      CRC-32C, second stage, bank select                 ingress
4      bank queue write (arbiter per bank)                ingress
5      request output register (needs a credit)           ingress
6      spine register                                     top
7      tile input FIFO write                              tile
8      scheduler grant, SRAM address captured             tile
====== ================================================== =========

The two spare edges allow a second spine stage for the far tiles if the first
global route of the top asks for it. The tile FIFO then grows to 8 entries,
because the credit round trip grows by two cycles.

Inside the tile the read data is registered at edge 9 and the decision is made
in the cycle after it. A probe that hits its home bucket writes at edge 10, and
its result is registered on the result bus at the same edge. The SRAM
clock-to-output time of 218 ps and setup of 50 ps come from the kit's abstract
SRAM model, which has one corner only. They are estimates.


Growth, rehash and the map limit
================================

Counting
--------

The map controller does not wait for results before it issues more inserts. It
keeps a count for each context and bank that can run ahead of the real count
but not fall behind it, and that becomes exact when nothing is in flight.

* The count goes up by one when a normal insert of that context is issued to
  that bank. Lane words issued as normal inserts and missed entries sent back
  as normal inserts both count.
* It goes down by one when the result of a normal insert or a move-insert is
  anything but ``ADDED``.
* Replace-only probes are not counted, because they never add.
* A move-insert is not counted at issue, because its entry was counted when it
  was first added. A moved entry therefore stays counted while it waits in the
  rehash buffer.

The map count is the sum of the four bank counts. A key that is sent again
before its move is counted once in the old region and once as added in the new
one, until its move-insert meets it and comes back as ``REPLACED`` or ``KEPT``.
So the count can run ahead of the map, and it is exact only when no insert of
the context is in flight and no missed entry of the context waits in the
rehash buffer.

The counts and their flags are registered. A request is counted at the edge
after it is written into its bank queue and reaches the bank count at the edge
after that. The bank flags (the bank thresholds below) are registered from the
bank counts and see an issue 3 cycles after it. The map count and the map flags
(the map threshold, the room flag and the limit flags) take one more stage, 4
cycles. After a doubling the flags of the old size are ignored for 4 cycles.

A context is quiet when no insert of it of any kind is in flight, no ``MISSED``
result of it waits for its entry to reach the buffer, and it has issued nothing
in the last three cycles. A quiet context that is filling has an exact count.

Growth
------

A map doubles when its count reaches 75% of its capacity, or when any bank's
count reaches 75% of that bank's slots. The bank test is needed because keys
fall on banks unevenly. For example, at 8 buckets a bank a map has 64 slots and
doubles at 48 entries, but a bank that already holds 12 entries triggers the
doubling earlier.

============ ================ ============= =============== =========== ===============
size code    buckets a bank   map slots     map threshold   bank slots  bank threshold
============ ================ ============= =============== =========== ===============
0            8                64            48              16          12
1            16               128           96              32          24
2            32               256           192             64          48
3            64               512           limit 384       128         none
============ ================ ============= =============== =========== ===============

A map does not grow beyond 64 buckets a bank. A doubling runs as follows.

#. While a threshold flag is set, the context issues no normal insert. A
   filling context then switches at once. New inserts go to the other region at
   the next size from the next issue on. A map that has ended and has no words
   left in the lanes does not grow, because it drains next.
#. The controller waits until no insert to the old region is in flight (all its
   results are back) and the rehash engine is free. There is one engine, and it
   serves one context at a time. When both contexts wait, context 0 goes first.
#. The engine issues a move-read for each row of the old region (rows 0 to
   buckets - 1), row by row and bank 0 to 3 within a row. Each is issued only
   when two entries of the rehash buffer are reserved for it.
#. Each moved entry goes through the rehash engine's CRC and is inserted into
   the new region as a move-insert with its sequence number and tag, ahead of
   every other request at its bank's arbiter. Last-wins settles any key that was
   inserted anew in the meantime.
#. The rehash is done when all move-reads are issued and have their ``done``
   beats back, every moved entry has left the buffer, and all move-inserts have
   their results.

The old region's occupancy bits are cleared row by row by the move-reads. Normal
inserts go on during the rehash while no flag is set. A doubling that starts
outside a rehash starts on the count at once, because an early doubling is
harmless. If a threshold of the new size, or the room limit, is reached while a
rehash runs, lane issue for that context stops. When the rehash is done the
context settles until it is quiet, and the exact count then decides whether to
double again. A second doubling therefore always waits for the first.

Rehash buffer
-------------

The rehash buffer holds 24 entries and is shared by both contexts. It stores
moved entries and missed entries as they arrive from the move bus, each in the
lowest free slot. In every cycle the lowest eligible entry is picked, hashed
again in two stages and offered to its bank's arbiter. A moved entry is always
eligible. A missed entry is eligible only while its context is filling and its
map has room, is below the limit or is sealed (see `The 384-entry limit`_).

Every entry that can come back is reserved before its request is issued, so a
beat never finds the buffer full.

================================= ============== ===================================================
request                           entries held   freed when
================================= ============== ===================================================
move-read                         2 for its row  its ``done`` beat arrives, for each entry that the
                                                 row did not use, and when each moved entry leaves
                                                 as a move-insert
replace-only probe from a lane    1              its result is not ``MISSED`` (a missed entry comes
                                                 back into it)
missed entry sent back            its own        it goes as a normal insert or is dropped (it keeps
                                                 the entry when it goes again as replace-only)
================================= ============== ===================================================

A lane's replace-only word for bank *b* (0 to 3) is issued only while at least
*b* + 1 entries are free, and two more while a move-read waits for its
reservation. Four banks can then each take an entry in the same cycle, and
replace-only probes cannot starve the other context's rehash. The entry is
taken only in a cycle in which the word can win its bank's arbiter, which means
the queue has room and no rehash word, move-read or drain request wants that
bank. If the word then loses the lanes' round robin, the entry is given back in
the next cycle.

The buffer was first built with 16 entries. Near the limit nearly every insert
is a replace-only probe that holds an entry for its round trip, and 16 entries
held back seven of eight measured 383-key pools. With 24 entries the bench
figures rose from 1,152 to 1,196 (``entries_per_kcycle``), from 452 to 507
(``distinct_entries_per_kcycle``) and from 766 to 777
(``near_limit_entries_per_kcycle``, seed 1), for about 1,800 more ingress cells.

The 384-entry limit
-------------------

A map holds at most 384 entries (75% of 512). Replacements must go on at full
speed in a full map, and the limit is enforced without stalling them.

* At 8 to 32 buckets a bank the thresholds keep every map well below the limit.
* At 64 buckets a normal insert is issued only while the map count is at most
  368. The 16 entries of margin cover the 4 cycles in which the room flag does
  not yet see an issue, at up to 4 issues a cycle (one per bank).
* Above 368, lane words of a filling context are issued as replace-only probes,
  each against one reserved buffer entry. A probe that finds its key replaces
  or keeps as usual.
* Replace-only probes are issued only at 64 buckets when there is no room, and
  never during a rehash. If the count passes 368 while the map grows to 64
  buckets, the context's lane words wait until the rehash has settled.
* A probe that does not find its key ends as ``MISSED``, and its entry comes
  back over the move bus into its reserved buffer entry. While the map count is
  at most 368 the entry goes back as a normal insert. Between 369 and 383 a
  missed entry goes back as a normal insert only when the map has had no room
  for four cycles and no other missed entry went back as a normal insert in the
  last four cycles, so that each one sees the count of the one before.
  Otherwise it is probed again as replace-only. At 384 or above missed entries
  wait in the buffer.
* A map at 64 buckets is sealed when its count is exact at 384 and the context
  is quiet. At that point every missed entry of the map is in the buffer. Each
  of them is retried once as replace-only, because another insert of its key
  may have been added after its probe. A miss after the seal, from a lane word
  or from such a retry, is dropped and sets the overflow flag, because its key
  is new to a map of 384 entries.
* A ``DROPPED`` result, from a bank whose 128 slots are full at 64 buckets, also
  sets the overflow flag.

The margin and the rule of one missed entry at a time keep the count at or
below 384, so the limit is never passed. For example, a map that holds 383 keys
and receives a steady run of repeats issues every lane word as a replace-only
probe. Each one finds its key,
the count stays at 383 and nothing waits. A new key's probe misses, its entry
goes back as a normal insert and is added, and the map holds 384. The next new
key misses and waits in the buffer. The map is sealed when the context next
becomes quiet, which happens at the latest when its traffic stops at the map's
end, or earlier if waiting entries fill the buffer so that no more replace-only
words can be issued. The waiting key is then retried, misses again and is
dropped.

Which new key is dropped when a map overflows is free, because lanes race.


Map end and drain
=================

A map ends in the cycle in which a descriptor with ``end`` set has arrived for
its context and the entries received equal the sum of the descriptor counts
since the map began (the end descriptor's count included). The ingress counts a
word or descriptor one cycle after its port takes it.

From that cycle the context is held until its map has drained. Words of the
context's next map wait at the end of their lane's hash stages, because their
map number is not yet the context's current one. A lane goes on taking words
until its input register, skid slot and both hash stages hold one each, and then
holds ``ready`` low. The other lanes go on.

Once the held map's next map has also been taken in full, the parser may send
words of the map after that. A lane that takes such a word holds ``ready`` low
from that edge and takes nothing behind it until the held map has drained.
Otherwise a word of the other context could queue behind it. That word could
belong to a map that ended before the held map's successor and so must leave
first, while the word ahead of it can issue only after that successor has
drained, and the block would stop for good. When the held map has drained, its
successor ends and is held in turn, and the word waits like any other word of
the held context's next map. With this rule every map that the parser sends
under the rules of *Dosso-MFM interface* is streamed.

Descriptors follow these rules.

* A descriptor of a free context is taken as usual, also while the other
  context's map waits to drain.
* A descriptor of a held context is taken and counted at once towards the next
  map, so that the words behind it keep to their own map. The port then stays
  closed until the held map has drained.
* While any map has ended or may end, each taken descriptor closes the port for
  one cycle, so that at most one descriptor of a held context gets in.

A map that completes while the previous map of its context still waits to drain
ends when that map drains.

A map is drained once it has ended, it is filling (no rehash and no settling),
its context is quiet, no word of the map is left in the lanes, no missed entry of
it waits in the rehash buffer, no other map is draining (no ``drn_done``
outstanding), and it is the oldest ended map. The ingress then pulses
``drn_valid`` with the overflow flag and sends a drain request for the active
region to all four bank queues. Maps drain strictly in the order in which they
ended, and if both contexts end in the same cycle, context 0 drains first. Only
one map drains at a time, so the overflow flag that the assembler holds belongs
to the map it is streaming.

When the assembler's ``tlast`` beat is accepted the top pulses ``drn_done``.
The ingress then releases the context (region 0, 8 buckets, counts, flags,
seal and overflow flag cleared), its next map becomes the current one, and its
lanes and descriptors flow again.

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
                                 chain that holds an entry and is not forwarded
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
two messages of 2,400 entries with keys from a pool of 383. The specification's
1.0 entries a cycle applies to it as well.

The reference model counts these accesses, recirculation included, and its
port report (``make port-report``) runs 400 messages of each of the three
workloads at 1.0 entries a cycle, with window hits counted as reads. Above a count of 368 the model
sends lane entries as replace-only probes and probes a miss again as a normal
insert, as the map controller does. The testbench measures the entry rate. It
prints each figure as the entries accepted per 1,000 cycles from the first to
the last accepted entry (8 messages for the throughput workload, 4 for
distinct keys, 2 near the limit). With each figure it prints the same entries
run through the model in the order the ports took them. The port probe, a top
that wraps the bench and samples the design from outside it
(``model/mfm_port_probe.sv``), prints each tile's SRAM port use by kind and
its results, the reads that probes waiting in the tile could have shared, the lane words at the bank arbiters by what held them, and the
rehash engine's cycles. In the table below the model's figures come from
``make port-report`` and the bench's from sign-off's bench check in run 23,
except the mean over seeds 1 to 8, which run 16 measured.

.. list-table:: Port occupancy and throughput
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - estimate or target
     - measured
   * - model, throughput workload, mean tile
     - 0.7 (estimate)
     - 0.666
   * - model, throughput workload, busiest tile over the run
     - 0.8 (estimate), below 0.9 (target)
     - 0.673
   * - model, throughput workload, busiest tile per message
     -
     - 0.788 mean, 1.066 largest, 69 of 400 messages above 85% and 23 above 90%
   * - model, throughput workload, rate that the port allows
     -
     - 1.27 entries a cycle
   * - model, distinct-key workload, mean tile
     - 1.0 (estimate)
     - 1.106
   * - model, distinct-key workload, busiest tile over the run
     - 1.3 (estimate)
     - 1.115
   * - model, distinct-key workload, busiest tile per message
     -
     - 1.368 mean, 2.271 largest
   * - model, distinct-key workload, rate that the port allows
     - 0.77 (estimate)
     - 0.73 entries a cycle
   * - model, near-limit workload, busiest tile per message
     -
     - 0.848 mean, 1.632 largest, 35 of 400 messages above 1.0
   * - model, near-limit workload, rate that the port allows
     -
     - 1.18 entries a cycle
   * - bench ``FIGURE entries_per_kcycle`` (``test=workload``)
     - 1,000 (target, at least)
     - 1,196
   * - bench ``FIGURE distinct_entries_per_kcycle`` (``test=distinct``)
     - 770 (estimate)
     - 507
   * - bench ``FIGURE near_limit_entries_per_kcycle`` (``test=near_limit``)
     - 1,000 (target, at least)
     - 777 (seed 1), 1,049 mean over seeds 1 to 8

The rate that the port allows is one over the busiest tile's mean per message.
The busiest tile changes from message to message, which is why its mean per
message is higher than the busiest tile over the whole run. The throughput
workload meets its target with the bench at 1,196, or 94% of the 1.27 that the
port allows.

Near the limit
--------------

Over seeds 1 to 8 the bench gives 777, 1,082, 1,187, 945, 1,106, 1,063, 1,133
and 1,101. Seeds 1 and 4 miss the target, and each has one bank with long
probe chains in its first message. In seed 1's first map, tile 0 holds 113 of
its 128 slots, and its entries sit 3.90 buckets from home on average. The
other three tiles hold 99, 85 and 85 entries at 0.93, 0.33 and 0.24 buckets.

The placement is what linear probing gives for these keys, and the keys are
unlucky. We checked each step.

* The package's CRC-32C gives the standard check value ``E3069283`` for
  "123456789". The bench tests this at the start of every run, and the port
  probe checks every lane word and every rehash word against the package's
  hash.
* Every insert and move-insert reaches the tile of its hash bits ``[1:0]`` at
  bits ``[7:2]`` masked to its request's size. The port probe checks this at
  each tile's input.
* Linear probing without deletes leaves each bucket with as many entries as
  reach it, at most two, whatever the order of the inserts. The bucket counts
  and each bank's total displacement therefore follow from the home buckets
  alone. The port probe checks both for every map when it starts to drain. For
  seed 1 the design, the model run on the same entries and this calculation
  all give 3.90 buckets.
* The home buckets of tile 0 crowd together. Buckets 47 to 62 are home to
  48 entries and have 32 slots, so the overflow runs on round the end of the
  region.

Under uniform hashing a bank of 113 entries sits 1.22 buckets from home on
average, and a pool of 383 keys has one bank at 3.7 buckets or more in about
one pool of 1,000. The same share came out of 4,000 pools drawn with the
bench's random source and hashed by the package, so the keys and the hash are
as uniform as they should be. The model's port report shows the same tail. Of
400 near-limit messages, 35 have a busiest tile above one access a cycle.

.. list-table:: SRAM port of tile 0 over the near-limit run's span, seed 1 (6,176 cycles)
   :header-rows: 1
   :widths: 40 20 20 20

   * - use
     - lane inserts
     - replace-only probes
     - move-inserts
   * - probe read (first bucket)
     - 464
     - 692
     - 114
   * - recirculation read
     - 847
     - 1,903
     - 108
   * - write after a read
     - 436
     - 632
     - 76
   * - write without a read (empty home)
     - 114
     -
     - 40
   * - window hit (no access)
     - 36
     - 17
     - 11
   * - results
     - 590
     - 705, of which 17 missed
     - 159

Move-reads take 97 more accesses and drain reads 62, which comes to 5,585
accesses. The port is used in 90% of the span, and the other 590 cycles
include the window hits and the fast misses. Tile 0 needs 3.84 accesses a
result, against 2.52 for tile 1, and a replace-only probe reads 3.75 buckets
on average. With 5,585 accesses for the run's 4,800 entries, tile 0 would
hold the run to 0.86 entries a cycle even if its port never idled. The model
run on the same entries gives 5,614 accesses for tile 0, with 89 reads of
replace-only misses and 99 accesses of their reissues.

A change of the probe order would break up such clusters. With a triangular
order (the probe's *i*-th bucket is *i* (*i* + 1) / 2 from home, which visits
every bucket of a region of a power of two) the model puts seed 1's entries
1.34 buckets from home. In the port report the busiest tile per message falls
to 0.784 on average and 1.075 at most, and 7 of 400 messages stay above one
access a cycle. Slot fingerprints (4 bits of the hash kept per slot beside the
occupancy bitmap) would let a probe pass over buckets that cannot hold its
key, and bring the busiest tile to 0.648 on average and 0.808 at most, for
2,048 flops a tile.

Neither is in the design. The bank tile probes linearly, to the next bucket
and wrapping within the region, as `Bank tile`_ fixes it, so the triangular
order is outside what the tile may do. Fingerprints keep linear probing, but they are a new table with a
search of it ahead of the grant, a change of the tile's architecture. Their
2,048 flops alone take 746.5 um\ :sup:`2` at the scan flop's size (1.35 x
0.27 um), which would raise the tile's starting utilization from 54.0% to
at least 61.6% inside its outline (9,815.5 um\ :sup:`2` of core for
1,787.1 um\ :sup:`2` of cells and 3,511.2 um\ :sup:`2` of SRAMs, see `Cell
area`_), against the 54% target, and the die outline is fixed. They were
not taken on the signed-off base. Within linear probing the bank queues
are already at the largest accepted depth (``BANK_QUEUE_DEPTH``, 6 entries,
see `Levels and names`_), and tile 0's port is busy in 90% of the span, so no
change of scheduling can lift seed 1 past 0.86 entries a cycle.

A third way keeps linear probing: probes that wait in the tile's FIFO compare
the rows of other probes' chains as they pass the macros, and skip them when
their turn comes. The port probe measures it on the design as built (two
lines a tile, ``shared-read bound`` and ``own-key snoop``). If each FIFO entry
only looks for its own key, and a probe whose key went by reads just that row
before its write, tile 0 still needs 4,910 accesses for seed 1's 4,800
entries, at most 0.978 entries a cycle with its port never idle, so this
misses. If each entry also marks the buckets of its chain that it saw without
its key, the bound is 3,841 accesses, but that is a mask of 64 bits in each
of the six entries, a table of 384 flops with a search ahead of the grant,
which alone would raise the tile's starting utilization to at least 55.4%.
Neither is in the design. The near-limit target stays open, with 777 at
seed 1 as its best figure.

Distinct keys
-------------

The distinct-key run is bound by the rehash engine, not by the SRAM ports.
Over the run's span of 3,024 cycles the engine is active for 2,884, and the
busiest tile's port for 2,284 (76%). Each message pays for three doublings in
turn, and a doubling of one context waits for the engine while the other's
runs. Lanes of a context whose map is growing stop once the new size's
threshold is reached, and they wait for the rehash to finish. The table gives
each lane's cycles at the bank arbiters, over all four lanes, by what held its
word (``test=distinct``, seed 1).

========================================================= ============ ========
lane word at the arbiter                                  lane-cycles  share
========================================================= ============ ========
issued                                                    1,533        12.7%
held while its map grows (grow wait or move)              6,330        52.3%
word of the context's next map, waiting for the drain     1,059        8.8%
no word at the arbiter (lane input or hash stages empty)  714          5.9%
bank taken by a rehash word, move-read or drain request   712          5.9%
another lane's word for the same bank                     668          5.5%
bank queue full (tile FIFO full)                          636          5.3%
replace-only word waiting for a buffer entry              322          2.7%
settling after a rehash                                   78           0.6%
threshold flag seen, map switching                        40           0.3%
total (4 lanes x 3,024 cycles, less the first cycles)     12,092
========================================================= ============ ========

The engine issues a move-read only with two free entries of the rehash buffer,
and an entry comes free only when its moved entry has gone back to a bank as a
move-insert. The 24 entries allow at most twelve move-reads in flight, and 8
to 12 were seen during the rehashes, so the engine issues a move-read in only
896 of its 2,884 active cycles.

======================================================= ========
rehash engine, ``test=distinct`` seed 1                  cycles
======================================================= ========
active                                                   2,884
move-read issued                                         896
waiting for two free buffer entries                      792
bank queue full                                          194
bank taken by a rehash word                              152
all rows issued, waiting for moves and results           850
======================================================= ========

None of these is a fault. The rate could rise with a larger rehash buffer
(from 16 to 24 entries it rose from 452 to 507) or with a move-read that
reserves only the entries its row holds, which the ingress does not know
today. The figure has no target.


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
``clk``, and whose two plain stages behind them put both the assertion and the
release on a clock edge. The result, ``core_rst_n``, goes to each partition's
``rst_n`` port and to the top. The ingress, each tile and the top register it
once more in a local flop and drive their logic from that flop, so all core
logic enters and leaves reset in the same cycle. Only the Gray counters of the
stream counts enter and leave it later (`Crossings under reset`_). The
partitions time their ``rst_n`` port as a data input. In ``test_mode`` the
synchronizer passes the pin straight through.

====================================== ============================================
event                                  clk edges after the pin changes
====================================== ============================================
``core_rst_n`` falls                   2
core logic takes its reset values      4
``core_rst_n`` rises                   4
first edge on which the core runs      6
====================================== ============================================

The release can take one edge more when the first stage resolves late.

In ``test_mode`` the synchronizer's four stages are bypassed, so the local
reset flops see the pin directly. The core takes its reset values on the
second ``clk`` edge after ``rst_n`` falls and runs again from the second edge
after it rises, and a pulse of one cycle is enough. The tester must hold
``test_mode`` high for at least five edges after it releases ``rst_n``, or the
synchronizer, which still follows the pin, resets the core a second time when
``test_mode`` falls. Ports carry no traffic in ``test_mode``, because the SRAMs
are disabled there.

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
     - The pairs backlog clears on the edge on which the core takes its reset
       values.
       The Gray counters clear four ``clk`` edges after the top's local reset
       flop falls, through three more stages behind it. The ``fclk`` side
       reads all three as 0 from the cycle in which the synchronized
       ``CORE_RESET`` bit shows the reset until three ``fclk`` cycles after it
       shows the release.
     - The synchronizer flops have no reset and keep following the counters.
   * - ``STATUS.CORE_RESET``
     - ``clk`` to ``fclk``
     - The source is the top's local reset flop. It falls with the reset, and
       the bit reads 1 within three ``fclk`` cycles.
     - The bit keeps following its source.
   * - ``STREAM_HOLD``
     - ``fclk`` to ``clk``
     - The ``fclk`` side keeps ``CTRL``. The ``clk`` synchronizer has no reset,
       so the core sees the held value as it leaves reset.
     - The ``fclk`` side clears, and the ``clk`` side sees 0 within three
       ``clk`` cycles.

The counters clear late so that a read never decodes a mixture of the old
count and 0. The reset bit and each counter bit cross with at most one ``clk``
period of delay (1.25 ns), and an ``fclk`` edge (2.5 ns period) that meets a
changing bit can resolve either way. The reset bit must therefore lead the
first change of a counter bit by more than 1.25 + 2.5 = 3.75 ns, and four
``clk`` periods (5 ns) give that. At the release, the three ``fclk`` cycles
more let the cleared bits pass their synchronizers before the counters are
read again, and a core reset of at least four ``clk`` cycles leaves 3.75 ns
to spare. A step that is under way when the core enters reset, from a
``tlast`` beat accepted just before it or the pair that leaves the backlog on
that edge, is still counted.

The power-up sequence of the two resets is given in *Dosso-MFM interface*,
section Resets.


Floorplan
=========

The die is a 3:2 rectangle, wider than tall, of 334.098 x 222.75 um. The plan
estimated 330 x 220 um. The height is that of the ingress strip, which spans
the two tile rows and the spine between them, the width is 3:2 of the height,
and the top's east strip takes what is left. The built figures are measured at
the floorplan stage of each level (``make tile-floorplan``, ``make
ingress-floorplan`` and ``make top-floorplan``, the line starting
``floorplan:`` in each log) and in the partitions' abstracts (``make
tile-views`` and ``make ingress-views``). No later stage changes them.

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

The ingress runs the full height of the west side, behind a 4.32 um column of
the top's rows along the die's west edge. That column holds the port buffers of
the lanes and descriptors, one for each port, between their pins on the die's
edge and the ingress's west pins. The ingress's bus ports and its clock sit on its east
edge within the height of the spine, with the scan and test ports north of
them. On its west edge the descriptor pins face the spine, lanes 0 and 1
enter north of it and lanes 2 and 3 south of it, so that the shared logic
takes the middle of the strip and the lanes its ends. The tiles stand in
two rows with their ports on the spine edge. The north row uses the same tile
abstract mirrored about the x axis. The spine is top logic, not a plain
channel, and carries all east-west buses. Over the partitions the top has only
M7, which runs north and south and also lands the power drops. The east strip
holds the drain assembler, its output slice next to the ``m_axis_`` pins, and
the register block above the ``ahb_`` pins.

In the tile only one 84 um macro fits the height. The key and metadata SRAMs
therefore face each other across the compare and window logic, which keeps the
path from registered read data to the write enables short. The value SRAM
stands behind the key SRAM with a pin channel of a few um, and its pins reach
the logic on M5 and M6 over its neighbour. The SRAMs keep their pins on one
vertical edge and block M1 to M4 only. Every tile port is on the spine edge.

Cell area
---------

We took an average cell of about 0.13 um\ :sup:`2` (estimate). About a fifth of
the cells were taken as scan flops (``SDFHx1``, 0.36 um\ :sup:`2`) and the rest
at about 0.07 um\ :sup:`2`, and 0.2 x 0.36 + 0.8 x 0.07 = 0.13. The macros are
16.72 x 84.0 um (256 x 128, 1,404.5 um\ :sup:`2`) and 16.72 x 42.0 um (256 x 64,
702.2 um\ :sup:`2`). Utilization counts standard cells and macros over the core
area, with the flops at their scan size.

The floorplan stage counts the cells of the synthesized netlist with every
flop at the size of its scan twin, before the swap. The tile's 10,583 cells take
1,787.1 um\ :sup:`2`, about 0.17 um\ :sup:`2` a cell, and the ingress's 28,684
cells take 6,485.0 um\ :sup:`2`, about 0.23 um\ :sup:`2` a cell, because 44% of
them are flops (``make tile-floorplan`` and ``make ingress-floorplan``, run 23).

Tile outline
------------

The tile's core holds its cells and SRAMs at 54% utilization. It would be 3:2,
but the 84 um key SRAM needs more height than that, so the SRAM sets the height
and the area sets the width.

========================================== ============================== ==============================
step                                       estimate                       as built
========================================== ============================== ==============================
standard cells                             20,000 x 0.13 = 2,600          1,787.1 um\ :sup:`2`
                                           um\ :sup:`2`
macros, 2 x 1,404.5 + 702.2                3,511.2 um\ :sup:`2`           3,511.2 um\ :sup:`2`
total                                      6,111 um\ :sup:`2`             5,298.3 um\ :sup:`2`
core at 54% utilization                    11,317 um\ :sup:`2`            9,811.7 um\ :sup:`2`
========================================== ============================== ==============================

In the plan the SRAM with a little margin gave a core 84.8 um high and a die
of about 87 um, and the width was taken as 11,317 / 87 = 130 um. As built, a
3:2 core of 9,811.7 um\ :sup:`2` would be 80.9 um high (the square root of
9,811.7 / 1.5), less than the key SRAM's 84.0 um and 0.6 um of clearance. The
height is therefore 84.6 um, rounded up to an even number of 0.27 um rows,
84.78 um. The width is 9,811.7 / 84.78 = 115.73 um,
rounded up to the 0.432 um repeat of the sites and of the M3 and M5 pin tracks,
115.776 um. With 1.08 um margins on each side the die is 117.936 x 86.94 um,
the size in the tile's abstract. Along its width it holds the three macros
(3 x 16.72 = 50.2 um) and the logic, with the pin channel behind the value
SRAM.

Ingress outline
---------------

The plan gave the ingress 22,000 x 0.13 = 2,860 um\ :sup:`2` of cells at a
queue depth of 4, which need 2,860 / 0.52 = 5,500 um\ :sup:`2` at 52%. Over the
full die height of 220 um that is 25 um wide. Each step of depth adds about 700
queue bits (four queues of about 175 bits), or about 1,400 cells with their
read multiplexers. At depth 6 the plan came to about 24,800 cells, and
24,800 x 0.13 / 0.52 / 220 = 28 um.

The strip's height is two tile dies and the spine, 2 x 86.94 + 46.44 = 220.32
um of die (see `Spine`_), which leaves a core of 218.16 um within its 1.08 um
margins. The height is a setting of the ingress's layout, so a change of the
tile's height or of the spine must be carried there by hand. At 52% the
ingress's 6,484.4 um\ :sup:`2` of cells need 12,470.0 um\ :sup:`2` of core, and
12,470.0 / 218.16 = 57.16 um, rounded up to 0.432 um, gives a core 57.456 um
wide. The die is 59.616 x 220.32 um, the size in the ingress's abstract.

The strip is twice the planned width, because 44% of its cells are flops
against the fifth that the plan's average assumed, and because the rehash
buffer grew.

Spine
-----

Each tile's buses are 349 wires. Four tiles make 1,396, and the move bus (166)
and the drain hand-shake (3 used by the top) run between the return router and
the ingress.

============================== ===============================================================
bus                            wires
============================== ===============================================================
request, per tile              173 out of the ingress, 1 credit back
return, per tile               165 out of the tile, 2 credits back
result, per tile               8
move bus                       166 (valid, missed, has_entry, done, tile 2, ctx, key, value,
                               seq, tag)
drain hand-shake               4 at the ingress, of which the top uses 3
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
pin access bring the spine to about 45 um (estimate).

The first placed top had a 44.5 um spine. The busiest of the cuts counted
there carried 1,012 nets (run 09), and with new ingress views the global route
overflowed by 46 tracks in the column where the east tiles' first pins meet the
spine. The spine's usable capacity came out at about 24 tracks per um rather
than 30 (run 10), so the ingress strip, and with it the spine, was made 2.16 um
taller. The ingress's settings now allow 46.44 um for the spine, and the
rounding in the top adds a little (see `Die`_).

Die
---

The height comes from the ingress strip. The ingress is placed 1.152 um above
the die's edge, which is the 1.08 um margin rounded up to 0.192 um, the common
repeat of the M4 and M6 tracks, so that its east pins stay on the top's tracks.
Its north edge is then at 1.152 + 220.32 = 221.472 um. The core from the margin
up to that edge is 220.392 um, rounded up to whole 0.27 um rows, 220.59 um, and
the die is 220.59 + 2 x 1.08 = 222.75 um high.

The tile rows stand on the edges of the core, on a 0.048 um grid. The south
row starts at 1.104 um and ends at 1.104 + 86.94 = 88.044 um. The north row,
mirrored, starts at 221.67 - 86.94 = 134.73 um, rounded down to 134.688 um. The
spine between them is 134.688 - 88.044 = 46.644 um, 0.204 um more than the
ingress's settings allow for, from the rounding.

The width is 3:2 of the die's height, 1.5 x 222.75 = 334.125 um. Less the
margins and rounded down to the 0.054 um site, the core is 331.938 um wide.
Across the die, west to east:

================================ ============ ==================
across the die, west to east     estimate     as built
================================ ============ ==================
margin                           none         1.08 um
port buffer column               none         4.32 um
ingress                          28 um        59.616 um
channel                          8 um         4.536 um
tile column (u_tile0, u_tile2)   130 um       117.936 um
channel                          8 um         4.32 um
tile column (u_tile1, u_tile3)   130 um       117.936 um
east strip                       26 um        23.274 um
margin                           none         1.08 um
total                            330 um       334.098 um
================================ ============ ==================

The layout's settings ask for a 4.32 um port buffer column and 4.32 um
channels, so the ingress starts at 1.08 + 4.32 = 5.4 um and ends at 65.016 um.
The tile columns start on the 0.432 um repeat of their pin tracks, so the west
channel is rounded up to 4.536 um and the other one stays at 4.32 um. The east
strip is what is left, 333.018 - 309.744 = 23.274 um, and the floorplan stops
if it is narrower than a channel. The top floorplan reports exactly these
figures::

  floorplan: die 334.098 x 222.750 um, spine 46.644 um, east strip 23.274 um, channels 4.536 and 4.320 um

The port buffer column came with a buffer on every top-level port, and its 4.32
um were taken from the east strip, which had been 27.594 um.

The estimate was 87 + 45 + 87 = 219 um high, rounded to 220 um, and 3:2 of that
is 330 um wide.

Channels between partitions are plain and at most 12 um wide. The west channel
also carries the clock trunk from the corner down to the spine. The top's logic
was estimated at 10,000 x 0.13 = 1,300 um\ :sup:`2`. As built, its own cells
and taps take about 3,760 um\ :sup:`2` at the floorplan stage, the report's
57,906 um\ :sup:`2` less the partitions' 54,148 um\ :sup:`2`. That is about a
fifth of the 19,074 um\ :sup:`2` of core that the partitions leave (the spine
alone is 46.644 x 240.192 = 11,204 um\ :sup:`2`, the east strip 23.274 x
220.59 = 5,134 um\ :sup:`2` and the port buffer column 4.32 x 220.59 = 953
um\ :sup:`2`). The top is sized by its wires, not its cells.

Pins
----

======================= ====== ============================= =================================
edge                    pins   length, estimate and built    density, estimate and built
======================= ====== ============================= =================================
ingress west            682    220 um, 128 um                3.1 and 5.3 per um
ingress east, at spine  898    45 um, 46.2 um                20 and 19.4 per um on M4 and M6
                                                             (36 tracks per um)
tile, spine edge        365    130 um, 56.6 um between the   2.8 and 6.4 per um on M3 and M5
                               SRAMs
die east (``m_axis_``)  322    220 um, 44.4 um at the        1.5 and 7.2 per um
                               spine's height
die south (``ahb_``)    86     26 um, 14.7 um                3.3 and 5.9 per um
======================= ====== ============================= =================================

The built lengths are the spans of the pins in the partitions' abstracts and
in the routed top (``make top-final``). The ingress's east edge is the densest.
Its pins take about every other track on M4 and M6 over the height of the
spine.


Clocking
========

Both clocks enter at the northwest corner. The top's trunk runs down the west
channel into the spine and east along it to the east strip. Each tile's clock
pin sits on its spine edge and the ingress's at the middle of its east edge.
The farthest tile clock pin is about 320 um of trunk from the corner and the
east strip about 390 um. Partitions build their trees, and the top balances its
branches against the latency in each partition's timing view.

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
the partitions' tree latencies to within 20 ps. As a first estimate we planned
about 250 ps of insertion inside a partition and 345 ps in the top trunk. The
parser and the host writer balance against the same targets on the same spine.

The tile's first tree (run 07) had a latency of 167 to 179 ps, well under the
250 ps planned, and its register clock arrivals spread by 41 ps at the slow
corner. On the signed-off tile the registers' mean arrival is 179.8 ps at SS
and the skew that sign-off reads is 13.5 ps, within the 80 ps limit (run 29). The tree uses a double-width,
double-spacing rule on M5 and M6 for its upper half.

No partition clock tree uses M7, because M7 over a partition is the top's only
signal layer and lands its power drops.


Power
=====

Partitions route signals on M2 to M6 and keep their grid to M6: M1 rails, M2
follow-pins, and M5 and M6 straps that also reach the SRAMs' M4 pins. The top
routes signals up to M7, and its M8 and M9 mesh, with a strap of each rail
every 10.8 um, drops onto the partitions' M6 straps through M7 straps every
5.4 um. The top first had M7 every 10.8 um and M8 and M9 every 21.6 um, which
gave 2.4% of drop at a tile. Sign-off takes each partition's current at the
top as one load, so the drop there is set by how many M7 straps land on it.

Static IR drop is at most 3% on each rail. Since the drops of the two levels
add, the limit is shared as 1% inside each partition and 2% in the top. The
power behind it is sign-off's figure on the throughput run
(``test=workload``) at the typical corner, which must be at most 75 mW for the
block.

Each SRAM counts twice in that figure. The macro's own Liberty view draws
1.345 pJ of internal power on each edge of its clock pin, 2.157 mW when the
macro is clocked in every cycle, plus 0.129 mW of leakage. On top of that,
sign-off adds the 3 mW for a 256 x 128 macro and 2 mW for a 256 x 64 macro
that the limits assume, whatever the activity, 8 mW a tile and 32 mW for the block.
In release 1.1, with every macro clocked in every cycle, the three macros of
a tile came to 15.0 of the tile's 17.7 mW (run 28). The gated macro clocks
of section Bank tile bring a tile's SRAMs to 13.1 mW (run 29). The SRAM views are
typical-only, so every power and IR figure is an estimate. The standard
cells' power comes from the workload's activity on the final netlist.

================  ============  ============  ============  ========================
level             release 1.1   release 1.2   release 1.3   where
================  ============  ============  ============  ========================
``mfm_tile``      17.70 mW      15.57 mW      15.62 mW      sign-off power
``mfm_ingress``   9.25 mW       9.08 mW       8.91 mW       sign-off power
``mfm``, in all   83.51 mW      74.89 mW      74.92 mW      sign-off power
================  ============  ============  ============  ========================

Release 1.3 adds the spare groups, whose own cells draw under 2 uW at any
level. In the ingress's map unit, two clock gates clock the counts that
seldom move:

* the accepted-entry counts, behind a gate that any captured word opens;
* the descriptor sums with the missed-entry and move-insert counts, behind a
  gate that any of their events opens.

The ingress and the top give the slack beyond their setup margins back to
area and power, and the leaves of their clock trees aim at a slew of 45 ps
at the registers, against the libraries' 32.6 ps. The ingress's hold repair
pads only the ends that miss its margin. The release 1.3 column is run 35,
in which the top's own cells draw 3.54 mW.

SLVT cells are at most 32% of all cells, and LVT is not restricted. The built
design uses LVT cells only.


Scan and clock gating
=====================

All registers are scan flops, except the reset synchronizer's stages, which
``test_mode`` bypasses. Chains stay within one partition instance and one clock
domain and hold at most 1,000 flops each. They are stitched by
location after the first global placement. In the RTL all ``scan_out`` bits are
tied to 0.

The top's chains are ordered again once its clock tree is built, because a
shift path between two clock gates' branches needs hold cells unless it
launches from the later branch. Each chain keeps its flops and its last flop,
and the others run gate by gate from the latest mean clock arrival to the
earliest, and within a gate leaf by leaf from the earliest to the latest. The
chain lengths below do not change, and the scan shift test, which simulates
the netlist, needs only the lengths.

The first plan had 8 chains in the ingress and 4 ``clk`` chains in the top,
which hold at most 8,000 and 4,000 flops. The built ingress and top have more
flops than that (run 06), so the ingress has 14 chains and the top 10 on
``clk``.

================ ============ ======================= ================================
level            chains       top ``scan_in`` bits    flops a chain, measured
================ ============ ======================= ================================
``u_tile0``      6            ``[5:0]``               462 or 463
``u_tile1``      6            ``[11:6]``              462 or 463
``u_tile2``      6            ``[17:12]``             462 or 463
``u_tile3``      6            ``[23:18]``             462 or 463
``u_ingress``    14           ``[37:24]``             914 or 915
top, ``clk``     10           ``[47:38]``             789
top, ``fclk``    1            ``[48]``                172
================ ============ ======================= ================================

Tile *k* uses bits ``[6k +: 6]``, the ingress ``[24 +: 14]``, the top's ``clk``
chains ``[38 +: 10]`` and its ``fclk`` chain bit 48, 49 bits in all.
``scan_out`` uses the same bit numbers. The chain lengths are those of the
scan stitching of release 1.3 (run 33), spare flops included. The
ingress's 12,775 flops and 33 spare flops over 14 chains come to 914 or 915
a chain, under the limit.

Each enabled register bank goes through ``mfm_clock_gate``, with ``scan_en`` on
its test enable. The SRAM wrappers hold the macros' chip enable low in
``test_mode`` so that scan shift cannot write them. Each SRAM wrapper also
gates its macro's clock through ``mfm_clock_gate``, with ``scan_en`` or
``test_mode`` on the test enable, so that the macro clock runs in scan shift
and test mode.


Spare cells
===========

Every level carries spare cells, so that a late change can be taken in
metal alone once the base layers are fixed. A fix of that kind needs a
register (a state bit the logic lacks), a few gates to decode or gate a
signal, a 2:1 select to hold or choose a value, a buffer or delay cell to
repair a hold miss, and the constants 0 and 1. One spare group holds one of
each, twice where a decode usually needs two.

=============  =============================  =====  ==========================================
role           cell                           count  use in a change
=============  =============================  =====  ==========================================
flop           ``SDFHx1``                     1      a state bit, on a scan chain
inv0, inv1     ``INVx1``                      2      polarity, and the select's other leg
nand0, nand1   ``NAND2xp5``                   2      decode and gating
nor0, nor1     ``NOR2xp33``                   2      decode and gating
select         ``AO22x1``                     1      2:1 select, or a hold mux on the flop
buffer         ``BUFx2``                      1      a long wire, or a load split
delay          ``HB1xp67``                    1      a hold repair
one, zero      ``TIEHIx1``, ``TIELOx1``       2      constants, and the ties of the spares
=============  =============================  =====  ==========================================

A group is 3.83 um wide in one row (1.03 um2). The gates' inputs are tied to
the group's ``TIELO`` and their outputs are left open, so a spare gate draws
only leakage. A change that takes a gate moves its inputs off the tie in
metal.

Groups are placed on a grid over each level's core, and each grid point
takes the nearest free row place within half a pitch. No group stands
inside an SRAM's or a partition's halo or in a placement blockage, or within
4.32 um of an edge that holds pins, where the port buffers go. A point with
no such place is dropped, so the groups follow the rows between the macros
and the logic. The spare stage runs between the floorplan and global
placement, finds all of this by query, and fixes the groups in place. Later
stages then place the logic around them, repair and sizing leave the gates
and ties alone (``dont_touch``), and no stage moves a fixed cell.

The pitch is chosen so that every register and gate of the level has a
complete group within a stated Manhattan distance. Buffers, inverters, delay
and tie cells are not counted, since a change joins logic, not repeaters.
The floorplan check holds the count, the ties and this distance on the
placed level.

=================  ======  ======  ===========  ==========  ============  ============
level              pitch   groups  spare cells  share of    reach,        reach,
                                                synthesis   stated        placed
=================  ======  ======  ===========  ==========  ============  ============
``mfm_tile``       20 um   14      169          1.6%        25 um         23.4 um
``mfm_ingress``    20 um   33      397          1.4%        25 um         19.7 um
``mfm``            24 um   29      353          2.4%        35 um         32.1 um
=================  ======  ======  ===========  ==========  ============  ============

The spare cells count in the sign-off utilization and power like any other
cell, and the run records give each level's utilization with and without
them.

Spare flops and their clock
---------------------------

A spare flop clocked in every cycle would draw about 0.85 uW, and the
block's power goal leaves too little for that at four tiles. The spare flops
of neighbouring groups therefore share a spare clock gate (``ICGx1``), up to
20 groups a gate in the tile and 40 in the ingress, where one gate serves
them all, and 6 at the top, where the groups spread over 330 um and one gate
put 118 ps of skew into the top's tree. A gate placed in every group added
21 tree buffers and 64 uW to each tile. Each spare gate's test enable is
``scan_en``, so the spare flops shift with their chains. One of its flops
closes it in functional mode: that flop's data is tied high and its QN
drives the gate's enable, so the first clock edge after scan shift or
power-up stops the spare clock. An enable tied to a constant would leave the
spare flops unclocked in timing analysis and the flop after each of them on
its chain with an unconstrained scan input.

Each spare flop sits on a scan chain of its level and clock domain, and the
spare flops close each chain, after every register of the logic. A change
that takes a spare flop therefore keeps the chain and the shift test whole,
and no register of the logic reads a spare's output, not even at its scan
input, which equivalence would otherwise have to follow. A change takes a
spare flop off its spare clock and hangs it on the gated clock that its
logic needs, which adds one sink to that branch of the tree. The spare
flops have no reset pin, so a change that needs a reset builds it from the
spare gates in the data path.

Spare flops exist for ``clk`` only. A change on ``fclk`` has no spare
register within reach.



Port budgets
============

Top-level ports
---------------

The budgets of the top-level ports are those of *Dosso-MFM interface*. Inside
the block they are split between the top and the ingress. The lane and
descriptor pins face the ingress's west edge across the port buffer column (see
`Die`_). The top's share of an input holds its port buffer, the wire to the
ingress pin and the offset between the top's registers, from whose mean the
external delay counts, and the ingress's registers. The ingress takes the rest
(see `Partition boundaries`_).

================ ================= =============== ===============
port             external delay    top's share     top's share
                                   ``func``        ``shift``
================ ================= =============== ===============
``laneN_*``      550 ps            90 ps in,       1,000 ps
                                   50 ps ready
``desc_*``       500 ps            100 ps in,      1,000 ps
                                   50 ps ready
================ ================= =============== ===============

``m_axis_*`` is driven from the top's output slice and has
1,250 - 600 - 40 = 610 ps from its flops to the pins. The AHB ports have
2,500 - 1,100 - 75 = 1,325 ps in the register block. The scan ports are quiet in
``func`` and keep 40% of the period outside (500 ps on ``clk``, 1,000 ps on
``fclk``), and in ``shift`` every port has 40% of the 10 ns period (4 ns)
outside.

Partition boundaries
--------------------

Each partition output comes straight from a flop and each input goes into a
flop with at most a gate or two in front. The ingress registers its results,
credits and ``drn_done`` on arrival, and a tile's request bus goes straight into
its FIFO entries. A boundary path therefore runs from a flop in one level to a
flop in the other, through one partition's port.

Every port delay in a partition's constraints counts from the mean clock
arrival of the partition's own registers. Up to placement the clock is ideal
and the mean is the clock edge itself. The clock tree stage reads the
constraints again once the tree is built, and so do routing, finishing and the
views, so that from then on each delay counts from the register whose clock
arrives nearest the mean. On the routed partitions sign-off reads that mean
at 179.8 ps in the tile and 268.9 ps in the ingress at SS (run 29). The top's
tree is balanced against these latencies, which the timing views carry.

A spine input comes from a register in the top: a spine stage, a credit
register of the return router, a register of the drain path or the core reset's
last stage. We planned about 60 ps for its clock to output and about 250 ps for
the buffered wire over up to half the spine, and gave it 500 ps outside, 40% of
the period. The remaining 190 ps cover the offset between the top's clock and
the partition's mean, at most 20 ps by the targets in `Clocking`_, and detours.
An output is needed 500 ps before the edge at its spine register, for the same
wire and that register's setup. The partition keeps 1,250 - 500 - 40 = 710 ps
between its pin and its register either way. The plan had given each partition
400 ps of the path and the top 710 ps.

The lanes and descriptors reach the ingress from the die's west pins through a
port buffer each. Their inputs in the ingress have 640 and 600 ps outside, the
top's external delay and its share of 90 and 100 ps, and keep
1,250 - 640 - 40 = 570 ps and 610 ps inside, which the ingress's first stage,
a register behind at most a gate, does not come near. The readies are needed
600 and 550 ps before the edge, the external delay and 50 ps for the port
buffer, since they leave from the ingress's flops with no clock offset to
cover on the top's side.

The scan ends take 800 ps outside in ``func``. The top joins them to its own
scan ports, which keep 500 ps outside themselves, through a port buffer and
in places more buffers, so the top's buffers, wires and clock offset come on
top of those 500 ps. The chains are quiet in ``func`` (``scan_en`` held at 0),
and a scan end leaves or enters a flop directly, so the partition needs little
of the rest. ``scan_en`` and ``test_mode`` are held, at 0 in ``func`` and at
1 in ``shift``, and have no delay.

In ``shift`` the clock period is 10 ns. The spine ports keep 40% of it outside
(4,000 ps), which leaves 5,960 ps inside. The ports that the top joins to its
own ports, the lanes, the descriptors, their readies, the scan ends and the
core reset, whose own delay is already 4,000 ps before the top's buffers, take
half the period (5,000 ps) and leave 4,960 ps inside. Every minimum delay is
0, the inputs are driven by a ``BUFx4_ASAP7_75t_L`` and the outputs load
4 fF. The sign-off configuration of each partition states the same budgets, in
ns in ``func`` and as a share of the period in ``shift``, and
``flow/port_budgets.txt`` gives them to the boundary check.

The tables give the maximum delay outside each partition. The last two columns
are measured in the routed top by ``make port-budgets``, which times the top
with the partitions' timing views, one session for each mode and corner, and
fails when the top needs more than a group's budget at any partition pin. For
an input the figure is the time from the partition's mean clock edge to the
latest bit of the group at the pin. For an output it is the time that the top
needs between the pin and the next mean edge. The partition's mean edge in the
top is the late clock arrival at its clock pin plus its own mean given above.
The partition's own part is checked by its sign-off run against the same
budgets, so the two parts add up to the period less the uncertainty. The
figures are at SS, in ``func`` and in ``shift``, on the routed top of run 23,
whose layout is that of run 22.

``mfm_tile``:

============================================= ====== ========= ========= ========= =========
ports                                         dir.   ``func``  ``shift`` top,      top,
                                                                         ``func``  ``shift``
============================================= ====== ========= ========= ========= =========
request bus, ``req_*`` but ``req_credit``     in     500 ps    4,000 ps  363.6 ps  280.2 ps
``req_credit``                                out    500 ps    4,000 ps  191.1 ps  189.2 ps
return bus, ``ret_*`` but the two credits     out    500 ps    4,000 ps  156.3 ps  154.4 ps
``ret_drain_credit``, ``ret_move_credit``     in     500 ps    4,000 ps  238.8 ps  240.6 ps
result bus, ``res_*``                         out    500 ps    4,000 ps  204.9 ps  203.1 ps
``rst_n``                                     in     500 ps    5,000 ps  448.0 ps  4,465.8 ps
``scan_in``                                   in     800 ps    5,000 ps  648.1 ps  4,133.6 ps
``scan_out``                                  out    800 ps    5,000 ps  530.8 ps  4,045.4 ps
``scan_en``, ``test_mode``                    in     held at 0 held at 1
============================================= ====== ========= ========= ========= =========

``mfm_ingress``:

============================================= ====== ========= ========= ========= =========
ports                                         dir.   ``func``  ``shift`` top,      top,
                                                                         ``func``  ``shift``
============================================= ====== ========= ========= ========= =========
``laneN_valid``, ``laneN_data``               in     640 ps    5,000 ps  615.2 ps  4,064.9 ps
``laneN_ready``                               out    600 ps    5,000 ps  559.7 ps  4,010.0 ps
``desc_valid``, ``desc_data``                 in     600 ps    5,000 ps  556.8 ps  4,056.5 ps
``desc_ready``                                out    550 ps    5,000 ps  507.5 ps  4,007.8 ps
request buses, ``reqN_*`` but ``reqN_credit`` out    500 ps    4,000 ps  172.9 ps  156.8 ps
``reqN_credit``                               in     500 ps    4,000 ps  193.1 ps  209.2 ps
result buses, ``resN_*``                      in     500 ps    4,000 ps  230.2 ps  246.3 ps
move bus, ``mv_*``                            in     500 ps    4,000 ps  259.3 ps  168.0 ps
``drn_valid``, ``drn_ctx``, ``drn_overflow``  out    500 ps    4,000 ps  289.6 ps  273.5 ps
``drn_done``                                  in     500 ps    4,000 ps  392.0 ps  408.1 ps
``rst_n``                                     in     500 ps    5,000 ps  433.3 ps  4,465.4 ps
``scan_in``                                   in     800 ps    5,000 ps  772.4 ps  4,272.1 ps
``scan_out``                                  out    800 ps    5,000 ps  623.0 ps  4,123.3 ps
``scan_en``, ``test_mode``                    in     held at 0 held at 1
============================================= ====== ========= ========= ========= =========

Every group is within its budget at SS and at FF in both modes. The closest
are the lanes, with 24.8 ps left (``lane3_data[92]``), the ingress's scan
inputs with 27.6 ps (``scan_in[0]``), the lane readies with 40.3 ps, the
descriptors and their ready with 42.5 to 43.2 ps and the tile's core reset
with 52.0 ps, all in ``func`` at SS. The core reset comes closest among the spine
ports because one register drives it to all five partitions. In ``shift``
parts of the spine are quiet: the request and move buses have no arrival, and
the return and request buses are captured nowhere, since the clock gates hold
their registers, and the budget table lets the top leave those groups untimed
in that mode.

How the split was derived. On the routed top of run 14, with the earlier
split, the lanes and descriptors took 53 to 57 ps of the top's 50 ps: the port
buffer and its wires took 28 to 34 ps and the clock offset between the top's
and the ingress's registers 19 to 26 ps. The 50 ps had been set when these
ports met the ingress on bare wires. The scan ends reached 737.4 ps against
500. The new shares keep about 35 ps of margin over those figures on the
top's side, and the ingress's own run still meets on these inputs with the
smaller inside share. In ``shift``, the ports that pass the top's own 4,000 ps
port delay through its buffers could not fit into 4,000 ps at the partition,
and now have 5,000.

Because each delay counts from the mean, a port register whose clock arrives
far from the mean uses part of the budget. Sign-off holds every port
register's clock within 62.5 ps of the mean in ``func``, and the tile's are
within 5.7 ps (tile sign-off, run 12). The rest of the skew between the levels
is covered when the top is timed with the partitions' timing views, and by flat
timing of all levels with extracted parasitics.

Timing at placement
-------------------

All figures are at SS with 5% derates (10% on the SRAMs), the specification's
uncertainty, scan flops and clock gates in.

======================================== ===================== =====================
level and stage                          worst setup slack     source
======================================== ===================== =====================
tile, detailed placement                 +166 ps               run 04
tile, after its clock tree               +148 ps, hold +6 ps   run 07
ingress, detailed placement              +73.1 ps              run 11
top, detailed placement                  +297.7 ps             run 11
======================================== ===================== =====================


Verification
============

This specification and a transaction-level reference model of the whole block
came before the RTL. The model also counts SRAM port accesses, and its port
report gives the figures of `SRAM port budget and throughput`_. Before the
tile's RTL, two small Murphi models checked the tile's probe pipeline with its
window and recirculation, and the message protocol of insert, move and drain
between the ingress and the tiles, for ownership, data, order and deadlock
(``make model``, described in *Protocol models*).

The self-checking top-level testbench is written from this specification and
the interface, independently of the RTL, and is checked against the model. Sign-off's bench check runs its twelve runs on the top, and all of them
pass.

====================== ==================================================================
run                    covers
====================== ==================================================================
``test=workload``      throughput workload, FIGURE ``entries_per_kcycle``, activity for
                       power
``test=distinct``      back-to-back maps of 384 distinct keys, FIGURE
                       ``distinct_entries_per_kcycle``
``test=last_wins``     sequence numbers out of arrival order, equal numbers, collisions
                       on one bucket, the window, one key under twenty tags, empty,
                       single-entry and split-descriptor maps, both contexts at once
``test=growth``        growth at each size with one bank skewed, a bank full at 64
                       buckets, uniform growth with resends
``test=backpressure``  growth under full lanes while the stream is held, then toggled
``test=limit``         400, 385 and 384 distinct keys, and 380 keys resent across the
                       last doubling
``test=near_limit``    two long messages over 383 keys, FIGURE
                       ``near_limit_entries_per_kcycle``
``test=skew``          back-to-back maps on one context that end as they double, with
                       skewed lanes, and the order of maps and descriptors of both
                       contexts around a drain
``test=core_reset``    core reset alone in mid-traffic, registers through it
``test=fabric_reset``  fabric reset alone, with an access in the first cycle after it
``test=registers``     every register, byte and halfword writes, unmapped offsets,
                       transfers that are not taken, ``STREAM_HOLD`` on held maps
``test=random``        random mix of both contexts, stream back-pressure and holds
====================== ==================================================================

The latency test measures the edges from a lane port to the first SRAM access. The
port probe runs the bench's runs with checks that need the design's inside:
the hash of every lane and rehash word, the tile and bucket of every insert,
and the placement of every map as it starts to drain.
The layout flow checks each level's constraints, the equivalence of the placed
netlist with the RTL, and the floorplan and scan chains. The scan shift test
shifts through every chain of a stitched netlist, and a four-state run checks
that every control output is known after reset.

Surviving mutants
-----------------

Sign-off's mutant check draws its mutants from the RTL of each level and runs
each of them through this bench at the top. The draw is fixed. On commit
d2abc33, with the tile's own SRAM and occupancy enables of release 1.2, the
bench caught 26 of 30 at the tile (19 of 20 in control logic), 28 of 30 at
the ingress (20 of 20) and 29 of 30 at the top (20 of 20). We found no case
for the eight survivors, because none of them changes a map, the order of
maps or a register at the top's ports under the traffic that *Dosso-MFM
interface* allows. The table gives our reasoning for each one. It comes from
reading the RTL and is not a proof. A survivor that moves only the cycle in
which a map leaves cannot be caught against this specification, since it
fixes no drain latency.

.. list-table::
   :header-rows: 1
   :widths: 9 33 58

   * - mutant
     - change
     - why no test at the ports sees it
   * - tile 1
     - Row 190 of the occupancy bitmap is cleared by a move-read of row 158
       instead of its own (``mfm_tile_occupancy``, bit 5 of the row constant
       in the clear compare).
     - Row 190 is bucket 62 of context 1, region 0. Region 0 holds only 8 or
       32 buckets, so its buckets 32 to 63 are never written, and their
       occupancy stays 0 whether it is cleared or not.
   * - tile 11
     - The metadata SRAM's chip enable ignores ``test_mode``.
     - It matters only for an SRAM access in ``test_mode``, and the ports
       carry no traffic there. The bench's test-mode resets raise
       ``test_mode`` a cycle before ``rst_n`` falls, and a row written in
       those cycles is freed by the reset. A slot is read only while its
       occupancy bit is set, and only a write of all three SRAMs sets it.
   * - tile 20
     - A drain request leaves the tile's FIFO while the drain sequencer is
       still busy (``drain_busy`` stuck at 0 in ``dispatch_drain``).
     - The ingress sends a drain request only when no ``drn_done`` is
       outstanding. The previous map's ``tlast`` needs the ``done`` beat of
       every tile, which comes after the sequencer's last row grant has ended
       its busy state.
   * - tile 28
     - A decision-stage write to the row of a pending move-read is missed for
       buckets 0 to 31 (bit 5 of ``move_row_next`` stuck at 1 in
       ``move_sets``).
     - A move-read reads the old region at 8, 16 or 32 buckets, and the
       rehash engine starts only once no insert to that region is in flight.
       During the rehash every insert goes to the new region, so no write
       meets a pending move-read row, and buckets 32 to 63 of the old region
       never occur.
   * - tile 95 (control)
     - The key SRAM is enabled in every cycle (``~override & (sched_read |
       grant_fast_add)`` stuck at 1 in ``key_enable``).
     - The extra accesses are reads whose data no register takes, and
       replace writes of a key row, which write back the key that the row
       already holds, since a replace matched that key. Only the macro's
       power changes.
   * - ingress 4
     - The final flag of rehash buffer slot 5 is never set.
     - A missed entry stored in slot 5 after its map was sealed is probed once
       more as replace-only instead of being dropped. A sealed map adds
       nothing, so the probe misses again and the entry is dropped once it
       lands in another slot. The map's pairs and overflow flag are as
       before, and only the cycle in which it can drain moves.
   * - ingress 16
     - The rehash engine's done term no longer needs the engine to be active.
     - The term is read only for a context in the move state, and a context
       is in that state exactly while the engine is active for it, because
       the engine's start and done set and clear both in the same cycle.
   * - top 2
     - Tile 1's drain sequencer does not mark the last row when it is below
       bucket 19 (bit 19 of ``row_used`` stuck at 1 in ``first_only``).
     - The sequencer then offers one more row, empty and with ``done``, so
       tile 1's ``done`` beat comes one row grant later. The assembler skips
       beats without an entry, so every map keeps its pairs and beats, and its
       ``tlast`` beat leaves a few cycles later.
