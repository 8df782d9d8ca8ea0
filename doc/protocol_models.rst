Protocol models
===============

Two Murphi models check the block's protocols against the rules the RTL is
built on. ``murphi/protocol.m`` follows the messages between the map
controller, the top and the tiles. ``murphi/tile_pipeline.m`` follows one
tile's probe pipeline edge by edge, with the signals of ``mfm_tile``. Both
are checked with Rumur at the smallest size at which requests collide, and
both check ownership, data, order, credits and deadlock. ``make model``
builds and runs them outside CI (``murphi/model.mk``). It installs the
``rumur`` package if it is missing, compiles each verifier with
``cc -O2 -mcx16 -pthread``, runs it on two threads with a limit of five
minutes, and fails if a model reports an error or runs out of time.

Message model
-------------

The model holds the map controller of both contexts (state, active region,
count, results outstanding per region, MISSED results whose entries are still
on their way, seal and overflow flags), the one rehash engine shared by the
contexts, the rehash buffer with its reservations, the request credits and
tile input FIFOs, the tiles' rows and drain engines, the top's drain and move
FIFOs with their per-kind credits, the move merge, and the drain assembler
with its output slice and a consumer that may hold back. Any message that
arrives in a state that does not expect it fails an assertion, for example a
move beat for a context that is not moving or a drain beat after its tile's
done.

The map controller follows ``mfm_ingress_map``:

* A normal insert counts as added until its result says otherwise. A moved
  entry stays in the count from its first insert, so a move-insert adds
  nothing and only a non-ADDED result of one lowers the count. Replace-only
  probes are not counted, and the result bus carries their ``replace_only``
  bit so their results leave the count alone.
* A map grows when its count reaches the threshold while it still has
  entries to come. New inserts go to the new region at once, the engine
  starts when the old region has no insert in flight, and each move-read goes
  out against two reserved buffer entries. After the rehash, a map at its
  limit settles until nothing is in flight.
* A lane entry goes as a normal insert while the map has room. At the limit
  in the last region, and only while the context fills, it goes as a
  replace-only probe against one reserved entry, and it keeps room for a
  move-read the engine is waiting to issue. During a rehash or while the
  count settles it waits at its lane.
* A replace-only probe that finds its key frees its reservation on the
  result. A miss comes back on the move bus into the reserved entry and
  waits there. It goes back as a normal insert when the map has room again.
* A map is sealed when its count is exact at the limit: the context fills,
  nothing is in flight and no missed entry is on its way. A missed entry
  stored before the seal is probed once more as replace-only, and one stored
  after it is dropped with the overflow flag set.
* A map drains when it has ended, the context fills, nothing is in flight and
  no missed entry waits in the buffer.

A tile handles each request in one step, so the pipeline's own timing is left
to the second model. The three maps race their entries in every order. Map 0
on context 0 holds key 0 with sequence numbers 1 and 3, key 1 with 1 and 2,
and key 2, so it has three keys against a limit of two. Map 1 on context 1
holds keys 0 and 1, and map 2 follows map 0 on context 0 with key 1 alone.
Keys 0 and 1 share a bucket of tile 0 in both regions, key 2 is on tile 1.

.. list-table:: Sizes of the message model
   :header-rows: 1

   * - item
     - model
     - design
   * - tiles, contexts
     - 2, 2
     - 4, 2
   * - buckets per tile and region, slots per bucket
     - 2, 2
     - 8 to 64, 2
   * - tile input FIFO and request credits
     - 2
     - 6
   * - return credits per kind, router FIFO per kind
     - 2, 2
     - 4, 4
   * - rehash buffer
     - 2 entries
     - 24 entries
   * - growth threshold, map limit
     - 1, 2 entries
     - 75% of capacity, 384
   * - sizes
     - region 0, then one doubling into region 1
     - 8, 16, 32, 64

The threshold of one entry lets a map grow and still reach its limit with a
duplicate key in the new region, which the seal needs to be tested.

Properties of the message model:

* Every entry is in exactly one place (a tile row, a FIFO, the rehash buffer,
  the assembler) while it is live, and nowhere once it is replaced, kept,
  dropped or streamed.
* A streamed value is the last by sequence number of its key in its map, no
  key is streamed twice, and every key of the map is streamed. A map with more
  distinct keys than the limit streams exactly the limit and is flagged, and
  no other map is flagged.
* Maps stream in the order in which they ended, ``tlast`` comes after every
  entry of the map, and an empty ``tlast`` beat only ends an empty map.
* The credit loops balance, the buffer never holds more than its size with
  its reservations, no region holds a key twice, a sealed map holds exactly
  the limit, and the old region is empty when a rehash ends.
* No reachable state is without an enabled rule until every map has streamed,
  and from every reachable state all maps can still stream.

Pipeline model
--------------

One rule fires per clock edge of one tile, with the request bus, the top's
pops of each return kind and the credits as its free inputs. Every signal of
the cycle is worked out from the registers first, as in ``mfm_tile``, and the
registers are then written. The model holds the spine register, the input
FIFO with the occupancy of its head looked up a cycle ahead, the read stage,
the decision stage with its registered row, the pending move-read with its
copy of the row's slots, the drain sequencer with its copy of the region, the
occupancy bitmap, the SRAM rows, the return register with room for a second
beat, the top's FIFOs and the per-kind return credits. The SRAM rows keep
stale slots after a move-read or drain, and only the bitmap says which slots
are valid.

The pipeline has three stages. A granted operation has its row address at
the SRAM in the grant cycle, its data is registered at the end of the read
cycle, and it decides in the third. The scheduler gives the port in this
order:

#. The decision stage's write of a merged row, or the read of the next bucket
   for a probe that recirculates. Either takes the port in the decision cycle
   over whatever was granted.
#. The pending move-read, once no probe in the read stage is on its row, its
   return credits are free and the return register has no second beat due.
#. Drain reads and new probes, taking turns when both are ready. A drain read
   waits on the window like a move-read.

A new probe whose row matches the probe in the read stage does not read the
SRAM. When its data is registered it takes that probe's merged row and new
occupancy from the decision stage. A recirculated probe does the same when
the probe in the read stage is on its next bucket. A probe whose home bucket
the head lookup shows empty writes slot 0 at the grant without a read, and
its result leaves the decision stage two edges later with all the others. A
replace-only probe on an empty home bucket misses the same way. A full row
takes two cycles of the return register, so the grant after it gives no beat
and no replace-only probe may be in the read stage when it is granted.

Five inserts go to region 0 (keys 0 and 1 twice, key 0 at sequence numbers 1
and 3, key 1 at 2 and 3 with the second one replace-only, key 2 at bucket 1).
Bucket 1 starts with one or two entries, so probes recirculate in both
directions and a full region drops key 2. Bucket 0 holds a stale slot of key
0 with the newest sequence number, left by an earlier map. Region 1 stands
for the other context's map, with two rows of one entry, one full row or
nothing, and is drained while the probes run. The two move-reads of region 0
come last, once every insert has its result, as the map controller sends
them.

Properties of the pipeline model:

* A probe decides on a row whose valid slots and occupancy equal the row in
  the SRAM and bitmap at that edge, so no decision uses a stale row. The
  design's own assertions are checked too: a forwarded row is in the decision
  stage, and no row is written while its read is in the read stage.
* The value left for each key is the newest of its accepted entries, and
  every accepted key comes back from the move-reads exactly once.
* Every entry is in exactly one place (FIFO, stage, SRAM row by the bitmap,
  drain sequencer, return register) while it is held.
* The request credits and both kinds of return credits balance, a credit is
  never reserved twice, and neither the tile FIFO, the return register nor
  the top's FIFOs overflow.
* From every reachable state all requests can complete.

Results
-------

Measured with ``make model`` on two threads.

.. list-table::
   :header-rows: 1

   * - model
     - state size
     - states
     - rules fired
     - check time
   * - message protocol
     - 576 bits
     - 506,835
     - 1,602,154
     - 61 s
   * - tile pipeline
     - 325 bits
     - 547,640
     - 1,425,422
     - 55 s

Generating and compiling both verifiers takes about 21 s more, and the whole
``make model`` took 2 min 18 s. Both models pass on the rules of the RTL, so
there is no counterexample against the design as built. To see that the
checks can fail, we also ran copies of the models with one rule broken each.

.. list-table:: Checks seen to fail on broken copies
   :header-rows: 1

   * - model
     - broken rule
     - failing check
   * - message
     - newer arrival wins instead of newer sequence number
     - streamed value is not the last by sequence number
   * - message
     - move-read leaves its row valid
     - entry in exactly one place
   * - message
     - move credit not returned on a pop
     - credit loops balanced
   * - message
     - move-read issued without reserved buffer entries
     - reservations exceed the buffer (range check)
   * - message
     - drain started while the rehash runs
     - move beat for an idle or draining context
   * - message
     - missed entry stored before the seal dropped after it
     - streamed value is not the last by sequence number
   * - message
     - replace-only probe keeps its reservation after a hit
     - deadlock
   * - message
     - map sealed with inserts in flight
     - streamed value is not the last by sequence number
   * - message
     - replace-only probes while the context moves
     - deadlock
   * - message
     - quiet context with a missed entry on its way
     - move beat for an idle or draining context
   * - message
     - drain started with missed entries in the buffer
     - ``tlast`` before every entry of the map
   * - message
     - assembler sends a full beat at once
     - empty ``tlast`` beat after data
   * - pipeline
     - no forwarding from the decision stage
     - row written under a read, and with that assertion taken out,
       decision on a stale row
   * - pipeline
     - head lookup kept when its row changes
     - entry in exactly one place
   * - pipeline
     - move-read leaves the row's bitmap bits set
     - entry in exactly one place
   * - pipeline
     - replace-only probe that hits keeps its move credit
     - return credits balanced
   * - pipeline
     - drain read granted beside a replace-only probe in the read stage
     - return register taken twice

Three broken copies pass, and we expected them to. Without the settle after
a rehash, and without the room kept for the engine's move-read, the message
model still passes, because its counts are exact at issue and its buffer
holds two entries. Both rules are there for the design's latencies and its
throughput. A move-read that ignores the window passes in the pipeline
model, because the map controller sends move-reads only after the old region
is quiet, so no probe is near them.

Cover assertions in scratch copies showed that these cases are reached. In
the message model: replace-only probes that hit and that miss, missed entries
stored before and after the seal, a missed entry back as a normal insert, a
missed entry probed once more and one dropped, the seal, a settle after a
rehash, a move-insert that is not added, a context waiting for the engine, a
replace-only probe held off for the engine, normal inserts during a rehash,
an empty move row, a lone done beat, two maps waiting to drain, and a sealed
map streaming with its flag. In the pipeline model: every outcome after a
read, a fast add and a fast miss, probes and recirculations taking their row
from the decision stage, forwarded probes that replace and that keep, a
forward into a row with a stale slot, recirculations reading the SRAM, grants lost to a write or a
recirculation, a replace-only hit giving back its credit, drain reads and
probes taking turns, a lone done, two-beat rows with a replace-only probe
held back, a dropped head lookup and a full input FIFO.

Four cases are not reached at these sizes: a map of three or more pairs in
the message model, and in the pipeline model an empty move row, a slot set in
a row whose move-read is pending, and a drain read waiting for its return
credits.

Findings and decisions
----------------------

The first nine findings below were counterexamples of a model that
followed an earlier rule, and the models carry the decided rule. The last
three are rules of the RTL that the models took over and now check. Where the
RTL settled a rule, the entry says so. Each case is named with the bench run
of ``tb/mfm_tb.sv`` that covers it, or the entry says that no run aims at it.

**Moved entries waiting in the rehash buffer were not counted.** The old
count lost an entry when its move beat arrived and gained it only at its
move-insert. Trace: keys 0 and 2 of map 0 are added and the map grows. While
key 2 waits in the buffer the estimate reads 1, below the limit of 2, so key
1 goes in as a normal insert and the map ends with three keys against a limit
of two. Decision, settled by the RTL: the count is kept per context, a moved
entry stays in it from its first insert, and only a non-ADDED result of a
move-insert lowers it. Bench: ``limit`` (maps ``keys400`` and ``keys385``
come back to back on all four lanes, so that their count nears the limit
while the doubling to 64 buckets may still be moving entries).

**Replace-only probes were not counted, but every non-added result lowered
the count.** Trace: map 0 holds keys 0 and 1 after its rehash, key 2 goes
replace-only and misses, its MISSED result lowers the estimate to 1, and the
missed entry is then sent again as a normal insert and added. Three keys are
streamed without the overflow bit. The first decision was to count every
insert. Decision, settled by the RTL: the result bus carries the request's
``replace_only`` bit, replace-only probes are not counted, and their results
leave the count alone. Bench: ``limit`` (``keys400``, whose resends of stored
keys come after the map is full) and ``near_limit``.

**A replace-only probe that found its key freed nothing.** Trace: map 0 is
at the limit, the replace-only probe for key 0 replaces, its reserved entry
is never freed, and the context never drains. The first decision was a
missed beat with ``has_entry`` = 0 for every replace-only probe. Decision,
settled by the RTL: the ingress frees the reservation on a non-MISSED result
with the ``replace_only`` bit, and the tile sends a beat only for a miss and
gives its reserved move credit back otherwise. Bench: ``limit`` (``keys384``
with resends must drain with 384 pairs and no flag) and ``near_limit``.

**Replace-only probes during a rehash deadlock the rehash buffer.** Trace:
map 0 adds keys 0 and 1 and grows. While the rehash waits for its first
move-read, key 2 and key 0 (sequence 3) go replace-only. Both miss, since key
0 is still in the old region, and their two entries fill the buffer, so the
move-reads never find two free entries. Decision, which the RTL follows: an
entry that would go replace-only waits at its lane while the context moves or
settles. Bench: ``limit`` (``keys400`` and ``keys385``, as above).

**Two missed entries blocked each other.** The earlier rule dropped a missed
entry only with an exact count, at the limit, and no other missed entry
pending. Trace: map 0 holds keys 1 and 2 at the limit, both entries of key 0
miss, each sees the other pending, and the two are sent back and forth for
ever. Dropping every missed entry once the count is exact is also wrong.
Trace of that rule: map 0 grows after key 1 at sequence 1 and moves it. Key 1
at sequence 2 follows as a normal insert and key 0 at sequence 3 as a
replace-only probe, since the count is at the limit. Key 1 replaces, the
count falls to 1, and key 0 at sequence 1 goes in as a normal insert behind
the probe, which misses. The map is sealed with keys 0 and 1, the waiting
newer entry of key 0 is dropped, and key 0 streams with sequence 1. This
broken rule is the fault check above. Decision, settled by the RTL: a
missed entry waits in the buffer and goes back as a normal insert while the
map has room. Once the map is sealed, an entry stored before the seal is
probed once more as replace-only, and a miss stored after the seal is dropped
with the overflow flag set. Bench: ``limit`` (``keys400`` resends keys that
were left out, so such a key misses twice). No run sends both copies of a new
key together at the limit, and no run aims at the second trace, a newer copy
arriving ahead of an older one of the same key at the limit while resends are
still in flight. ``random`` swaps sequence numbers in maps of up to 420
entries and can reach both only by chance.

**A drain could start with a missed entry still on its way.** Trace: the
last result of map 0 arrives, the drain starts, and the missed beat then
reaches a draining context. Decision, which the RTL follows: a context is
quiet only when its results and its missed entries on the way are all in, and
it drains only with no missed entry in the buffer. Bench: ``limit``
(``keys385``, whose last keys miss, followed at once by ``keys380`` on the
same context). No run forces the missed beat to be the last message of the
map.

**An empty tlast beat after data.** Trace: map 0 streams keys 0 and 1 from
tile 0 as one full beat, key 2 has been dropped at the limit, and tile 1's
lone done then needs its own ``tlast`` beat. Decision: the assembler holds a
packed beat until another pair or the last done arrives, so that ``tkeep`` = 0
only ever marks an empty map. Bench: every run checks ``tkeep`` on every
beat. No run aims at a lone done that arrives after an even number of pairs.
The small maps of ``last_wins`` and the one-bank maps of ``random`` can give
it.

**Two results at one edge.** The write without a read into an empty bucket
first reported its result at the grant. Trace: a replace-only probe reads the
empty bucket 0, the insert of key 0 then writes bucket 0 without a read at
the edge at which the replace-only probe reports MISSED. Decision, settled by
the RTL: the write happens at the grant, and the result leaves from the
decision stage two edges later. Bench: ``workload`` and ``last_wins`` (the
``window`` and ``equal`` maps) mix kept results with writes into empty
buckets. No run forces the two into the same edge.

**The window holds only probes.** A move-read granted the edge after a probe
to the same row clears the row's bits under the probe. Decision, settled by
the RTL: move and drain reads wait while a probe in the read stage is on
their row, and the map controller still issues move-reads of the old region
only when every insert to it has its result. Bench: ``growth`` (every second
key resent after the map has grown) and ``skew`` (maps that end as
they double). Both have move-reads right behind the last inserts to the old
region.

**A probe behind a write to its row.** The first pipeline model made a probe
wait while its row was in the window. Decision, settled by the RTL: a probe
whose row matches the probe in the read stage takes the merged row and new
occupancy from the decision stage, and a write or recirculation read takes
the port in the decision cycle, so no recirculation register is needed.
Without the forwarding, the second of two inserts to bucket 0 sent on
consecutive edges reads the row before the first one's write. Bench:
``last_wins`` (the ``window`` maps, back-to-back entries of one key and then
of two keys sharing its bucket).

**One rehash engine.** Decision, settled by the RTL: the contexts share the
engine, so a grown context waits in its new region until the other's rehash
ends. The message model reaches that wait. Bench: no run aims at it. The
``mixed`` maps of ``last_wins``, which fill both contexts together on shared
lanes, and ``random`` can give it.

**A full row and a replace-only probe.** The second beat of a full row uses
the return register in the cycle after the first. Decision, settled by the
RTL: the grant after a full row gives no beat, and a full row is not granted
while a replace-only probe is in the read stage, where it could recirculate
into that cycle. Bench: no run aims at it. It needs replace-only probes of
one context on a tile while the other context moves or drains a full row
there, which ``limit`` and ``random`` can give.

Other choices the models make:

* The decision takes slot validity from the occupancy bitmap and never from
  the metadata SRAM's valid bit, because move-reads and drains clear the
  bitmap only.
* A move-read or drain row reserves exactly the beats it gives (two for a
  full row, one otherwise), and an empty region's lone done takes one drain
  credit.
* Drain reads and new probes take turns when both are ready.
* Maps drain strictly in end order, so a map that ended later waits behind one
  that is still rehashing.

Left out
--------

The message model handles a tile request in one step and in order, and folds
the result and credit latencies into that step. The tile in the RTL may let a
probe pass a move-read or drain that waits in the tile, but the map
controller's rules keep them on different rows. The counts are exact at
issue, so the margin between the room flag and the limit, the settle
histories and the four cycles of flag latency are not modelled. There are no
bank queues, lane pipeline or descriptors (a map ends when its last entry is
issued). It has one doubling only, so the rule that a second doubling waits
for the first is not checked, and its growth test is map-wide, without the
per-bank test. Round robin in the move merge and the assembler is a free
choice. A lane entry and a buffer entry for the same tile may go in either
order, where the design's bank arbiter puts the rehash word first. No tile
region fills up, so a DROPPED result is left to the pipeline model.

The pipeline model has one context's probes, drains only the other region
and move-reads only after the last result, so a probe never meets a
move-read or drain on its row. Its request and credit paths have fewer
registers than the design's, and the return spine stage is folded into the
top's FIFOs. Shorter loops only let requests and credits come sooner, so the
design's orders are among those explored. Neither model has sequence numbers
that wrap, resets, scan, or the AHB registers.
