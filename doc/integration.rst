=======================
Dosso-MFM integration
=======================

Dosso-MFM is delivered as one hardened block, ``mfm``, which contains the
ingress partition and four bank tiles. It sits at the end of a deserialization
engine, with the parser on its west edge, the host writer on its east edge and
the fabric on its south edge. The routed block is 334.098 x 222.75 um. The
ports, formats and registers are specified in *Dosso-MFM interface*.

Every figure below names the run that measured it. The sign-off and flat
figures of the base design and of the ECO come from the release run of
release 1.2, run 30 of *Runs*, which built every level from an empty build
folder. Run 29 gave the same layouts and figures.


Instantiation
=============

The block has no parameters at the top. A typical instance looks like this::

    mfm u_mfm (
      .clk           (engine_clk),
      .fclk          (fabric_clk),
      .rst_n         (engine_rst_n),
      .frst_n        (fabric_rst_n),
      .lane0_valid   (parse_lane0_valid),
      .lane0_data    (parse_lane0_data),
      .lane0_ready   (parse_lane0_ready),
      // lanes 1 to 3 alike
      .desc_valid    (parse_desc_valid),
      .desc_data     (parse_desc_data),
      .desc_ready    (parse_desc_ready),
      .m_axis_tvalid (writer_tvalid),
      .m_axis_tdata  (writer_tdata),
      .m_axis_tkeep  (writer_tkeep),
      .m_axis_tlast  (writer_tlast),
      .m_axis_tuser  (writer_tuser),
      .m_axis_tready (writer_tready),
      .ahb_hsel      (fabric_hsel_mfm),
      .ahb_haddr     (fabric_haddr[11:0]),
      .ahb_htrans    (fabric_htrans),
      .ahb_hwrite    (fabric_hwrite),
      .ahb_hsize     (fabric_hsize),
      .ahb_hwdata    (fabric_hwdata),
      .ahb_hready    (fabric_hready),
      .ahb_hrdata    (mfm_hrdata),
      .ahb_hreadyout (mfm_hreadyout),
      .ahb_hresp     (mfm_hresp),
      .scan_en       (dft_scan_en),
      .test_mode     (dft_test_mode),
      .scan_in       (dft_scan_in[48:0]),
      .scan_out      (dft_scan_out[48:0])
    );

The lane and descriptor pins are on the west edge, ``m_axis_*`` on the east
edge, and ``ahb_*`` and ``frst_n`` on the south edge below the block's east
strip. Both clocks enter at the northwest corner.


Size and outline
================

The block holds about 85,000 standard cells before clock tree and repair (first
synthesis, ASAP7 LVT at SS) and 12 SRAM macros. All cells are LVT.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - part
     - cells at synthesis (sign-off's count, run 30)
     - outline at placement
   * - ``mfm_tile``, 4 instances
     - 10,388, 2,760 flops and 20 clock gates (three of them in front of
       the SRAMs), with 2 x ``fakeram_256x128`` and 1 x ``fakeram_256x64``
     - core 115.8 x 84.8 um, die about 118 x 87 um, set by the SRAM height
   * - ``mfm_ingress``
     - 28,684, 12,767 flops
     - core 57.5 x 218.2 um, a strip over the full height
   * - top, its own
     - 14,929, 8,029 flops
     - spine 46.6 um high, east strip 23.3 um wide, a 4.3 um column of port
       buffers west of the ingress, channels 4.3 and 4.5 um
   * - ``mfm``
     - 85,165
     - die 334.1 x 222.75 um (3:2)

The tiles stand in two rows with the spine between them, the ingress strip on
the west side and the top's own strip on the east side. The die and its pin
edges are drawn in *Dosso-MFM specification*, section Floorplan.

In the signed-off layouts the worst setup slack at SS is +151.7 ps in the top,
+45.1 ps in the ingress and +146.2 ps in the tile, and the worst hold slack at
FF is +8.2, +1.1 and +6.7 ps (run 30). Timed flat across both levels, the
block has +45.1 ps of setup and +2.4 ps of hold (run 30).


Clocks
======

``clk`` is the engine clock at 800 MHz and ``fclk`` the fabric clock at
400 MHz. They are asynchronous to each other, and the block synchronizes what
crosses between them. Both enter at the northwest corner, where the chip's
clock tree must deliver them. In ``shift`` mode both clocks run at 10 ns.

The parser and the host writer balance their own registers against the
block's insertion delay, measured from the clock pin to each register's clock
pin at SS on the extracted top. A partition's registers count with the
arrival at its clock pin plus the latency in its timing view.

=========  ====================  =============  ===========  =====================
clock      insertion delay       skew           limit        where
=========  ====================  =============  ===========  =====================
``clk``    341.0 to 389.6 ps     48.5 ps        595 ps,      top finishing check,
                                                100 ps       run 30, base and ECO
``fclk``   251.3 to 263.2 ps     11.9 ps        595 ps,      top finishing check,
                                                100 ps       run 30, base and ECO
=========  ====================  =============  ===========  =====================

A neighbour that balances to the middle of the ``clk`` window (about 365 ps)
is within 25 ps of every register of the block. The tile's own tree has a
latency of 179.8 ps and the ingress's 268.9 ps at SS (sign-off clocks, run
30), and the top reaches the tiles' clock pins 182.9 to 186.6 ps and the
ingress's 97.1 ps after the entry.


Resets
======

``rst_n`` is the engine reset. It can be asserted at any time, is held low for
at least four ``clk`` cycles with ``clk`` running, and is synchronized inside
the block. ``frst_n`` must come from the fabric asserted and released on
``fclk``, like the AHB master's reset, because the register block uses it
without a synchronizer. At power-up both resets are asserted together for at
least four ``fclk`` cycles with both clocks running.

The parser and the host writer must be reset together with the core, whenever
``rst_n`` is asserted. After a core reset both contexts start a new map on the
parser's side and on the block's, so their map boundaries agree. A fabric reset
alone does not affect the core or its traffic.

=============  =============  ==================================  ===================================
reset          domain         timing at the pin                   neighbours
=============  =============  ==================================  ===================================
``rst_n``      ``clk``        none, synchronized inside; the      the parser and the host writer are
                              ports take a word from the seventh  reset with it and start both
                              ``clk`` edge after release (eighth  contexts at a new map
                              when the first stage resolves
                              late)
``frst_n``     ``fclk``       1,100 ps after the ``fclk`` edge,   the fabric's AHB master, released
                              asserted and released on ``fclk``   on the same edge
=============  =============  ==================================  ===================================

In ``test_mode`` the core reset bypasses its synchronizer, so the tester drives
it from the pin. The tester then holds ``test_mode`` high for at least five
``clk`` edges after it releases ``rst_n``.


Obligations of the neighbours
=============================

The parser must keep to these rules.

* It holds ``valid`` and the word until the word is taken, on each lane and on
  the descriptor port.
* It starts a context's next map only after all entries and the end descriptor
  of the previous map on that context have been taken.
* It sends no more entries for a map than the map's descriptors announce.
* It is reset with the core and then starts both contexts at a new map.

The host writer takes the stream under the AXI4-Stream rules and may hold
``tready`` low at any time. It is reset with the core and drops a map whose
``tlast`` it has not seen when the reset comes.

The fabric issues no transfer while ``frst_n`` is low, and selects the block's
4 KB window with ``hsel``.


Port budgets
============

The block is constrained with these delays outside its ports. An input delay is
the time after the clock edge at which the value arrives at the pin, and an
output delay the time that the neighbour needs before the next edge.

================================ ========== ================= ====================
ports                            clock      external delay    inside the block
================================ ========== ================= ====================
``laneN_*``                      ``clk``    550 ps            660 ps
``desc_*``                       ``clk``    500 ps            710 ps
``m_axis_*``                     ``clk``    600 ps            610 ps
``ahb_*``, ``frst_n``            ``fclk``   1,100 ps          1,325 ps
``scan_in``, ``scan_out``        ``clk``    500 ps (``func``)
bit 48 of the scan ports         ``fclk``   1,000 ps
                                            (``func``)
every port in ``shift``          both       4 ns
================================ ========== ================= ====================

The inside share is the period less the external delay and the clock's setup
uncertainty. The ``func`` constraints hold these budgets (``mfm.func.sdc`` in
the hand-off), and the block's sign-off run meets them with the partitions'
timing views. ``rst_n`` has no budget, because it may change at any time. Its
paths inside the block reach only the reset synchronizer and are held to one
``clk`` period.


Scan
====

The block has 49 scan chains, each within one partition instance and one clock
domain and at most 1,000 flops long.

============================ ========== =========== =================================
bits                         chains of  chains      flops a chain
============================ ========== =========== =================================
``[6k +: 6]`` for tile *k*   tiles      6 each      462 or 463
``[24 +: 14]``               ingress    14          914 or 915
``[38 +: 10]``               top        10 on       789
                                        ``clk``
``[48]``                     top        1 on        172
                                        ``fclk``
============================ ========== =========== =================================

The bit mapping by instance is also in *Dosso-MFM interface*, section Scan. In
``shift`` mode ``scan_en`` and ``test_mode`` are 1, and in ``func`` mode both
are 0. ``test_mode`` bypasses the core reset synchronizer, so that the tester
drives the core reset from the pin, and it holds the SRAMs' chip enables low so
that shift cannot write them.


Power
=====

The block's grid ends in an M8 and M9 mesh over the whole die. It drops onto the
partitions' M6 straps. The M9 straps run north and south, 1.6 um wide, with a
strap of each supply every 10.8 um (VDD at x = 8.28 + 10.8 k um, VSS at
x = 5.08 + 10.8 k um). The chip's grid must join each strap at least every
43.2 um along it. The top's drop is signed off with feed points at
y = 21.6 + 43.2 k um on every strap, 31 VDD and 31 VSS straps at five heights
each. The static IR drop is at most 2% in the top and 1% in each partition, 3%
in all.

===============  ===========  =====  ====================
level            static drop  limit  where
===============  ===========  =====  ====================
``mfm``          1.03%        2%     sign-off ir, run 30
``mfm_tile``     0.34%        1%     sign-off ir, run 30
``mfm_ingress``  0.19%        1%     sign-off ir, run 30
===============  ===========  =====  ====================

These drops and the power behind them (74.89 mW on ``test=workload`` at the
typical corner, run 30, against 83.51 mW in release 1.1) are estimates. Each SRAM counts with its own
typical-only Liberty view, which draws 2.157 mW at its clock pin when the
macro is clocked in every cycle and 0.129 mW of leakage, and sign-off adds
the limits' 3 mW for each of the eight 256 x 128 macros and 2 mW for
each of the four 256 x 64 macros on top of it, 32 mW in all. The macros'
clocks are gated, so their own share follows the cycles that access them.


Hand-off views
==============

``make handoff`` writes every view of the three levels into
``build/handoff/base/LEVEL/`` for the signed-off design and
``build/handoff/eco/LEVEL/`` for the sequence-wrap ECO (see `ECO`_) and
``build/handoff/revised/LEVEL/`` for the revised design (see `Revised
design`_), with
``LEVEL`` standing for ``mfm_tile``, ``mfm_ingress`` or ``mfm``. It builds
each level to GDS and views first, and copies the parasitics from each level's
whole sign-off run, which must have been run before (``make signoff``, then
the ECO runs). A missing file stops it. Nothing of it is committed.

.. list-table::
   :header-rows: 1
   :widths: 16 40 44

   * - view
     - file in ``build/handoff/VARIANT/LEVEL/``
     - built by
   * - GDS
     - ``LEVEL.gds``
     - ``make tile-gds``, ``ingress-gds``, ``top-gds``; ``eco-top-gds`` for the
       ECO top, which merges the ECO tile's GDS
   * - LEF
     - ``LEVEL.lef``
     - ``make tile-views``, ``ingress-views``; the top's from its finished
       layout by ``make handoff`` (base) and ``eco-top-views`` (ECO)
   * - Liberty
     - ``LEVEL_slow.lib``, ``LEVEL_fast.lib``, ``LEVEL_typical.lib``
     - as the LEF, a session a corner, from the ``func`` constraints without
       their driving cells
   * - netlist
     - ``LEVEL.v``, without fillers and taps
     - ``make tile-final``, ``ingress-final``, ``top-final``;
       ``eco-top-final`` for the ECO top
   * - SPEF
     - ``LEVEL_slow.spef``, ``LEVEL_fast.spef``, ``LEVEL_typical.spef``
     - the level's whole sign-off run (``parasitics/SS.spef``, ``FF.spef``,
       ``TT.spef``); one set of extraction rules serves every corner
   * - SDC
     - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - the constraints of both modes, as committed
   * - port budgets
     - ``LEVEL.budgets.tsv``, the partitions only
     - ``make handoff``, listed from the partition's constraints of both modes
   * - ECO scripts
     - ``build/handoff/eco/scripts/``: the patch and its make file, the ECO
       flow scripts and their make file
     - ``make handoff``

The SDC files source the sign-off command's ``sdc.tcl`` for
``at_mean_arrival``, by which a partition's port delays count from the mean
clock arrival of its own registers. A tool without it needs that command
defined, or the delays given against the clock edge.

The top's Liberty views are written from the extracted, finished top with
the partitions' views in it. Paths inside a partition therefore come from the
partition's own view, and the SRAM arcs in every view from the SRAMs'
typical-only Liberty (see `Estimates`_).


Partition budgets
=================

Each partition's port delays in its constraints are its budget against the
top. Every delay counts from the mean clock arrival of the partition's own
registers, and every minimum delay is 0.

=========================================  ======  ==========  ==========
ports                                      dir.    ``func``    ``shift``
=========================================  ======  ==========  ==========
tile ``req_*`` but ``req_credit``          in      500 ps      4,000 ps
tile ``req_credit``, ``ret_*``, ``res_*``  out     500 ps      4,000 ps
tile ``ret_drain_credit``,                 in      500 ps      4,000 ps
``ret_move_credit``
tile and ingress ``rst_n``                 in      500 ps      5,000 ps
tile and ingress ``scan_in``               in      800 ps      5,000 ps
tile and ingress ``scan_out``              out     800 ps      5,000 ps
ingress ``laneN_valid``, ``laneN_data``    in      640 ps      5,000 ps
ingress ``laneN_ready``                    out     600 ps      5,000 ps
ingress ``desc_valid``, ``desc_data``      in      600 ps      5,000 ps
ingress ``desc_ready``                     out     550 ps      5,000 ps
ingress ``reqN_*`` but ``reqN_credit``,    out     500 ps      4,000 ps
``drn_valid``, ``drn_ctx``,
``drn_overflow``
ingress ``reqN_credit``, ``resN_*``,       in      500 ps      4,000 ps
``mv_*``, ``drn_done``
``scan_en``, ``test_mode``                 in      held at 0   held at 1
=========================================  ======  ==========  ==========

How these compare with the assembled top is in *Dosso-MFM specification*,
section Partition boundaries. ``make port-budgets`` times the routed top with
the partitions' views, both modes at SS and FF, and holds every partition pin
to these figures. Every group is within its budget, the lanes closest with
33.4 ps left at SS and the lane readies next with 42.0 ps (run 30). The ECO
keeps the tile's ports and budgets.


Estimates
=========

The SRAMs have one typical timing view, which every corner reads, with a
derate of 10% on their arcs in place of the cells' 5%. The following figures
rest on it and are estimates:

* every setup and hold slack on a path into or out of an SRAM, at every level,
  flat included, and the partitions' and top's Liberty views of such paths;
* the power of every level (each SRAM by its own view, plus 3 or 2 mW
  added to each macro) and the static IR drop that follows from it.

The clock figures, the port budgets and the slack of the paths between the
levels do not rest on it.


ECO
===

The sequence-wrap ECO changes the tile's replace compare to a modulo-2\ :sup:`16`
serial-number compare: an entry replaces the stored one when the signed 16-bit
difference of their sequence numbers is positive. The RTL change is a patch to
the frozen sources (``eco/seq_wrap.patch``), which ``make eco-tree`` applies to
a copy in ``build/eco/tree``. The frozen sources stay as they are.

The tile is rebuilt as an ECO on its frozen database into ``build/eco/mfm_tile``
and keeps its outline, pins and LEF. The ECO top takes the signed-off top's
finished database and extraction, reads the ECO tile's views and is timed
again. It is repaired only where those views break a path, and only the nets
that a repair changes are routed again (``make eco-top-final``, into
``build/eco/mfm``). Its sign-off configuration holds its ports, logic, clock
tree, placement, pins and outline to the base top's (``signoff/mfm_eco.toml``).

The ECO tile's timing views differ from the base tile's by little, and no
path of the top missed with them, so the ECO top's layout is the signed-off
top's, cell for cell and wire for wire, with the ECO tile's GDS merged in. For
chip integration the block therefore keeps its outline, pins, clock entry,
insertion delay and skew, feed points and port budgets. Only the GDS, the
netlists of the tiles, their parasitics and the timing views change. These
are in ``build/handoff/eco/``, next to the base design's in
``build/handoff/base/``.

Flat timing of the ECO design, on the sign-off netlists and parasitics of the
ECO tile, the ingress and the ECO top (``make eco-flat-timing``, run 30):

=====  ======  ==========  =========
mode   corner  setup (ps)  hold (ps)
=====  ======  ==========  =========
func   slow    +45.1       +17.5
func   fast    +366.6      +2.4
shift  slow    +5,273.4    +17.5
shift  fast    +5,569.8    +5.7
=====  ======  ==========  =========

Scan shift through every chain and the four-state check also pass on the ECO
netlists (``make eco-scan-sim-tile``, ``eco-scan-sim-ingress``,
``eco-scan-sim-top``, ``eco-xcheck-netlist``).

The ECO tile's and the ECO top's whole sign-off runs pass (SIGNOFF PASS for
``mfm_tile_eco`` and ``mfm_eco``, run 30). The ECO tile reads +61.2 ps of setup
at SS and +6.7 ps of hold at FF; the ECO top reads the base top's +151.7 and
+8.2 ps. The ECO changes 53 of the tile's 10,508 logic cells (48 added, 5
removed), against 210 allowed, and the ECO top draws 74.92 mW.


Revised design
==============

The revised design changes ``STREAM_HOLD`` and ``ID`` (*Dosso-MFM interface*,
section Revised design) and is taken on the sequence-wrap design as a
metal-only ECO of the top. Its RTL is a second patch,
``eco/stream_hold.patch``, applied after ``eco/seq_wrap.patch`` to a copy of
the sources in ``build/stream_hold/tree`` (``make hold-tree``). The ECO stage
(``make metal-eco-final``, into ``build/metal_eco/mfm``) rewires spare cells
of the routed sequence-wrap top and routes again only the nets whose pins
changed. The partitions are the sequence-wrap ECO's, unchanged, GDS and
views.

For chip integration the block keeps every cell and its place, the fill,
its outline, pins, clock entry and feed points. One clock sink moves: the
spare flop that becomes the first-beat register leaves its spare clock gate
for the slice's main-register clock. The layers whose shapes changed, from a
comparison of the two tops' GDS layer by layer (``make metal-eco-layers``):

=========  ===============  ===============
layer      shapes removed   shapes added
=========  ===============  ===============
M2         114              129
M3         76               121
M4         33               80
M5         26               63
M6         12               25
M7         5                9
V1         59               71
V2         70               107
V3         31               67
V4         15               50
V5         12               22
V6         6                13
=========  ===============  ===============

M1, the base layers and M8 and M9 are unchanged, and no cell placement
differs. The nets routed again are listed in
``build/metal_eco/mfm/reports/metal_eco_nets.txt``: 32 in all, 13 of them new
nets between the spares and the logic they join, the others the nets that
those pins left or joined, among them the slice's main-register clock leaf,
one spare clock leaf and the spares' ties. Sign-off's ``frozen`` check counts
the nets whose wiring differs (``nets_rerouted``) on its own.

``make handoff`` writes the revised design's views into
``build/handoff/revised/LEVEL/`` as for the other two builds, and the patches
and the ECO script into ``build/handoff/revised/scripts/``.


Known limits
============

* Back-to-back messages of 384 distinct keys run at 507 entries per 1,000
  cycles in the bench (``test=distinct``, run 30). The reference model's port
  report (``make port-report``) puts the port
  bound of this workload at 0.73 entries a cycle, because the busiest tile's
  single SRAM port needs 1.368 accesses a cycle on average per message at 1.0
  entries a cycle. The target of at least 1.0 entries a cycle applies to long
  messages that repeat keys from a pool, which run at 1,196 (``test=workload``,
  run 30).
* A map held just under the limit runs at 777 entries per 1,000 cycles for the
  bench's first pool of 383 keys (``test=near_limit``, seed 1, run 30) and at
  1,049 on average over seeds 1 to 8 (run 16). The rate is bound by one bank's SRAM port when
  that bank is nearly full (113 of its 128 slots in the first pool), because
  that pool's home buckets crowd together and linear probing leaves its
  entries 3.90 buckets from home on average (*Dosso-MFM specification*,
  throughput section). Linear probing is part of the tile's definition, and
  within it that pool allows at most 860.
* When a map overflows, which new keys are left out is free, because the lanes
  race.
* A context's next map waits at the lanes until the previous map on that
  context has been streamed. A descriptor of such a map also holds up the
  descriptors behind it, and a word of the map after it closes its lane until
  then.
* ``PAIRS`` may trail the stream by at most eight ``clk`` cycles while pairs
  are streamed, and is exact once the stream has been idle for that long and
  three ``fclk`` cycles more.
* A core reset loses all maps in progress, including a map that was partly
  streamed.
