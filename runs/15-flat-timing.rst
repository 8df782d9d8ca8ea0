Flat timing and the project's checks on the signed-off netlists
===============================================================

``make flat-timing`` read the final netlists that sign-off wrote for the top
and both partitions, with sign-off's extracted parasitics for the top and for
each of the five partition copies, in one session for each mode and corner
(OpenSTA, about five minutes in all). No loaded pin was left without
parasitics.

=====  ======  ============  ===========
mode   corner  setup (ps)    hold (ps)
=====  ======  ============  ===========
func   slow    +40.7         +22.2
func   fast    +335.8        +6.8
shift  slow    +5,263.6      +31.6
shift  fast    +5,589.5      +10.3
=====  ======  ============  ===========

Worst paths::

  func slow setup  u_ingress/g_lane[1].u_lane.head_data[1] -> u_ingress/g_lane[1].u_lane.u_crc.first_crc[1]   40.7 ps
  func fast hold   u_return_router.g_tile[1].u_drain_fifo.g_entry[0].stored[45] -> ...g_entry[0].stored[50]     6.8 ps
  func fast hold   u_tile0/u_fifo.g_entry[0].stored[143] -> u_tile0/u_fifo.g_entry[0].stored[130]               6.9 ps

The worst setup path is the ingress's own CRC stage, which reads the same
+40.7 ps in the ingress's sign-off run. The worst hold paths are scan shifts
inside one clock gate's group, in the top and in a tile copy, and they read
within 0.2 ps of the levels' own runs.

The same run also did:

* ``make scan-sim-tile``, ``scan-sim-ingress`` and ``scan-sim-top``: every
  chain shifts through (tile 6 chains of 460 flops, ingress 14 of up to 912,
  top 49 chains through the partitions' copies, 1,040 shifts).
* ``make xcheck-netlist``: no control output is unknown after reset on the
  netlists of every level (695 core and 347 fabric cycles, 2 maps).
* The self-tests: a tile netlist with one scan link moved past two flops fails
  the shift (64 mismatches), and flat timing without one tile copy's
  parasitics fails (13,089 unannotated pins).

The whole of ``make signoff`` then ran on a clean clone of commit e1507ae,
from synthesis to GDS at every level, and ended in ``SIGNOFF TARGET PASS``
after 40 minutes 34 seconds. The three whole runs gave SIGNOFF PASS with the
record check passing against ``runs/signoff.csv`` (tile 28, ingress 27 and top
30 checks passed), and the scan, four-state, flat timing and SLVT checks
reproduced the figures above.
