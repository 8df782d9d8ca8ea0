Hold cells at the top
=====================

The routed top of run 14 holds 1,724 delay cells. We traced each cell to the
register pin that it pads and to the stage that put it in, then tried to
remove the need for them in the top's clock tree. Every layout here starts
from the same detailed placement (``build/mfm/place.odb`` of run 14) and runs
the tree, routing and finishing stages on four threads. Rebuilt unchanged, the
top gives the same 1,724 cells.

Where the cells sit
-------------------

==============================================  ==========  =======  =====
endpoint (launching side)                       tree stage  routing  total
==============================================  ==========  =======  =====
spine return registers, D (tile outputs)        11          417      428
stream slice beats, D (assembler)               260         164      424
return FIFO entries, SI (previous entry)        176         226      402
spine request registers, D (ingress outputs)    0           117      117
return FIFO entries, D (spine return)           17          78       95
fabric register block, D (AHB ports)            8           39       47
other registers and logic inputs                73          138      211
==============================================  ==========  =======  =====

A cell counts for the stage whose repair put it in or turned a buffer into
it. The FIFO entries take about 500 of the cells, fewer than we had assumed.
The two largest groups are the partitions' outputs into the spine registers
and the assembler's beats into the stream slice.

Why they are there
------------------

Every group is a register-to-register transfer with at most one gate
between, so its hold slack is the flop's clock-to-output (about 31 ps at FF)
less the 8 ps of hold uncertainty, the hold time and the skew between the two
clock pins. That skew has two parts.

* The gated branches split from each other early. A return FIFO entry's 145
  or 163 flops spread over 120 um of the spine under one gate, and the tree
  hangs two or three buffer levels below it (three for 2,119 of the 2,608
  move FIFO flops, two for 2,030 of the 2,320 drain FIFO flops). Launch and
  capture share the tree only down to about 100 ps at FF, so the 5% derates
  on the rest add about 10 ps of skew to each check.
* Neighbours also differ in real arrival. A drain FIFO entry is clocked
  10.0 ps after the spine return register that feeds it (4.1 to 13.5 ps at
  FF), a move FIFO entry 4.5 ps after, and one FIFO entry up to 10 ps after
  or before the next one on its scan chain. The stream slice and the
  assembler differ by only 1.2 ps.

One such pair in run 14's routed top, at FF::

  188.3 ^ g_spine[3].u_return.out_data[80]$_DFF_P_/CLK
  231.3 ^ u_return_router.g_tile[3].u_drain_fifo.g_entry[3].stored[113]$_DFF_P_/CLK
  -14.5   clock reconvergence pessimism

With ideal clocks the same placement meets hold by +15.0 ps at FF, and the
routing stage's repair then adds no cell. The tree is what creates the need.

What multiplies it is the repair. On the tree stage's placement estimates 203
ends missed the 5 ps hold margin, and the repair added 542 cells. On global
routes only 32 ends missed it (worst -1.3 ps), and the repair still added
1,181 (1,156 new cells and 25 resized buffers), because it also pads ends
that meet the margin. The 1,161 ends that it raised had a median of +20.0 ps
before, and a spine return register at +9.6 ps got three HB2 cells and ended
at +57.7 ps.

Clock tree changes
------------------

We first tried the tree builder's own settings. Each was run through the
routing stage's repair on global routes (the cells below are the layout's
total at that point, against 1,724 for run 14's settings):

==========================================  ===========
setting                                     hold cells
==========================================  ===========
``-max_skew 20`` (was 40)                   2,086
``-max_skew 60``                            1,724
``-sink_clustering_size`` 16, 12 (was 24)   2,167, 1,966
``-sink_clustering_max_diameter 20``        2,459
``-max_slew 20``                            1,835
``-no_timing``                              2,884
non-default rule on all upper levels        1,683
==========================================  ===========

``-clone_clock_gates``, ``-may_skew 30``, ``-useful_skew 30``,
``-latency_for_inputs trees`` and ``-no_tree_balance`` built the same tree.

We then copied each clock gate for every 24 of its flops (one leaf's worth)
and placed the copy at the centre of its group, with the original enable and
scan enable, so that a gated flop sits one buffer below its gate and next to
the flops that it trades data with. The drain FIFO path above then shares
the tree down to 164 ps, with 20.2 ps of pessimism removed, and meets hold by
+25.1 ps with no cell. The stream slice fell from 424 cells to 17 and the
FIFO entries' D pins from 95 to none, and the tiles' spine return registers
from 428 to 312. But a scan chain runs through a gate's flops in its own
order and now hops between copies, so the FIFO entries' SI pins rose from 402
cells to 740, and the ingress's spine request registers from 117 to 183. The
copies also load ``scan_en``, which both modes hold constant, so no repair
saw its slew::

  fail slew/func/SS: 57 pins over; worst u_return_router.g_tile[1].u_drain_fifo.g_entry[0].u_entry_gate.u_cell_part7/SE 0.4353 ns (at most 0.32)

Repairing those nets in the tree stage added 58 buffers and moved the tree
and the count again. Groups cut along the scan chains kept the SI paths
inside one copy, but spread the copies.

===========================================  =====  =========  =========  ===============  ===============
finished layout                              hold   hold, FF   setup, SS  clk from entry   fclk
                                             cells  (ps)       (ps)       (skew), ps       (skew), ps
===========================================  =====  =========  =========  ===============  ===============
run 14's tree                                1,724  +7.4       +74.3      333.5 .. 377.3   247.7 .. 256.0
                                                                          (43.9)           (8.3)
gate copies, spatial groups, rule on all     1,576  +5.7       +70.4      335.3 .. 374.6   242.4 .. 259.6
upper levels                                                              (39.3)           (17.2)
the same, ``scan_en`` repaired               1,974  +7.2       +71.3      335.1 .. 373.8   243.0 .. 260.1
                                                                          (38.7)           (17.1)
the same, rule on the upper half             1,653  +6.0       +69.9      335.6 .. 376.2   246.5 .. 263.9
                                                                          (40.6)           (17.4)
gate copies along the scan chains, rule on   2,125  +6.0       +74.3      337.7 .. 381.3   235.0 .. 253.3
all upper levels                                                          (43.6)           (18.3)
the same, ``scan_en`` repaired               1,955  +7.2       +77.0      326.3 .. 375.8   232.2 .. 250.5
                                                                          (49.5)           (18.3)
run 14's tree, repair without padding        402    +5.1       +75.6      333.6 .. 379.4   248.7 .. 257.1
                                                                          (45.8)           (8.4)
===========================================  =====  =========  =========  ===============  ===============

Hold and setup are the flow's own figures at the finishing stage, and the
clock columns are its insertion check over the registers of both levels. Every
layout met the insertion and skew limits. Sign-off's slack, clocks,
equivalence and structure checks passed on the first gate-copy layout (setup
+74.5 ps, hold +5.6 ps), which failed only the ``scan_en`` slew above.

Outcome
-------

No tree change cut the count reliably. Layouts that differ only in how the
copies are grouped, or in a few buffers on ``scan_en``, range from 1,576 to
2,125 cells, and run 14's tree lies in that range. Even the best of them is no
saving, since its 349 gate copies outweigh the 148 cells that it spares (cell
area 58,445 um2 against 58,332), and each copy adds a clocked latch to the
tree's load. The top's clock scripts stay as they were.

The last row takes run 14's tree and stops the repair from padding ends that
already meet the margin (``-hold_missed_only`` in the tree and routing
stages' hold repair, tried on copies of those stage scripts). Detailed
routing then left 164 ends under the margin, which the routing stage's second
repair closed with 169 cells, and the cell area fell to 58,254 um2.
Sign-off's slack and electrical checks pass on that layout::

  PASS  electrical   13 of 13 items passed, 62 s
  PASS  slack        42 of 42 items passed, 62 s
  figures: period_ns=1.25 setup_slack_ns=0.070994 hold_slack_ns=0.004167

Hold at sign-off is +4.2 ps there, against +6.8 ps for run 14. That is the
change that removes the cells, and it belongs to the stage scripts, which the
partitions share.

Not checked
-----------

* The repair without padding was judged by the flow's figures and by
  sign-off's slack and electrical checks only (not clocks, equivalence,
  routing or the decks), and its stage scripts are copies that are not part
  of the flow. The partitions were not rebuilt with it.
* Gate copies grouped and then chained again in copy order were not tried.
  They would change the scan order, which the scan stitching decides.
* A trunk for the top's own registers, which would let launch and capture
  share more of the tree, was not tried.
