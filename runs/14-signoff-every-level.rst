Whole sign-off of every level
=============================

Every level was rebuilt from the frozen RTL and run whole through the sign-off
command, the tile first, then the ingress, then the top, each with
``--record``. All three end in SIGNOFF PASS::

  SIGNOFF PASS mfm_tile: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
  SIGNOFF PASS mfm_ingress: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
  SIGNOFF PASS mfm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``record`` is not applicable in a run that writes ``runs/signoff.csv``, and
``levels`` at the top found both partitions' runs on the same GDS and RTL.

What the top's first run found
------------------------------

The top's first whole run, on the layout of run 13, failed six checks:

* ``electrical``: 759 ports met a partition pin with no buffer
  (``desc_data[0]`` and 758 more). Every port now gets a buffer, and a 4.32 um
  column of rows between the die's west edge and the ingress takes those of
  the lanes and descriptors. The east strip gave up the width.
* ``ir``: 2.39% on VDD at the centre of a tile, against the top's 2%. Sign-off
  takes each partition's current as one load, which the top's M7 straps over
  it carry down. Trial layouts with M7 straps every 5.4 um (was 10.8) read
  1.85%, and with M8 and M9 every 10.8 um (was 21.6) 2.02%. Both together
  read 1.18%.
* ``slack``: removal at the reset synchronizer's two asynchronous stages in
  shift mode (-66 ps at SS). Test mode bypasses those stages, and the hold
  check from ``rst_n`` to them is cut in shift mode with that reason.
  The next layout then missed hold by 7.1 ps at FF from ``rst_n`` through the
  bypass to ``top_rst_n``, a path that the functional mode's case analysis
  closes, so the flow's hold repair never saw it. A delay cell in front of the
  bypass, kept with it, closes it.
* ``exceptions``: three crossing bounds of the shift constraints lacked a
  reason that the check accepts; they now carry the functional mode's.
* ``levels``: the partitions' runs predated the reset bypass change.
* ``record``: the top had no recorded figures.

The ingress's next whole run failed ``electrical``: 17 SE pins of lane 3 at
up to 417 ps at SS, against 320 ps. Static timing gives a net that case
analysis holds no slew, so repair had never seen ``scan_en``'s tree. The
ingress now lifts that case analysis while ``repair_design`` runs.

Figures
-------

=========================  ===========  ===========  ===========
figure                     mfm_tile     mfm_ingress  mfm
=========================  ===========  ===========  ===========
setup slack, SS            +112.3 ps    +40.7 ps     +71.6 ps
hold slack, FF             +7.0 ps      +8.3 ps      +6.8 ps
clock latency, SS          162 ps       257 ps       358 ps
clock skew                 18 ps        35 ps        26 ps
static IR drop (limit)     0.43% (1%)   0.17% (1%)   1.18% (2%)
power, ``test=workload``   17.7 mW      9.2 mW       83.7 mW
placed cells               12,390       40,257       19,479
logic cells                10,575       28,659       14,884
mutants caught             26/30 19/20  28/30 20/20  29/30 20/20
lines, branches covered    100%, 100%   100%, 99.3%  100%, 99.7%
router violations          0            0            0
=========================  ===========  ===========  ===========

The top's power and drop count each partition with its own run's power. The
four levels hold 85,843 logic cells in all. The top's clock figures are
sign-off's, over the top's own registers. The flow's check at the finishing
stage, over the registers of both levels on the extracted tree with the
partitions' latencies from their timing views, gives clk 333.5 to 377.3 ps
from the entry with 43.9 ps of skew, the partitions' own spreads 15.5 to
25.9 ps, and fclk 247.7 to 256.0 ps.

Not judged or estimated
-----------------------

* Power and IR drop rest on the SRAMs' typical-only views and are estimates.
  Paths into the SRAMs are timed on that one view at both corners.
* The DRC deck ran on a sample of windows (157 of the top's 782), and markers
  of the 13 rules that stock blocks also break are not judged.
* The top still has 1,724 hold delay cells, mostly on paths into the return
  router's FIFO entries, whose clock gates' branches differ by a buffer
  level (run 13).
* The lanes, descriptors and scan ends take more of the boundary than the
  ingress's and tiles' constraints leave them (specification, Port budgets).
  The top's own timing with the views meets on them.
