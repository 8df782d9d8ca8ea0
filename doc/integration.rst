=======================
Dosso-MFM integration
=======================

Dosso-MFM is delivered as one hardened block, ``mfm``, which contains the
ingress partition and four bank tiles. It sits at the end of a deserialization
engine, with the parser on its west edge, the host writer on its east edge and
the fabric on its south edge. At placement its outline is 334.1 x 222.75 um,
and this may still move until the top is routed. The ports, formats and
registers are specified in *Dosso-MFM interface*.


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

The block holds about 86,000 standard cells before clock tree and repair (first
synthesis, ASAP7 LVT at SS) and 12 SRAM macros. All cells are LVT.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - part
     - cells (first synthesis)
     - outline at placement
   * - ``mfm_tile``, 4 instances
     - about 10,600, 2,760 flops and 17 clock gates, with 2 x
       ``fakeram_256x128`` and 1 x ``fakeram_256x64``
     - core 115.8 x 84.8 um, die about 118 x 87 um, set by the SRAM height
   * - ``mfm_ingress``
     - about 28,700, 12,770 flops
     - core 57.5 x 218.2 um, a strip over the full height
   * - top, its own
     - about 14,900, 8,025 flops
     - spine 46.6 um high, east strip 23.3 um wide, a 4.3 um column of port
       buffers west of the ingress, channels 4.3 and 4.5 um
   * - ``mfm``
     - about 86,000
     - die 334.1 x 222.75 um (3:2)

The tiles stand in two rows with the spine between them, the ingress strip on
the west side and the top's own strip on the east side. The die and its pin
edges are drawn in *Dosso-MFM specification*, section Floorplan.

At placement the worst setup slack at SS is about +292 ps in the top, about
+78 ps in the ingress and +166 ps in the tile, and +148 ps in the tile after
its clock tree.


Clocks
======

``clk`` is the engine clock at 800 MHz and ``fclk`` the fabric clock at
400 MHz. They are asynchronous to each other, and the block synchronizes what
crosses between them. Both are delivered to the northwest corner. The block's
insertion delay from that corner is at most 595 ps and its skew at most 100 ps,
and the parser and the host writer balance against these on the same spine. The
tile's own tree has a latency of 167 to 179 ps. The block's insertion delay and
skew remain targets until the top's tree is balanced against the partitions. In ``shift`` mode both
clocks run at 10 ns.


Resets
======

``rst_n`` is the engine reset. It can be asserted at any time, for at least one
``clk`` cycle with ``clk`` running, and the block synchronizes it. ``frst_n``
must come from the fabric asserted and released on ``fclk``, like the AHB
master's reset, because the register block uses it without a synchronizer.
At power-up both resets are asserted together for at least four ``fclk`` cycles
with both clocks running.

The parser and the host writer must be reset together with the core, whenever
``rst_n`` is asserted. After a core reset both contexts start a new map on the
parser's side and on the block's, so their map boundaries agree. A fabric reset
alone does not affect the core or its traffic.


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
uncertainty. ``rst_n`` has no budget, because it may change at any time. Its
paths inside the block reach only the reset synchronizer and are held to one
``clk`` period.


Scan
====

The block has 49 scan chains, each within one partition instance and one clock
domain and at most 1,000 flops long.

============================ ========== =========== =================================
bits                         chains of  chains      flops a chain
============================ ========== =========== =================================
``[6k +: 6]`` for tile *k*   tiles      6 each      459 or 460
``[24 +: 14]``               ingress    14          818 or 819 with the first rehash
                                                    buffer, about 912 with the
                                                    24-entry buffer now built
``[38 +: 10]``               top        10 on       785 or 786
                                        ``clk``
``[48]``                     top        1 on        169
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
y = 21.6 + 43.2 k um on every strap. The static IR drop is at most 2% in the top and 1% in
each partition, 3% in all. The SRAMs are taken as 3 mW for each of the eight
256 x 128 macros and 2 mW for each of the four 256 x 64 macros (estimates).


Hand-off views
==============

Each view is built by make from a clean checkout. In a target, ``NAME`` is the
level's short name (``tile``, ``ingress`` or ``top``), for example
``make tile-views``. Paths are under ``build/``, with ``LEVEL`` standing for
``mfm_tile``, ``mfm_ingress`` or ``mfm``.

.. list-table::
   :header-rows: 1
   :widths: 10 16 44 30

   * - view
     - target
     - path
     - built so far
   * - GDS
     - ``NAME-gds``
     - ``LEVEL/final.gds``
     - tile
   * - LEF
     - ``NAME-views``
     - ``LEVEL/views/LEVEL.lef``
     - tile
   * - Liberty
     - ``NAME-views``
     - ``LEVEL/views/LEVEL_slow.lib``, ``LEVEL_fast.lib`` and
       ``LEVEL_typical.lib``
     - tile
   * - netlist
     - ``NAME-final``
     - ``LEVEL/final.v``
     - tile, and the ingress's synthesized netlist ``mfm_ingress/synth.v``
       (``ingress-synth``)
   * - SPEF
     - ``NAME-final``
     - ``LEVEL/final.spef``
     - tile
   * - SDC
     - ``NAME-final``, ``NAME-views``
     - ``LEVEL/final.sdc`` and ``LEVEL/views/LEVEL.func.sdc`` for ``func``,
       and the source files ``constraints/LEVEL.func.sdc`` and
       ``constraints/LEVEL.shift.sdc`` for both modes
     - tile, and the sources of every level

The tile's views are written from its routed and finished layout, and the
top's floorplan places the partitions from their LEF and Liberty views. The
ingress has no layout views yet, and nothing of the top level is in ``build/`` yet, so
the block itself cannot be handed off. There is no ECO design yet.


Known limits
============

* Back-to-back messages of 384 distinct keys run at 507 entries per 1,000
  cycles in the bench (``test=distinct``). The reference model puts the port
  bound of this workload at 0.77 entries a cycle, because the busiest tile's
  single SRAM port needs 1.307 accesses a cycle on average per message at 1.0
  entries a cycle. The target of at least 1.0 entries a cycle applies to long
  messages that repeat keys from a pool, which run at 1,196 (``test=workload``).
* A map held just under the limit runs at 777 entries per 1,000 cycles for the
  bench's first pool of 383 keys (``test=near_limit``, seed 1) and at 1,049 on
  average over seeds 1 to 8. The rate is bound by one bank's SRAM port when
  that bank is nearly full (112 of its 128 slots in the first pool), because its
  entries sit 3.7 buckets from home on average.
* When a map overflows, which new keys are left out is free, because the lanes
  race.
* A context's next map waits at the lanes until the previous map on that
  context has been streamed. A descriptor of such a map also holds up the
  descriptors behind it.
* ``PAIRS`` may trail the stream by a few ``clk`` cycles while pairs are
  streamed, and is exact once the stream is idle.
* A core reset loses all maps in progress, including a map that was partly
  streamed.
* The outline and timing figures above are at placement and may still move.
