Top, first placement
====================

The top was placed with abstracts and timing views written from the placed
tile and ingress, on a 330.9 x 220.6 um die with a 44.5 um spine. The first
supply gate failed with PSM-0025 (no terminals on VDD and VSS), because the
top grid had no pins. The M9 straps are now the supply pins.

=========  =========  =========
figure     first run  bare wires
=========  =========  =========
WNS (ps)   +196.5     +190.7
TNS (ps)   0          0
hold (ps)  +7.1       +1.0
overflow   133,887    0
wire (um)  623,977    409,554
cells      18,904     17,049
=========  =========  =========

Almost all of the first run's overflow was horizontal, over the ingress at
every height, on lane nets. Port buffering had put a buffer on every lane and
descriptor input. No row lies west of the ingress, so the buffers went to the
west channel, and each lane wire ran from its west pin across the closed
ingress to the channel and back to the ingress's west pin. A port wired only
to a partition pin now keeps its bare wire, since the partition registers it
at its edge.

With bare wires the tightest gcell was 99%, at the north tile row's pin edge.
The top's cells lay in the spine (13,574), the east strip (3,462) and the
channels (13), nowhere else. The spine's cut counts at x = 70, 120, 184, 240
and 290 um were 899, 1,012, 1,003, 833 and 235 nets.
