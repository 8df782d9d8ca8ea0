=========================
Dosso-MFM design review
=========================

The plan was reviewed before design work by reviewers who had no part in it,
and then fixed. They worked concrete cases through it step by step, recomputed
its budgets and reported only the faults that they could show with a failing
case. The first review gave R1 to R9, and a second review of the changed plan
gave S1 to S4. The fixes below are part of *Dosso-MFM specification* and
*Dosso-MFM interface*.

Bench runs are named by a short form (``test=NAME``), and FIGURE lines are the
figures that the testbench prints.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 31 25

   * - 
     - case
     - severity
     - fix
     - covering test or run
   * - R1
     - With growth decided on the map's count alone, one bank's 16 slots at the
       first size fill before the map reaches 48 entries (17 of the first 47
       keys land in one bank in about a quarter of maps), and results arrive
       about 10 cycles after issue. The 17th key in that bank finds no free slot
       and circles forever, and the map stops.
     - high
     - Each issued insert counts as added, per bank and region, until its
       result says otherwise. A map doubles at 75% of its slots or at 75% of
       any bank's slots. A probe that comes back to its home bucket ends as
       dropped.
     - Bench run ``test=bank_fill`` with 17 or more keys in one bank at each
       size, and ``test=growth`` at every size under full lane load, both
       against the model.
   * - R2
     - One key under 17 tags hashes to one bank and bucket when only the key is
       hashed, and overflows a 16-slot bank region as in R1.
     - medium
     - The CRC-32C covers the tag and the key.
     - Bench run ``test=tags`` with one key under 20 tags in one map.
   * - R3
     - Under full lane load the bank queues hold lane words, a moved entry for
       one bank waits at the head of the rehash engine, the merge and the return
       paths fill behind it, and a tile holds its next move-read without a
       return credit. No queue frees a slot and all tiles stop.
     - high
     - Move-reads are issued only against two reserved entries of the rehash
       buffer, which has priority at each bank's arbiter. Return credits are
       kept per kind, and a stalled stream cannot hold up moves.
     - Murphi model of the message protocol (deadlock), and bench run
       ``test=growth_stalled`` that grows a map under full lane load while the
       stream is back-pressured.
   * - R4
     - The limit and growth acted on late or double counts. After 383 counted
       adds about 40 new keys are in flight and all are added, about 425
       entries. A key sent again before its move counts twice, so a map of 380
       distinct keys reaches 384 at 289 real entries and drops about 60 keys.
     - high
     - Requests carry a ``replace_only`` bit. A context whose estimate reaches
       a threshold during a rehash stalls until the count is exact and then
       decides on it. The limit itself is handled as in S1.
     - Bench runs ``test=overflow`` with 400 distinct keys (flagged, exactly 384
       pairs, each value the last by sequence number) and ``test=resend`` with
       380 distinct keys resent across the last rehash (not flagged, 380
       pairs).
   * - R5
     - One input register per tile and a credit round trip of 5 to 6 cycles
       allow one request every 5 cycles per tile, about 0.5 entries a cycle,
       while each tile needs about 0.34 requests a cycle at 1.0 entries a cycle.
     - high
     - A tile input FIFO at least as deep as the round trip (6 entries, or 8
       with a second spine stage), counted in the tile's cells.
     - Bench run ``test=throughput`` (FIGURE ``entries_per_kcycle``), and the
       model's count of the credit loop.
   * - R6
     - Map A's last word waits on one lane while another lane takes the first
       word of the next map on the same context, which is counted into A. Or A
       has ended but is still rehashing when the next map's words arrive, and
       they are inserted into A's region.
     - high
     - A context's next map starts only after all entries and the end
       descriptor of the previous one have been taken. The ingress holds the
       context's entries and descriptors from the cycle its map ends until it
       has drained.
     - Bench run ``test=back_to_back`` on one context, whose first map ends
       during a rehash, with the lanes skewed by several cycles.
   * - R7
     - With its own synchronizer the register block left reset two ``fclk``
       cycles after ``frst_n`` rose. A write in the first cycle after the
       release was accepted on the bus, since an AHB-Lite slave cannot refuse
       an address phase, and then lost.
     - high
     - ``frst_n`` comes from the fabric released on ``fclk`` and is used
       directly, and the block leaves reset with its master. ``hreadyout`` is
       high in reset.
     - Bench runs ``test=fabric_reset`` and ``test=core_reset``, each alone in
       mid-traffic and followed by an access in the first cycle after the
       reset ends.
   * - R8
     - The throughput budget left out recirculation and the busiest tile. With
       it the throughput workload needs 0.67 accesses a cycle on the mean tile
       and 0.79 on the busiest, above the old 85% test in 15% of messages.
       Back-to-back messages of 384 distinct keys need about 1.3 on the busiest
       tile, so the single port bounds them near 0.77 entries a cycle.
     - high
     - The model counts recirculation and reports the mean and the busiest
       tile for both workloads, and the plan holds only below 90% on the
       busiest tile. The specification states how it reads "uniform keys", and
       the distinct-key figure is reported with its cause and no target.
     - The model's port report for both workloads, and bench runs
       ``test=throughput`` and ``test=distinct`` (FIGURE
       ``entries_per_kcycle`` and ``distinct_entries_per_kcycle``).
   * - R9
     - Partition clock trees were planned with non-default rules on M5 to M7,
       but partitions route to M6, and M7 over a partition is the top's only
       signal layer and lands its power drops.
     - medium
     - Partition trees use M5 and M6. M7 carries the top's trunk only.
     - The routing-layer check of each partition's layout (top layer M6), and
       the floorplan check in CI.
   * - S1
     - A map just under 384 keys stalls on almost every replacement, because
       the estimate counts each replacement in flight as an add and so sits at
       384 while the map holds 383.
     - medium
     - Beyond the estimate of 384 inserts go as replace-only against a reserved
       entry of the rehash buffer. They replace or keep as usual, and a key
       that is not found comes back as missed and is issued again once the
       count is exact.
     - Bench run ``test=near_limit`` over a pool of 383 keys (FIGURE
       ``near_limit_entries_per_kcycle``).
   * - S2
     - The core reset was asserted asynchronously into flops that use it as
       synchronous data, so the logic could enter reset in different cycles or
       go metastable.
     - high
     - Two plain ``clk`` stages follow the reset synchronizer, so the core
       reset is asserted and released on a clock edge. ``frst_n`` is asserted
       and released on ``fclk`` by the fabric.
     - Bench reset runs ``test=core_reset`` and ``test=fabric_reset``, and
       the timing of the reset distribution as a data path at both corners.
   * - S3
     - After a core reset alone the ingress starts fresh maps while the parser
       goes on with the maps it was sending, so the two disagree on where maps
       begin and end.
     - high
     - The parser and the host writer are reset with the core and start both
       contexts at a new map, as the interface states.
     - Bench run ``test=core_reset`` with the core reset alone in mid-traffic.
   * - S4
     - The ingress was not told that a map had drained. It could start the
       next drain while the assembler still streamed the previous map, and the
       next map's overflow flag overwrote the current one.
     - high
     - The drain assembler pulses ``drn_done`` when the ``tlast`` beat is
       taken, and the ingress starts the next drain only after it.
     - Bench run ``test=overflow_backpressure`` with an overflowing map held by
       stream back-pressure while the other context ends.
