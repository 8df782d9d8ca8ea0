=========================
Dosso-MFM design review
=========================

The plan was reviewed before design work, against the requirements and the
plan alone, and then fixed. The review worked concrete cases through it step
by step, recomputed its budgets and reported only the faults that it could
show with a failing case. The first review gave R1 to R9, and a second review of the changed plan
gave S1 to S4. D1 to D8 are faults found in the built design since, by the
testbench and the layout flow. C1 and C2 trace the two throughput shortfalls
to their causes, C3 the port budgets across the partition boundary and C4 the
top's hold cells. P1 to P3 come from the power work of releases 1.2 and 1.3, M1 to M5
and H1 from the spare cells and the metal-only ECO, and D5 to D8 and H2 from
the work of release 1.3. The fixes are part of *Dosso-MFM specification*
and *Dosso-MFM interface*.

Bench runs are named by their plusarg (``test=NAME``), and FIGURE lines are the
figures that the testbench prints. Sign-off's bench check runs all twelve bench
runs on the top, and all of them pass. Runs of the layout flow are numbered as
in the run table.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 31 26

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
     - Each issued insert counts as added, per context and bank, until its
       result says otherwise. A map doubles at 75% of its slots or at 75% of
       any bank's slots. A probe that comes back to its home bucket ends as
       dropped.
     - ``test=growth`` (20, 30 and 60 keys skewed into one bank so that it
       grows the map to 16, 32 and 64 buckets, and 140 keys in one bank that
       fill its 128 slots), ``test=skew`` (every bank one key below its
       threshold at each size), both against the model.
   * - R2
     - One key under 17 tags hashes to one bank and bucket when only the key is
       hashed, and overflows a 16-slot bank region as in R1.
     - medium
     - The CRC-32C covers the tag and the key.
     - ``test=last_wins`` (one key under twenty tags in one map, then newer
       values for some of them).
   * - R3
     - Under full lane load the bank queues hold lane words, a moved entry for
       one bank waits at the head of the rehash engine, the merge and the return
       paths fill behind it, and a tile holds its next move-read without a
       return credit. No queue frees a slot and all tiles stop.
     - high
     - Move-reads are issued only against two reserved entries of the rehash
       buffer, which has priority at each bank's arbiter. Return credits are
       kept per kind, and a stalled stream cannot hold up moves.
     - Murphi model of the message protocol (deadlock and credit balance), and
       ``test=backpressure``, which grows a map under full lane load while the
       stream is held.
   * - R4
     - The limit and growth acted on late or double counts. After 383 counted
       adds about 40 new keys are in flight and all are added, about 425
       entries. A key sent again before its move counts twice, so a map of 380
       distinct keys reaches 384 at 289 real entries and drops about 60 keys.
     - high
     - Requests carry a ``replace_only`` bit. A context whose count reaches a
       threshold during a rehash stalls until the count is exact and then
       decides on it. The limit itself is handled as in S1.
     - ``test=limit``: 400 distinct keys (flagged, exactly 384 pairs, each
       value the last by sequence number), 385 and exactly 384 keys, and 380
       keys resent across the last doubling (not flagged, 380 pairs).
   * - R5
     - One input register per tile and a credit round trip of 5 to 6 cycles
       allow one request every 5 cycles per tile, about 0.5 entries a cycle,
       while each tile needs about 0.34 requests a cycle at 1.0 entries a cycle.
     - high
     - A tile input FIFO at least as deep as the round trip (6 entries, or 8
       with a second spine stage), counted in the tile's cells.
     - ``test=workload`` (FIGURE ``entries_per_kcycle`` 1,196, at least 1,000
       required).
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
     - ``test=skew`` (back-to-back maps on one context, the first ending as
       it doubles, with the lanes skewed by several cycles).
   * - R7
     - With its own synchronizer the register block left reset two ``fclk``
       cycles after ``frst_n`` rose. A write in the first cycle after the
       release was accepted on the bus, since an AHB-Lite slave cannot refuse
       an address phase, and then lost.
     - high
     - ``frst_n`` comes from the fabric released on ``fclk`` and is used
       directly, and the block leaves reset with its master. ``hreadyout`` is
       high in reset.
     - ``test=fabric_reset`` (a write and a read, and in a second reset a
       read alone, in the first cycle after ``frst_n`` rises) and
       ``test=core_reset``, each alone in mid-traffic.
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
     - The model's port report (throughput workload 0.666 mean, 0.788 busiest
       per message, port bound 1.27 entries a cycle; distinct keys 1.106 mean,
       1.368 busiest per message, port bound 0.73, with replace-only probes
       and their reissue counted since run 16), ``test=workload`` (1,196)
       and ``test=distinct`` (FIGURE ``distinct_entries_per_kcycle`` 507).
   * - R9
     - Partition clock trees were planned with non-default rules on M5 to M7,
       but partitions route to M6, and M7 over a partition is the top's only
       signal layer and lands its power drops.
     - medium
     - Partition trees use M5 and M6. M7 carries the top's trunk only.
     - Flow check: each partition's settings and sign-off limits stop its
       routing at M6, and the tile's tree was built on M5 and M6 (run 07).
   * - S1
     - A map just under 384 keys stalls on almost every replacement, because
       the count includes each replacement in flight as an add and so sits at
       384 while the map holds 383.
     - medium
     - Above a count of 368 at 64 buckets, lane words go as replace-only
       probes against a reserved entry of the rehash buffer. They replace or
       keep as usual and are not counted, so a map of 383 keys stays at 383. A
       key that is not found comes back as missed, and the map is sealed once
       its count is exact at 384. The stall is gone. The near-limit rate is now
       limited by one bank's SRAM port at high fill (D3).
     - ``test=near_limit`` over pools of 383 keys (FIGURE
       ``near_limit_entries_per_kcycle`` 777 with seed 1).
   * - S2
     - The core reset was asserted asynchronously into flops that use it as
       synchronous data, so the logic could enter reset in different cycles or
       go metastable.
     - high
     - Two plain ``clk`` stages follow the reset synchronizer, so the core
       reset is asserted and released on a clock edge, and each partition and
       the top register it once more. ``frst_n`` is asserted and released on
       ``fclk`` by the fabric.
     - ``test=core_reset`` and ``test=fabric_reset``, the four-state check
       that every control output is known after reset, and the partitions'
       ``rst_n`` port timed as a data input.
   * - S3
     - After a core reset alone the ingress starts fresh maps while the parser
       goes on with the maps it was sending, so the two disagree on where maps
       begin and end.
     - high
     - The parser and the host writer are reset with the core and start both
       contexts at a new map, as the interface states.
     - ``test=core_reset`` (the reset alone in mid-traffic, with new maps on
       both contexts waiting at the ports through it).
   * - S4
     - The ingress was not told that a map had drained. It could start the
       next drain while the assembler still streamed the previous map, and the
       next map's overflow flag overwrote the current one.
     - high
     - The drain assembler pulses ``drn_done`` when the ``tlast`` beat is
       taken, and the ingress starts the next drain only after it.
     - ``test=registers`` (an overflowing map held by ``STREAM_HOLD`` between
       two maps of the other context) and ``test=backpressure``.
   * - D1
     - The skew run failed. The ingress closed the descriptor port while any
       map waited to drain, so a free context's descriptor was held behind the
       other context's drain. That context's map ended late, and an empty map
       of the drained context overtook it.
     - high
     - Only a descriptor of a held context closes the port, and maps drain
       strictly in the order in which they ended. Fixed.
     - ``test=skew`` (a descriptor of the free context is taken while the
       other context's map waits to drain, and maps leave in end order).
   * - D2
     - Results could not be told apart for replace-only probes. The ingress
       needed to know which results free a reserved buffer entry and which
       count against the map. The first RTL sent every normal insert at 64
       buckets as a move-insert instead, which also made the last rehash wait
       for all such inserts (1,400 cycles on the near-limit run).
     - medium
     - The result bus carries ``replace_only``, echoed by the tile. The last
       rehash of the near-limit run now takes 520 cycles. Fixed.
     - ``test=limit`` and ``test=near_limit``.
   * - D3
     - Near the limit the throughput is bound by one bank's SRAM port when
       that bank is nearly full. In seed 1's pool the bank holds 112 of its 128
       slots and its entries sit 3.7 buckets from home on average, so its
       tile spends 6.3 SRAM accesses on each result and holds the map to about
       0.51 entries a cycle while it sits near the limit. With a 16-entry
       rehash buffer the
       buffer also held back seven of eight measured pools.
     - medium
     - The rehash buffer has 24 entries, which raised the figure from 766 to
       777 for seed 1. Open, since the long probe chains of a nearly full bank
       remain. Finding C1 measured the bank again on the final bench (113
       entries, 3.90 buckets from home, 3.84 accesses a result, a bound of
       0.86 entries a cycle) and replaces this row's first figures.
     - ``test=near_limit``: 777 with seed 1, and 777, 1,082, 1,187, 945,
       1,106, 1,063, 1,133 and 1,101 over seeds 1 to 8 (mean 1,049).
   * - D4
     - The scan chain counts were too small for the RTL's flops. The ingress
       had 8 chains for 10,073 flops, and the top 4 ``clk`` chains and one
       ``fclk`` chain for 8,025, against at most 1,000 flops a chain.
     - high
     - The ingress has 14 chains and the top 10 on ``clk``, 49 scan bits in
       all. Fixed.
     - Flow check: scan stitching at global placement fails a level whose
       chains would exceed 1,000 flops (run 06), the floorplan check of chain
       lengths, and the scan shift test through every chain.
   * - D5
     - The block stopped for good when a word of a context's map after next
       stood in a lane ahead of a word of the other context's ended map. The
       word ahead could issue only once the held map's successor drained,
       that successor ended after the other context's map and so left after
       it, and that map's word could not pass.
     - high
     - A lane that takes a word two maps ahead of its context's current map
       holds ``ready`` low until the held map drains, so no word queues
       behind it (*Dosso-MFM interface*, section Map boundaries). Fixed.
     - ``make regress-bench``, map order: the case and three variants pass,
       and fail without the change (no map after the held one streamed
       within 5,000 cycles).
   * - D6
     - Counter reads around a core reset could return counts that never
       existed. The reset cleared every set bit of a Gray counter on one
       edge, the bits crossed apart, and an ``fclk`` edge between them read
       a mixture (``MAPS`` at 341 read as 300).
     - medium
     - The counters clear four ``clk`` edges after the core reset, and the
       register block reads them as 0 from the synchronized reset until
       three ``fclk`` cycles after its release (*Dosso-MFM specification*,
       section Crossings under reset). Fixed.
     - ``make regress-bench``, count crossing: 300 trials a seed with each
       bit delayed by its own 0 to 1.25 ns, no mixed read; without the change
       74 mixed reads in 300 trials.
   * - D7
     - The ingress's clock gates stood a mean of 100 um from the registers
       that they clock, and one gated branch came about 30 ps after the rest.
       The top balances its tree to the ingress's view, so the clock spread
       over both levels by 100.8 ps against 100 ps.
     - medium
     - Each ingress clock gate is moved to the centroid of its registers
       before the tree is built. The view's clock tree paths are 222 to 289
       ps and the spread over both levels is 69.1 ps. Fixed.
     - The top's finishing stage's insertion check, and sign-off clocks.
   * - D8
     - Setup repair at placement took the port buffer off the ingress's lane
       2 context bit, which the lane rule takes into ``ready``. It left a
       rebuffer 18.7 fF of wire from the pin, and the top's path to the pin
       took 672.6 ps against the lanes' 640 ps share.
     - medium
     - The ingress holds the net between each port and its buffer
       (``keep_port_buffers``). The pin reads 1.32 fF and the lanes keep at
       least +15.1 ps of their share on the flow's netlists. Fixed; not yet
       in a whole sign-off run.
     - ``make port-budgets``, run 34.
   * - C1
     - The near-limit figure was 777 with seed 1, and tile 0 was said to hold
       entries 3.7 buckets from home, about three times what uniform hashing
       gives at its fill. The hash, the bucket mask and the probe are right.
       Tile 0 holds 113 entries whose home buckets crowd together, and linear
       probing puts them 3.90 buckets from home, as the model and the ideal
       placement also give. Such a pool is about one in 1,000. Tile 0 then
       needs 5,585 SRAM accesses for the run's 4,800 entries.
     - medium
     - None in the RTL. A triangular probe order gave 1,098 with seed 1
       and 1,098 to 1,310 over seeds 1 to 8 on a copy of the design, with
       ``test=workload`` at 1,257, but it leaves the linear probing that
       the specification fixes for the bank tile (section Bank tile).
       Slot fingerprints keep linear probing but add a table of 2,048
       flops a tile, which alone would raise the tile's starting
       utilization from 54.0% to 61.6% inside its fixed outline, and were
       judged in the model only. Probes that share the rows passing
       the macros while they wait miss when each looks only for its own
       key (at most 978 with seed 1) and need a 384-flop table for more
       (run 26). Within linear probing and with no table added, tile 0's
       5,585 accesses bound seed 1 at 860. Open after three attempts.
     - The port probe's hash, bucket and placement checks on every run, the
       port report's near-limit workload, and ``test=near_limit`` (runs 16
       and 26).
   * - C2
     - The distinct-key figure is 507 against a port bound of 730 in the
       model's port report. The rehash engine, not the SRAM port, bounds it.
       The engine is active for 2,884 of the run's 3,024 cycles, its
       move-reads wait for two free buffer entries in 792, and 52% of the
       lane-cycles wait while a map grows. The busiest tile's port is used
       76% of the time.
     - low
     - None, as no part is at fault and the figure has no target. The
       breakdown is in the specification's throughput section.
     - ``test=distinct`` with the port probe (run 16).
   * - C3
     - The partitions' port budgets did not add up across the boundary. On
       the routed top of run 14 the lanes and descriptors took 53 to 57 ps
       of the 50 ps that the ingress's constraints left the top (the port
       buffer, its wires and the clock offset between the levels), and the
       scan ends reached 737.4 ps against 500. In ``shift`` the ports that
       the top joins to its own ports, which already keep 4,000 ps outside,
       could not fit into the partitions' 4,000 ps.
     - medium
     - Split again from the routed top, with margin on both sides: lanes
       640 ps and descriptors 600 ps outside the ingress, scan ends 800 ps
       in ``func``, and 5,000 ps in ``shift`` for the ports that pass the
       top's own ports. The specification's Port budgets tables, the
       partitions' constraints and sign-off configurations carry the split.
       Fixed.
     - ``make port-budgets`` on the routed top, both modes at SS and FF,
       every group within its budget (closest: lanes, 23.8 ps left in run 17
       and 24.8 ps on the final top of runs 22 and 23), and
       ``make port-budgets-selftest``, which fails on a table with the
       request bus cut to 300 ps and the result bus missing (run 17).
   * - C4
     - The routed top carries 1,724 hold delay cells. They pad short
       register-to-register transfers in the spine: the
       partitions' outputs into the spine registers (545), the assembler's
       beats into the stream slice (424) and the return FIFO entries (402 on
       scan inputs, 95 on data). Launch and capture share the clock tree only
       down to about 100 ps at FF, so the derates add about 10 ps of skew, and
       a drain FIFO entry is clocked 10 ps after the register that feeds it.
       The repair also pads ends that already meet its 5 ps margin. On global
       routes 32 ends missed it, and 1,181 cells went in.
     - low
     - Partly fixed. The tree builder's settings, and clock gates copied
       next to their registers (by location, and along the scan chains),
       moved the count between 1,576 and 2,125 without a reliable gain. The
       tree and routing stages' hold repair now pads only the ends that miss
       the margin (``hold_padding 0`` in the top's settings), which left 372
       hold buffers (run 23). The top's clock stage then orders its scan
       chains by the tree's arrivals and hangs the spine return gates one
       tree level higher, which leaves 187 hold buffers and +4.0 ps of hold
       at FF at sign-off (run 24). The rest pad the fclk ports' paths into
       the AHB registers, the move FIFO entries, the spine registers and
       scan inputs, and the row stays in the pending list.
     - Run 18: cells by endpoint and stage, the bound with ideal clocks,
       the tree trials to the finished layout. Run 24: cells by endpoint
       on the release layout, the scan order and gate trials. Run 17:
       the top rebuilt with the repair (366 hold buffers) and its whole
       sign-off run. Run 22: the top with the delay cell, its whole
       sign-off run and flat timing.
   * - P1
     - The specification's power section and the integration notes said
       that the SRAMs are taken as 3 and 2 mW per macro. Sign-off's figure
       holds each macro's own Liberty view as well, 2.35 mW a macro when it
       is clocked in every cycle, so in release 1.1 each 17.70 mW tile spent
       15.0 mW in its SRAMs, not 8.
     - low
     - Both documents now state the basis as sign-off computes it: the
       macro's own view (1.345 pJ on each clock edge, 2.157 mW at full
       rate, and 0.129 mW of leakage) plus the 3 or 2 mW that sign-off adds
       to each macro, 32 mW for the block. The figures stay marked as
       estimates, since the SRAM views are typical-only.
     - Run 28 (sign-off's per-instance power of release 1.1, by group and
       unit) and runs 29 and 30 (sign-off power of release 1.2 at every level:
       tile 15.57 mW, ingress 9.08 mW, block 74.89 mW).
   * - P2
     - The ingress's worst setup path, lane 1's ``head_data`` into the CRC's
       ``first_crc`` (+38.0 ps at SS), launches from registers behind the
       lane's head gate, whose branch reaches the flop 67.7 ps after the CRC
       registers' branch. The path loses that time to skew between two
       gated branches, the same cause as the top's hold cells. A new clock
       gate on a long path could add such a loss.
     - medium
     - No clock gate was added in the ingress. Its tree now takes only
       BUFx4f and BUFx6f below the root, which brings the head gate's branch
       47.0 ps after the CRC gate's, and the path to +45.1 ps. The new gates
       are in the tile, in front of the SRAMs and on the occupancy groups,
       and take their enables from the one-cycle decision. Their enable
       paths keep +286 ps of setup or more at SS, and each macro is clocked
       within 12 ps of the tile registers' mean. The ingress's earlier tree
       cost hold on its request outputs into the spine when timed flat, and
       the top's hold margin went from 5 to 10 ps for it.
     - Run 29: the ingress's five worst setup paths with their launch and
       capture clock arrivals in releases 1.1 and 1.2, the tile's gate
       enables and macro clocks, and flat timing of the built design.
   * - P3
     - The lane stall's mend took the ingress from 8.97 to 9.30 mW and the
       block to 75.28 mW, over its 75 mW goal. The new rule's own logic draws
       little: the whole map unit's combinational logic draws 0.075 mW. The
       map unit's counts ran on the ungated clock, though the descriptor
       sums and the missed-entry and move-insert counts seldom change.
     - high
     - Two clock gates clock them: one opens on a captured word, the other
       on a descriptor or a rare count's event (8.981 mW, run 34). Five
       gates, with the busy bank counts and requests in flight behind gates
       of their own, took 400 more clock buffers and spread the clock over
       both levels by 104.6 ps. The ingress and the top also give the slack
       beyond their setup margins back to power, their clock trees' leaves
       aim at 45 ps, and the ingress pads only the hold ends that miss its
       margin: the ingress draws 8.914 mW, and the block 74.916 mW, the ECO
       design 74.949 mW and the revised design 74.949 mW.
     - Sign-off power of each configuration, run 35 (probes in run 34
       and run 35).
   * - M1
     - A metal-only change cannot add a register, so a change that needs one
       relies on a spare flop within reach of the logic, clocked and on a
       chain. A level with spare gates but no spare flop near a register
       bank could not take such a change there.
     - medium
     - Every spare group holds a scan flop, on a chain of its level behind a
       spare clock gate that opens in scan shift. The groups lie on a 20 um
       grid in the partitions and a 24 um grid at the top. Measured on the
       placed levels, the distance from a register to its nearest spare
       flop is at most 22.5 um in the tile (median 10.3 um over 2,760
       registers), 20.9 um in the ingress (median 9.8 um over 12,767) and
       31.9 um at the top (median 12.9 um over 8,027).
     - Run 31: the floorplan check on every level (``make
       tile-check-floorplan``, ``ingress-check-floorplan``,
       ``top-check-floorplan``), which prints these distances and holds
       every register and gate within 25, 25 and 35 um of a complete group,
       and its self-test on a broken spare layout (``make selftest``).
   * - M2
     - The first-beat enable of the revised design runs from the
       synchronized hold bit and the new register through spare gates into
       the drain assembler's offer and the slice's fill. Spares far from
       the assembler would send it on a detour through the east strip, where
       the stream's 256 data and 31 user outputs already crowd the routing.
     - medium
     - The ECO takes the spare group nearest the slice's tlast register
       (``spare_24``, 2.6 um from it), so the new nets stay local. At SS the
       worst path from the hold bit, into the assembler's pick gate, has
       +561.9 ps before the ECO and +516.8 ps after it, on the flow's own
       extraction. The new nets' wires are within 6% of the half perimeter
       of their pins (``eco_hold_first_inverted`` 8.4 um against 7.9 um,
       the register's output 26.0 um against 25.6 um).
     - Run 31: ``metal_eco_hold_path_before.txt`` and ``_after.txt`` and
       ``metal_eco_wires.txt`` of the ECO stage (``make metal-eco-final``),
       and the sign-off run of ``mfm_metal_eco``.
   * - M3
     - Spare flops clocked in functional mode would take the sequence-wrap
       ECO design over 75.0 mW, with 0.084 mW to spare in release 1.2, and
       a tile counts four times.
     - medium
     - Spare flops share a spare clock gate, which one of them closes after
       the first edge. A gate in every group was tried first and cost each
       tile 64 uW more in its clock tree (21 more tree buffers), so
       neighbouring groups share one: one gate in each partition and five
       at the top. The spare cells themselves draw 0.44 uW in a tile,
       0.56 uW in the ingress and 1.8 uW at the top in sign-off's
       per-instance power, mostly leakage and the spare gates' clock pins.
     - Run 31: sign-off power of every level, base and ECO, and of
       ``mfm_metal_eco`` after the change (see the run for the figures).
   * - M4
     - The first-beat register has no reset pin of its own, and a spare
       scan flop has none to offer. Without a reset through the logic, a
       map could start after a core reset while the bit is set.
     - high
     - The register loads through the slice's main-register clock gate,
       whose enable holds during reset, and its data is the NAND of the
       core reset and the inverted tlast bit, so the core reset sets it to
       "between maps". ``CTRL`` keeps its value through a core reset.
     - The bench case ``core_reset`` of ``make hold-bench`` (the bit set
       through a core reset; the first map after it does not start until
       the bit clears), and the four-state check on the revised sign-off
       netlist (``make metal-xcheck-netlist``), in run 32.
   * - M5
     - The slice's hold term keeps a waiting skid beat in the skid
       register. Inside a map that would stop a started map in the middle.
     - high
     - The hold term takes the first-beat enable, so a skid beat inside a
       map moves on, and a first beat in the skid register waits.
     - The bench case ``skid`` of ``make hold-bench`` (the bit rising while
       a beat waits in the skid register with ``tready`` low), and the
       slice's own cases ``skid_first`` and ``skid_inside``. All three fail
       on the released design (``make hold-bench-selftest``), except
       ``skid_first``, whose rule is the same in both.
   * - H1
     - The top repaired hold to 10 ps against the partitions' views (596
       hold buffers in release 1.2), because flat timing read the ingress's
       request outputs 3.9 ps sooner than the ingress's fast view gives.
     - medium
     - The views were timed on the flow's own extraction, which reads about
       8% more capacitance than sign-off's, so the fast view launched the
       request outputs 2.4 to 3.0 ps late. A view of a routed level is now
       timed on parasitics that openroad extracts from its DEF as sign-off
       does, which leaves 0.8 to 1.3 ps between view and flat timing on
       those paths, and the top repairs hold to 5 ps. The top had 366
       hold buffers in run 32, with the spare groups in place.
     - Run 31: the five worst ingress-to-spine hold paths timed against the
       old and new views and flat, the top rebuilt at 5 ps, and flat timing
       of every design in run 32.
   * - H2
     - Flat hold at FF failed by 10.0 ps on two scan input ports of the top
       (release 1.3's candidate). Flat timing counts the input delays from
       the mean clock arrival of every register, the partitions' included,
       and the top's own constraints from the top's registers, 10 ps later.
     - medium
     - The top's hold repair gives the ports that end on top registers 15 ps
       more hold in its own session. The constraints stay as they are.
     - Run 33: flat timing of the base design at FF reads +4.1 ps of hold
       in the functional mode and +1.8 ps in shift.
