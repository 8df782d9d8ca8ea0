Top clock tree and routing
==========================

The top's trees start at the northwest entry and reach each partition's clock
pin on the spine, balanced against the latency in the partitions' timing
views. The stage stops if insertion passes 595 ps or skew over the registers
of both levels passes 100 ps. At the tree stage, with placement wires, clk
reached its registers at 342 to 371 ps (28 ps of skew) and fclk at 290 to
292 ps.

Two failed routes
-----------------

The first routes failed. Two causes were found in the logs:

* The router's repair bought sharper edges on nets into or over the
  partitions and added 6,365 buffers (``Found 5848 net(s) into or over blocks
  that need sharper edges``). No sign-off limit asks for crosstalk repair.
  Hold repair then put 6,396 delay cells into the spine's FIFOs, and global
  routing overflowed by 636 tracks. The top now turns that repair off
  (``noise_repair 0``), and overflow after hold repair fell to 19 tracks.
* The violations sat in two heaps just outside the ingress's east edge
  (``32 at ( 60.79 88.05 ) - ( 60.97 88.93 ): more nets than tracks``). The
  pin placer had packed the bus band's ends onto every M4 and M6 track, and
  the top's M6 straps, a pair every 5.4 um, crossed the channel in front of
  some of those pins, which could then not leave on M6.

The ingress now spreads its 899 bus pins evenly over the band's free tracks,
551 on M4 and 348 on M6, and leaves the M6 tracks beside its own straps free.
The top's M6 straps were moved in line with the ingress's.

=============================================  =================  ===========  ============
step                                           overflow (tracks)  violations   shorted nets
=============================================  =================  ===========  ============
crosstalk repair on, packed pins               636                not read     not read
crosstalk repair off, packed pins              19                 114          39
pins spread evenly                             11                 83           31
pins clear of the straps, straps aligned       11                 0            0
=============================================  =================  ===========  ============

Overflow is after the repairs at global routing, violations are the router's
count at its last iteration, and shorted nets are the extraction's count of
nets that touch another net's metal.

The layout then routed with no violation, and the flow's own timing gave
+209 ps of setup at SS and +10.3 ps of hold at FF.

Hold cells
----------

This route ended with 10,665 delay cells against about 17,700 logic cells. Most
sit on paths into the return router's FIFO entries. Each entry has its own
clock gate, and the builder puts one more buffer level behind some gates than
behind others, so a capture register can be clocked 33 ps after its launch
register (``g_entry[0].stored[50]`` at 206 ps, ``g_entry[1].stored[50]`` at
239 ps, fast corner). Tighter skew bounds and the builder's own balancing
were tried at the tree stage and changed the count by under 2%
(4,421 to 4,484 cells). Of 12,763 delay cells in a later build, 5,952
chains of them ended at scan inputs, since the chains stitched by location
crossed from gate to gate at almost every flop. The chains now keep the flops
behind one gate together, which brought the top to 2,673 cells, the tile from
2,467 to 891 and the ingress from 12,763 to 4,097, and the signed-off top has
1,724 (run 14). The remaining cells sit mostly on functional paths into the
FIFO entries, and the tree's uneven branches remain a weakness.
