Hold cells at the top: scan order and spine gates from the tree
===============================================================

Release 1.0's top holds 372 hold buffers (run 23), with +4.9 ps of hold at
FF at sign-off. Run 18 tried three kinds of change to the tree itself and
found none that cut the count reliably. This run looked at where the 372
cells sit on the release layout and changed the two places in the top's
clock stage that decide most of them. The partitions are unchanged, and
every trial below rebuilds the top from the release's detailed placement
with the same flow.

Where the cells sat
-------------------

Each hold buffer was followed to the register or logic pins that it pads,
385 pins for the 372 cells:

=================================================  =====
endpoint                                           pins
=================================================  =====
return FIFO entries, scan input                    163
spine return registers, data (tile outputs)        90
AHB read data and scratch registers (fclk ports)   56
spine request registers, data (ingress outputs)    25
other                                              51
=================================================  =====

Of the 7,997 shift paths between top flops, 6,768 stay on one leaf of the
tree and needed no cell, 943 change leaf under one clock gate and needed
12, and 296 cross from one gate's branch to another's and needed 166. The
chains were stitched by location before the tree existed, so they cross
between gates in whatever order placement gives, and a gate's branch
arrives up to 33 ps after its neighbour's at FF. With the 5% derates on the
part of the tree that two gates do not share, such a crossing meets the
5 ps margin only when it launches from the later branch.

The spine return registers were clocked about 40 ps after the tiles'
registers that feed them (one tile output at FF: tile pin 101.5 ps, spine
register 237.4 ps), and after the FIFO entries that they feed as well,
because the builder put an extra buffer in front of three of the four
gates.

Changes
-------

Both go into the top's clock stage, after the tree is built and before the
stage's timing repair.

* Scan order from the tree. Each chain keeps its flops and its last flop.
  The others run gate by gate from the latest mean arrival at FF to the
  earliest, and within a gate leaf by leaf from the earliest to the
  latest, so a crossing between gates launches from the first gate's
  latest leaf into the next gate's earliest. Only scan inputs move, buffers
  left without a load are removed, and the step stops with an error if the
  cells between flops would change a chain's polarity.
* The four spine return gates hang one level higher in the tree, which puts
  their registers between the tiles' registers and the FIFO entries.

=============================================================  ==========  ===============  ================  ========================
top layout                                                     hold cells  hold at FF (ps)  setup at SS (ps)  clk insertion (skew), ps
=============================================================  ==========  ===============  ================  ========================
release 1.0 (run 23)                                           372         +5.3             +143.0            329.8 .. 383.1 (53.3)
leaves sorted by arrival at SS                                 332         +5.2             +139.1            -
leaves sorted by arrival at FF                                 309         +5.3             +144.2            -
gates by mean arrival, leaves earliest first                   225         +5.3             +139.7            -
the same, with the tree's own evening-out step                 255         +5.2             +135.9            335.9 .. 393.5 (57.6)
the same order, spine return gates one level higher (adopted)  187         +5.3             +142.8            330.4 .. 384.3 (53.9)
=============================================================  ==========  ===============  ================  ========================

Hold and setup are the flow's own figures at the finishing stage. The rows
with ``-`` were not read for the clock. The second, third and fifth rows were
built with the first version of the scan order below, and the fourth gave 227
cells with it. Sorting single leaves by arrival leaves too many crossings
between gates with nearly equal arrivals, where the derates decide, and the
estimates at the tree stage misorder some of them. The adopted layout's cells
pad 205 register and logic pins: the AHB registers behind the fclk ports (61),
the move FIFO entries' data inputs (27, which now launch from the earlier
spine registers), the spine request registers (20), the spine return registers
(18), scan inputs (35, 30 of them the FIFO entries') and other logic (44). The
commit that adopted the layout gave 16 and 26 for the spine return registers
and the FIFO entries' scan inputs, which were read on a trial layout with the
first scan order.

A failed first version
----------------------

The first scan order also moved the end of each chain, and rewired the
input of the cell nearest the old last flop on its way to ``scan_out``. On
four chains that cell also drove logic, so the top's function changed. Its
whole sign-off failed::

  SIGNOFF FAIL mfm (not signed off): 24 passed; failed: gatesim, equiv, rtl, power, ir, record; not applicable: frozen, antenna, rebuilt, faults

and so did the netlist four-state check (``only 0 of 2 maps streamed in
4000 cycles``). The scan order now keeps each chain's last flop, so it
touches no cell on the way to ``scan_out``.

Sign-off of the adopted layout
------------------------------

Before the whole run, the checks that the change can move were run on the
top alone::

  PASS  equiv        6 of 6 items passed, 18 s
  PASS  rtl          6 of 6 items passed, 21 s
  PASS  electrical   13 of 13 items passed, 49 s
  PASS  slack        42 of 42 items passed, 50 s
  PASS  gatesim      24 of 24 items passed, 169 s
  PASS  clocks       16 of 16 items passed, 241 s
  figures: period_ns=1.25 setup_slack_ns=0.1387 hold_slack_ns=0.003986

Flat timing and the port budgets passed on the flow's own netlists and
extraction (func SS setup +30.9 ps, func FF hold +5.2 ps, shift FF hold
+8.0 ps, least budget margin lanes 27.7 ps).

Hold at sign-off falls from +4.9 to +4.0 ps with 185 fewer cells, since
the repair still pads the ends that miss its 5 ps margin and no more.

Not checked
-----------

* The scan order and the gate move are the top's own. The partitions'
  chains and trees are unchanged.
* The remaining cells on the AHB registers come from the fclk ports' input
  delays against the registers' clock, not from the tree, and were not
  worked on.
