=======================
Dosso-MFM integration
=======================

Dosso-MFM is delivered as one hardened block, ``mfm``, which contains the
ingress partition and four bank tiles. It sits at the end of a deserialization
engine, with the parser on its west edge, the host writer on its east edge and
the fabric on its south edge. Its first outline is 330 x 220 um (estimate), and
it is fixed at RTL freeze. The ports, formats and registers are specified in
*Dosso-MFM interface*.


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
      .scan_in       (dft_scan_in[36:0]),
      .scan_out      (dft_scan_out[36:0])
    );

The lane and descriptor pins are on the west edge, ``m_axis_*`` on the east
edge and ``ahb_*`` on the south edge below the block's east strip. Both clocks
enter at the northwest corner.


Clocks
======

``clk`` is the engine clock at 800 MHz and ``fclk`` the fabric clock at
400 MHz. They are asynchronous to each other, and the block synchronizes what
crosses between them. Both are delivered to the northwest corner. The block's
insertion delay from that corner is at most 595 ps and its skew at most 100 ps,
and the parser and the host writer balance against these on the same spine. In
``shift`` mode both clocks run at 10 ns.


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


Scan
====

The block has 37 scan chains, each within one partition instance and one clock
domain and at most 1,000 flops long. The bit mapping is in *Dosso-MFM
interface*, section Scan. In ``shift`` mode ``scan_en`` and ``test_mode`` are
1, and their budgets are 40% of the 10 ns shift period. In ``func`` mode both
are 0. ``test_mode`` bypasses the core reset synchronizer, so that the tester
drives the core reset from the pin, and it holds the SRAMs' chip enables low so
that shift cannot write them.


Power
=====

The block's grid ends in an M8 and M9 mesh over the whole die. It drops onto the
partitions' M6 straps. The static IR drop is at most 2% in the top and 1% in
each partition, 3% in all. The SRAMs are taken as 3 mW for each of the eight
256 x 128 macros and 2 mW for each of the four 256 x 64 macros (estimates).


Hand-off views
==============

Each view is built by make from a clean checkout, for the base design and for
the ECO design.

============ ================================= ======================= ==============
view         levels                            corners or modes        path
============ ================================= ======================= ==============
GDS          ``mfm``, ``mfm_ingress``,          none                    to be filled
             ``mfm_tile``
LEF          ``mfm``, ``mfm_ingress``,          none                    to be filled
             ``mfm_tile``
Liberty      ``mfm``, ``mfm_ingress``,          SS and FF               to be filled
             ``mfm_tile``
netlist      ``mfm``, ``mfm_ingress``,          none                    to be filled
             ``mfm_tile``
SPEF         ``mfm``, ``mfm_ingress``,          each extraction corner  to be filled
             ``mfm_tile``
SDC          ``mfm``, ``mfm_ingress``,          ``func`` and ``shift``  to be filled
             ``mfm_tile``
============ ================================= ======================= ==============

All paths are under ``build/``.


Known limits
============

* Back-to-back messages of 384 distinct keys run at about 0.77 entries a cycle,
  because the busiest tile's single SRAM port needs about 1.3 accesses a cycle
  at 1.0 entries a cycle (estimate). The target of at least 1.0 entries a cycle
  applies to long messages that repeat keys from a pool.
* When a map overflows, which new keys are left out is free, because the lanes
  race.
* A context's next map waits at the lanes until the previous map on that
  context has been streamed. A descriptor of such a map also holds up the
  descriptors behind it.
* ``PAIRS`` is exact only while the stream is idle. A read while pairs are
  streamed may be one away from the count.
* A core reset loses all maps in progress, including a map that was partly
  streamed.
