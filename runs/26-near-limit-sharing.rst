Near-limit throughput: probes that share reads while they wait
==============================================================

Run 16 left ``FIGURE near_limit_entries_per_kcycle`` at 777 against 1,000 with
seed 1, after two attempts that each reach the figure but leave the
specification: a triangular probe order (1,098 on a copy of the design, but
the bank tile probes linearly, section Bank tile) and slot fingerprints
(0.808 accesses a cycle on the busiest tile in the model, but 2,048 flops a
tile that raise the tile's starting utilization from 54.0% to at least 61.6%
inside its fixed outline). This run judges a third attempt that keeps linear
probing and adds no table of a slot or bucket each.

The argument from the breakdown
-------------------------------

Of tile 0's 5,585 accesses over seed 1's span, 2,858 are recirculation reads,
the further buckets of a chain (run 16). The chains run through one cluster:
buckets 47 to 62 are home to 48 entries, and the overflow runs round the end
of the region into buckets 0 to 13. Tile 0's port is busy 90% of the span,
so its input FIFO (six entries) is full most of the time, and a waiting probe
watches the rows of other probes' chains go past the macros, often rows of
its own chain. A probe that compared those rows as they went by could skip
them when its turn came. This needs comparators on the FIFO entries but no
row store, since a probe only uses a row while it is at the macros.

The SRAMs have no write mask (a write replaces the row), so a probe must
still read the row that it writes, to merge the other slot.

How it was measured
-------------------

The reference model runs entries in order without timing, so it cannot say
which probes wait together. The attempt is judged on the design instead, by
the port probe (``model/mfm_port_probe.sv``), which now prints two more
lines for each tile over the figure's span:

* ``shared-read bound``: the probe and recirculation reads whose row was at
  the macros (any read or write of the tile) after the reading probe entered
  the tile's FIFO. This bounds every scheme of probes that ride along with
  others from above: it counts the read that a write still needs, it lets a
  probe use rows in any order, and the saved reads would shorten the waits
  that make the sharing.
* ``own-key snoop``: the probes whose key's row went past the macros while
  they waited, and the recirculation reads that such a probe made after its
  first read. This is the narrow scheme: each FIFO entry compares the passing
  rows against its key and keeps the bucket, slot and stored sequence number
  of a match, and a probe that matched reads only that row before its write.
  It is also a bound from above, since the waits would shorten.

The probe fails a run in which a read belongs to a key that no request
brought into the tile. A copy of the probe that recorded no request failed
on it (``BENCH FAIL tile 0 read for key db20ccd86935a258, which no request
brought in (test near_limit, cycle 111)``).

The probe was built with ``make port-probe BUILD=<own folder> THREADS=3`` at
the commit of this record's changes to the probe (the design files are those
of commit ad43e27), and run as ``Vmfm_port_probe +test=near_limit +seed=N``
for seeds 1 to 8.

Results
-------

Seed 1, tile 0::

  PORT near_limit design tile 0: 1454 results, 5585 accesses, ...
  PORT near_limit shared-read bound tile 0: 1744 of 4128 probe and recirculation reads had their row at the macros after the probe came in; 3841 accesses without them
  PORT near_limit own-key snoop tile 0: 187 probes saw their key's row go by before their first read, 675 recirculation reads saved; 4910 accesses without them

The busiest tile of each seed, with the design as built, the narrow scheme
and the bound (accesses over the figure's span; the span of 1,000 entries
per 1,000 cycles is 4,800 cycles)::

  seed  figure  busiest tile  as built  own-key snoop  shared-read bound
  1       777   0             5,585     4,910          3,841
  2     1,082   3             3,900     3,828          3,551
  3     1,187   1             3,519     3,470          3,260
  4       945   1             4,292     4,130          3,582
  5     1,106   0             3,636     3,570          3,430
  6     1,063   0             3,731     3,519          3,374
  7     1,133   0             3,465     3,393          3,211
  8     1,101   0             3,686     3,586          3,406

The figures in the second column are the bench's, unchanged, since nothing
was built. The last two columns give the accesses of the busiest tile after
the change, whichever tile that is (tile 3 for both at seed 6,
otherwise the tile that was busiest as built).

The narrow scheme misses. With it, tile 0 would still need 4,910 accesses for
seed 1's 4,800 entries, which holds the run to 4,800 / 4,910 = 978 entries
per 1,000 cycles even with the port never idle, and to about 880 at the
port's measured use of 90%. It needs a flag, a bucket, a slot and a sequence
number in each of the six FIFO entries (144 flops, 52.5 um\ :sup:`2` at the
scan flop's size) and twelve compares of key and tag (79 bits each), so it
would also take the tile past its starting utilization of 54.0%.

The broader scheme is not ruled out by its bound, 3,841 accesses for
seed 1's tile 0. A probe would have to keep, for each bucket of its chain,
whether it saw that bucket without its key, and start at the first bucket
that it has not seen. That is a mask of 64 bits in each of the six FIFO
entries, a table of 384 flops beside the FIFO with its search ahead of the
grant, a change of the tile's architecture like the fingerprints. The masks
alone take 140.0 um\ :sup:`2`, which would raise the tile's starting
utilization from 54.0% to at least 55.4% inside its outline (9,815.5
um\ :sup:`2` of core for 1,787.1 um\ :sup:`2` of cells and 3,511.2
um\ :sup:`2` of SRAMs), before the comparators and the search. It was not
built.

Outcome
-------

Three different attempts, each argued from tile 0's breakdown, have not
brought seed 1 to 1,000 within the specification: the triangular order
leaves linear probing, fingerprints and the broader sharing need a table
that takes the tile past its starting utilization in the fixed outline, and
the narrow sharing misses at 978 at best. The row ``near_limit_throughput``
stays in ``signoff/pending`` with the best figure, 777 at seed 1, and its
bound: within linear probing and with no table added to the tile, tile 0's
5,585 accesses hold the run to 860.

Not run
-------

Neither scheme was written in RTL, run in the bench, synthesized or placed.
The comparators' area was not measured. The bounds come from the design's
timing as built and are not fed back. Seeds other than 1 to 8 were not run.
