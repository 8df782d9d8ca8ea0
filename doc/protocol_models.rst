Protocol models
===============

Two Murphi models check the block's protocols before the tile RTL is written.
``murphi/protocol.m`` follows the messages between the map controller, the
top and the tiles. ``murphi/tile_pipeline.m`` follows one tile's probe
pipeline edge by edge. Both are checked with Rumur at the smallest size at
which requests collide, and both check ownership, data, order and deadlock.
``make model`` builds and runs them outside CI (``murphi/model.mk``). It
installs the ``rumur`` package if it is missing, compiles each verifier with
``cc -O2 -mcx16 -pthread``, runs it on two threads with a limit of five
minutes, and fails if a model reports an error or runs out of time.

Message model
-------------

The model holds the map controller of both contexts (active region, the
estimate and the results outstanding per region, rehash state, replace-only
probes outstanding, overflow flag), the rehash buffer shared by the contexts
with its reservations, the request credits and tile input FIFOs, the tiles'
rows and drain engines, the top's drain and move FIFOs with their per-kind
credits, the move merge, and the drain assembler with its output slice and a
consumer that may hold back. Any message that arrives in a state that does
not expect it fails an assertion, for example a move beat for a context that
is not rehashing or a drain beat after its tile's done.

A tile handles each request in one step, so the pipeline's own timing is left
to the second model. The three maps race their entries in every order: map 0
on context 0 holds key 0 with sequence numbers 1 and 3, key 1 and key 2, map 1
on context 1 holds keys 0 and 1, and map 2 follows map 0 on context 0 with key
1 alone. Keys 0 and 1 share a bucket of tile 0, key 2 is on tile 1.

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
     - set by the ingress
   * - growth threshold, map limit
     - 2, 2 entries
     - 75% of capacity, 384
   * - sizes
     - region 0, then one doubling into region 1
     - 8, 16, 32, 64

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
* The credit loops balance, the rehash buffer never holds more than its size,
  and no region holds a key twice.
* No reachable state is without an enabled rule until every map has streamed,
  and from every reachable state all maps can still stream.

Pipeline model
--------------

One rule fires per clock edge of one tile, with the request bus, the top's
pops of each return kind and the credits as its free inputs. The model holds
the spine register, the input FIFO and its registered credit pulse, the
scheduler with its priorities (write, recirculated probe, move-read, drain
read, new probe) and the turns taken by drain reads and new probes, the grant
stage, the registered read data, the decision with its write at the following
edge, the recirculation register, the occupancy bitmap with its write without
a read into an empty bucket, the window, the drain engine, the return queue
and the per-kind return credits. The SRAM rows keep stale slots after a
move-read or drain, and only the bitmap says which slots are valid.

The window is modelled with the policy that a probe to a row in the window
waits until the write is done. Because the write happens at the decision edge,
that is one cycle of stall at most. A probe that takes the row data from the
window instead is not modelled.

Five inserts go to region 0 (keys 0 and 1 twice, key 0 at sequence numbers 1
and 3, key 1 at 2 and 3 with the second one replace-only, key 2 at bucket 1).
Bucket 1 starts with one or two entries, so probes recirculate in both
directions and a full region drops key 2. Region 1 stands for the other
context's map, with two rows or none, and is drained while the probes run.
The two move-reads of region 0 come last, once every insert has its result, as
the map controller sends them.

Properties of the pipeline model:

* The decision never uses a row that has changed since its read grant.
* The value left for each key is the newest of its accepted entries, and
  every accepted key comes back from the move-reads exactly once.
* Every entry is in exactly one place (FIFO, stage, recirculation register,
  row, return queue) while it is held, and the request credit loop balances.
* The tile input FIFO, the return queue, the top's FIFOs and the
  recirculation register never overflow.
* No deadlock, and from every reachable state all requests can complete.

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
     - 523 bits
     - 57,695
     - 191,050
     - 7 s
   * - tile pipeline
     - 306 bits
     - 208,233
     - 498,680
     - 11 s

Generating and compiling both verifiers takes about 20 s more. Both models
pass. To see that the checks can fail, we also ran copies of the models with
one rule broken each.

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
     - move beat for a draining context
   * - pipeline
     - no window
     - decision on a stale row
   * - pipeline
     - move-read leaves the row's bitmap bits set
     - entry in exactly one place

Cover assertions showed that every outcome (added, replaced, kept, dropped,
missed), recirculation, a wait in the window, a drain read and a probe taking
turns, a lone done beat, both contexts rehashing at once, two maps waiting to
drain, and a drop after a final probe are reached.

Three cases are not reached at these sizes: a map of three or more pairs, a
missed entry that goes back as a normal insert because the estimate fell below
the limit, and an overflow of the single recirculation register.

Findings and decisions
----------------------

Each finding below was a counterexample of a model that followed the earlier
rule. The models now carry the decided rule, and the specification takes it
over. Each counterexample becomes the bench test given with it.

**Moved entries waiting in the rehash buffer were not counted.** The old count
lost an entry when its move beat arrived, and the new count gained it only
when its move-insert was issued. Trace: keys 0 and 2 of map 0 are added and
the map grows. While key 2 waits in the buffer the estimate reads 1, below the
limit of 2, so key 1 goes in as a normal insert and the map ends with three
keys against a limit of two. Decision: a moved entry counts in the old region
until its move-insert is issued. Bench test: one map of 400 distinct keys sent
on all four lanes every cycle, so that the count passes 384 while the rehash
from 32 to 64 buckets is still moving entries. The stream must show exactly
384 pairs with the overflow bit set, each with its own value.

**Replace-only probes were not counted, but every non-added result
decremented the count.** The result bus does not say whether a result comes
from a replace-only probe. Trace: map 0 holds keys 0 and 1 after its rehash,
key 2 goes replace-only and misses, its MISSED result lowers the estimate to
1, and the missed entry is then sent again as a normal insert and added.
Three keys are streamed without the overflow bit. Decision: every insert,
replace-only included, counts as added until its result says otherwise.
Bench test: a map of 384 distinct keys, then 16 new keys each followed by a
newer copy of a stored key. The stream must show 384 pairs, the overflow bit,
and the newest value of every replaced key.

**A replace-only probe that found its key freed nothing.** The tile only
returned a beat for a miss, and the ingress cannot tell from the result bus
which REPLACED or KEPT result belongs to a replace-only probe, so its reserved
buffer entry was never freed and the count never became exact. Trace: map 0
is at the limit, the replace-only probe for key 0 replaces, and the context
never drains (deadlock). Decision: every replace-only probe returns one move
beat of kind ``KIND_MISSED``, with ``has_entry`` = 0 when it replaced or kept.
The tile already holds a move credit for it. Adding a ``replace_only`` bit to
the result bus would also work but changes a port. Bench test: a map of 384
distinct keys followed by 50 newer copies of stored keys and no new key. The
map must drain within 2,000 cycles of its last entry, with 384 pairs, the
newest values and no overflow bit.

**Replace-only probes during a rehash deadlock the rehash buffer.** Trace: map
0 adds keys 0 and 1 and grows. While the rehash waits for its first
move-read, key 2 and key 0 (sequence 3) go replace-only because the estimate
is at the limit. Both miss, since key 0 is still in the old region, and their
two entries fill the buffer while they wait for an exact count. The move-reads
need two free entries, so the rehash never ends. A buffer of three deadlocks
the same way. Decision: while a context rehashes, an entry that would go
replace-only waits at its lane. Bench test: the 400-key map above, with keys 1
to 16 sent again with newer sequence numbers in the same cycles as keys 385
to 400, while the stream is held back by ``tready`` low for 500 cycles. The
map must stream 384 pairs with the overflow bit and the newest values of keys
1 to 16.

**Two missed entries blocked each other.** The earlier rule dropped a missed
entry only with an exact count, at the limit, and no other missed entry
pending, and sent it again as replace-only otherwise. Trace: map 0 holds keys
1 and 2 at the limit, both entries of key 0 miss, each sees the other pending,
and the two are sent back and forth for ever, so the map never streams
(liveness). Dropping a missed entry as soon as the count is exact is also
wrong, because a normal insert issued after its probe may have added its key.
Decision: a missed entry waits in the buffer. It goes out as a normal insert
if the estimate falls below the limit. Once the count is exact at the limit
(no rehash, no result and no missed beat outstanding), it goes out once more
as a replace-only probe, and a miss of such a probe is dropped with the
overflow flag set. Entries waiting in the buffer are not in the count, so they
do not keep it from being exact. Bench test: a map of 384 distinct keys, then
two new keys in the same cycle on two lanes, one of them sent twice with
different sequence numbers. The stream must show 384 pairs and the overflow
bit, and the map must drain.

**A drain could start with a missed beat still on its way.** The result of a
replace-only probe comes back before its missed beat. Trace: the last result
of map 0 arrives, the drain starts, and the missed beat then reaches a
draining context. Decision: a context is quiet only when its results, its
missed beats and its rehash are all done and the buffer holds none of its
entries. Bench test: a map of 384 distinct keys whose last entry is a new key
arriving in the same cycle as its end descriptor, followed at once by the next
map on the same context. The first map must stream 384 pairs with the overflow
bit, and the new key must appear in neither map.

**An empty tlast beat after data.** An assembler that sends a beat as soon as
it has two pairs must end the map with an empty beat when the last done is a
lone done from an empty tile. Trace: map 0 streams keys 0 and 1 from tile 0 as
one full beat, key 2 has been dropped at the limit, and tile 1's lone done
then needs its own ``tlast`` beat.
Decision: the assembler holds a packed beat until another pair or the last
done arrives, so that ``tkeep`` = 0 only ever marks an empty map. Bench test:
a map of exactly two keys in one bank. The stream must show one beat with
``tkeep`` = 32'hFFFFFFFF and ``tlast``, and no other beat.

**Two results at one edge.** The write without a read into an empty bucket
first reported its result at the grant. Trace: the replace-only probe for key
1 reads the empty bucket 0, the insert of key 0 waits one edge in the window
and then writes bucket 0 without a read, at the same edge at which the
replace-only probe reports MISSED. Any decision that does not write (kept,
dropped, missed) can meet such a write. Decision: the write happens at the
grant, but the result travels with the stages and leaves from the decision
stage, so there is exactly one result source. Bench test: on one tile, key K
with sequence 5, then K with sequence 3 (kept) and on the next cycle a new key
whose home bucket is empty. Both results must appear on the tile's result bus,
the stream must hold K with the value of sequence 5 and the new key, and the
map must drain.

**The window holds only probes.** A move-read granted the edge after a probe
to the same row clears the row's bits under the probe, whose decision then
works on a stale row. In the message model the same rule taken out gave no
counterexample, because a tile there handles its requests in order. Decision:
the map controller's rule stays, move-reads of the old region are issued only
when every insert to it has its result, and the window is not widened. Bench
test: a map of 48 distinct keys whose last four entries are newer copies of
keys already stored in bank 0, sent in the cycles just before the 48th key
triggers growth. Every key must stream with its newest value.

Other choices the models make and the specification states:

* The decision takes slot validity from the occupancy bitmap, sampled with the
  read, and never from the metadata SRAM's valid bit, because move-reads and
  drains clear the bitmap only.
* A reserved return credit that a row read does not use (an empty row or a row
  with one entry) is freed at the decision. An empty region's lone done beat
  takes one drain credit and no read.
* Drain reads and new probes take turns when both are ready.
* Maps drain strictly in end order, so a map that ended later waits behind one
  that is still rehashing.

Left out
--------

The message model handles a tile request in one step and folds the result
and credit latencies into that step, and it has no bank queues, lane
pipeline or descriptors (a map ends when its last entry is issued). It has one
doubling only, so the rule that a second doubling waits for the first is not
checked, and its growth test is map-wide, without the per-bank test. Round
robin in the move merge and the assembler is a free choice. The pipeline model
has one context's probes, drains only the other region and move-reads only
after the last result. Neither model has sequence numbers that wrap, resets,
or the AHB registers.
