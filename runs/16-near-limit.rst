Near-limit throughput and the distinct-key rate
===============================================

Seed 1 of ``test=near_limit`` gave ``FIGURE near_limit_entries_per_kcycle``
777 against the target of 1,000, with tile 0 said to hold 112 of its 128 slots
3.7 buckets from home. Uniform hashing puts a bank at that fill about 1.15
buckets from home, so we first looked for a fault in the hash, the bucket mask
or the probe. There is none. The pool is unlucky, and linear probing turns its
crowded home buckets into long chains.

All bench figures below come from the bench built in Verilator and run as
``Vmfm_tb +test=NAME +seed=N``, the design-side figures from the port probe
(``model/mfm_port_probe.sv`` as top, the same sources otherwise), and the
model figures from ``model/mfm_model_report.sv`` as top with ``rtl/mfm_pkg.sv``
and ``model/mfm_model_pkg.sv``. Sign-off's bench check
(``signoff run signoff/mfm.toml --only lock,design,bench``) gives the same
three figures.

Checks
------

* The package's CRC-32C gives ``E3069283`` for "123456789". An independent
  CRC-32C in Python agreed with the package on all 766 keys of seed 1's two
  pools.
* The lane and rehash words at the arbiters carry the package's hash, and
  every insert and move-insert reaches its tile at bits ``[7:2]`` masked to its
  size (port probe, every run). The ingress mask is ``{size == 3, size[1],
  size != 0, 3'b111}``, which gives 8, 16, 32 and 64 buckets.
* When a map starts to drain, each tile's bucket counts and total displacement
  equal what linear probing gives from the home buckets (port probe). This
  holds whatever the order of the inserts, so moves and lane races do not
  change it.

Each check was seen to fail on a copy of the RTL with a fault put in::

  mask of size 2 taken as size 1   BENCH FAIL insert of key 5f77e35b22eb073b at tile 2 bucket 15 size 2, expected tile 2 bucket 31
  CRC first stage from FFFFFFFE    BENCH FAIL lane 0 hash 1d of key db20ccd86935a258, expected b8
  probe step of 3 buckets          BENCH FAIL tile 0 bucket 21 holds 1 entries, linear probing gives 2
  CRC-32 polynomial in the package BENCH FAIL CRC-32C of "123456789" is cbf43926, expected e3069283

Seed 1's pool
-------------

::

  PLACE near_limit ctx 0 design: 113 99 85 85 entries a tile; tile 0 113 entries, 3.90 buckets from home
  PORT near_limit_entries_per_kcycle model tile 0 ctx 0 113 entries, 3.90 buckets from home, ctx 1 98 entries, 0.56 buckets from home

Tile 0's home buckets, 0 to 63::

  2 3 1 0 1 1 0 3 3 1 3 4 2 2 2 2 0 0 0 3 3 1 0 1 0 0 1 0 1 1 0 1
  2 1 2 2 1 1 1 4 0 2 1 1 1 2 2 5 4 4 3 4 5 4 1 3 0 4 0 1 2 5 3 0

Buckets 47 to 62 are home to 48 entries and hold 32, and the overflow runs
round the end of the region into buckets 0 to 13. The port probe prints the
displacement of all 113 entries. 73 sit at home and 12 are 15 to 42 buckets
away. A Monte Carlo run of 50,000 uniform pools of 383 keys put the worst bank
at 3.72 buckets or more in 0.1% of pools, and 4,000 pools drawn by the bench's
random source and hashed by the package gave the same tail (median 0.91,
99th percentile 2.55). Seed 4's first pool has a bank at 2.66, about one pool
in 100. The other fourteen messages of seeds 1 to 8 have no bank above 1.48.

Where tile 0's port goes
------------------------

Over the 6,176 cycles from the first to the last accepted entry (port probe)::

  tile 0: 1454 results, 5585 accesses, probe read 464/692/114, recirculation 847/1903/108,
          write 436/632/76, fast add 114/-/40, move-read 97, drain read 62, window hit 36/17/11
          (lane inserts / replace-only probes / move-inserts)
  tile 1: 1388 results, 3493 accesses

The model run on the same entries, in the order the ports took them, gives
5,614 accesses for tile 0: 1,212 probe reads, 2,605 recirculations, 1,176
writes, 89 reads of replace-only misses, 99 accesses of their reissues, 97
move-reads, 219 move-insert accesses and 117 drain reads (the model also
drains the second map, which falls after the span). Tile 0 is busy 90% of the
span. At 5,585 accesses for 4,800 entries it bounds the run to 0.86 entries a
cycle even with no idle cycle, and a replace-only probe reads 3.75 buckets on
average.

Attempts
--------

Only a change that cuts tile 0's reads can lift seed 1 past 1,000. Each
attempt was judged in the model's port report first (400 near-limit messages,
busiest tile per message), then in the bench where it needs no new structure.

===================================  ===========================  ======================================
attempt                              model, busiest tile          bench
===================================  ===========================  ======================================
linear probing (as built)            0.848 mean, 1.632 largest,   777, 1,082, 1,187, 945, 1,106, 1,063,
                                     35 messages above 1.0        1,133, 1,101 (seeds 1 to 8)
triangular probe order               0.784 mean, 1.075 largest,   1,098, 1,130, 1,310, 1,194, 1,199,
                                     7 messages above 1.0         1,182, 1,196, 1,174; workload 1,257,
                                                                  distinct 609
4-bit slot fingerprints              0.648 mean, 0.808 largest    not built (adds 2,048 flops a tile)
8-bit slot fingerprints              0.623 mean, 0.729 largest    not built (adds 4,096 flops a tile)
===================================  ===========================  ======================================

The triangular order visits bucket *home* + *i* (*i* + 1) / 2 at the probe's
*i*-th step, which covers every bucket of a region of a power of two in as
many steps, so a probe ends after the region's size in steps rather than on
coming home. In the tile it is a 6-bit step count carried with the probe
through the read and decision stages and one more operand on the next-bucket
adder::

  assign r_next_bucket = (r_bucket + r_probe_step + 6'd1) & 6'(size_buckets(r_request.size) - 7'd1);
  assign r_home_next = 7'(r_probe_step) == size_buckets(r_request.size) - 7'd1;

With it every top-level run passed (the bench's linear-placement check was
left out of that copy, since the order changes the placement), and the model
puts seed 1's tile 0 at 1.34 buckets. It was not committed. The tile's unit
bench models linear probing and fails on it (three move beats out of order in
the chain scenario), the protocol model of the tile pipeline steps by one
bucket, and the placement check would have to follow the order.

The tile was synthesized with the change applied for the run and taken out
again (``make tile-synth``, two threads). It came to 10,489 cells against
10,586 as built (both counting the three SRAMs), with 2,760 registers in
both, since the home bucket no longer travels with the probe for the end
test. The synthesis estimate of the layout
meets the 1,250 ps clock with 26 ps to spare against 24 ps as built. Its worst
path is in the drain sequencer in both. It was not placed or timed further.

Added after the run: the order is also outside what the bank tile may do.
The specification's Bank tile section fixes linear probing within the bank
(the next bucket, wrapping within the region), and says so in as many words
since this record was first written. That, not the work on the unit bench and
the protocol model, is why the triangular order stays out of the design.

Within linear probing no scheduling change can reach the target for this
pool: tile 0's 5,585 accesses for 4,800 entries hold the run to 860 entries
per 1,000 cycles with its port never idle, and the bank queues are already at
6 entries, the largest depth accepted.

Slot fingerprints would let a probe pass over a bucket whose occupied slots
cannot hold its key. They need a new table beside the occupancy bitmap and a
search of it ahead of the grant, which is structure, and were judged in the
model only. Added after the run: the 2,048 flops of 4-bit fingerprints take
746.5 um\ :sup:`2` at the scan flop's size, and would raise the tile's
starting utilization from 54.0% to at least 61.6% inside its outline
(9,815.5 um\ :sup:`2` of core, from the floorplan stage's log), against the
target of 54%.

The distinct-key rate
---------------------

``test=distinct`` (seed 1, span 3,024 cycles) is bound by the rehash engine,
which is active for 2,884 cycles. Its move-reads issue in 896 cycles and wait
for two free buffer entries in 792. Of the lane-cycles at the arbiters, 1,533
issue a word and 6,330 (52%) wait while their map grows. The busiest tile's
port is used in 2,284 cycles (76%). The specification's throughput section
gives the whole table. We found no fault. The rate rose from 452 to 507 when
the buffer went from 16 to 24 entries, and would rise again with more entries
or with move-reads that reserve only what their row holds.

Not checked
-----------

At the time of this run the probe was not in the test command. It is now
(``make port-probe`` and its self-test in ``make check``). The triangular
order was synthesized but not placed or timed at the slow corner. Its copy
failed the tile's unit bench, as said above, and was not run through the
protocol model or coverage. Seeds other than 1 to 8 were not run in the
bench.
