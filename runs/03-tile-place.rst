Tile through detailed placement
===============================

Same RTL as the first run, with the stitching fixed. Timing is at SS (0.63 V,
100 C) with 5% early and late derates on cells and nets, 10% on the SRAMs,
40 ps of setup uncertainty, an ideal clock, scan flops and all 17 clock gates.

==============  ========  ========  ============  =======  =====
stage           WNS (ps)  TNS (ps)  hold FF (ps)  cells    util
==============  ========  ========  ============  =======  =====
floorplan       +80.5     0         -10.8         10,511   54%
global place    +76.1     0         -10.4         10,510   54%
place           +194.6    0         -6.7          11,358   55%
==============  ========  ========  ============  =======  =====

Global routing for congestion first overflowed by 2,924 tracks and was clean
after two more iterations (usage 18.6%, tightest gcell 97%). Scan gave six
chains of 459 or 460 flops on ``clk``.

The worst path ran from the drain sequencer's row counts to its
last-candidate flag through a priority chain of 30 gates, mostly ``OA331x1``
at about 40 ps each, with 194.6 ps to spare.
