Tile routed, and its whole sign-off
===================================

The tile was taken from its clock tree through global and detailed routing,
fill, GDS and its views for the top (``make tile-gds tile-views``, 22 s on six
threads), then through the whole sign-off run.

SRAM clock pins
---------------

Five ways of clocking the SRAMs were compared at the final stage.

=====================================================  =========  =========  ===========================
variant                                                WNS (ps)   hold (ps)  SRAM clock, key/value/meta
=====================================================  =========  =========  ===========================
tree builder's own one-load leaves under the trunk     +117.2     +6.4       181 / 185 / 187 ps
twin of the nearest leaf buffer at the pin             +127.6     +6.7       221 / 227 / 147 ps
twin of the nearest leaf, beside that leaf             +115.9     +6.4       220 / 226 / 148 ps
twin chosen by leaf arrival and distance               +106.7     +6.7       221 / 227 / 217 ps
twin chosen by trial arrival estimates                 +108.0     +4.6       165 / 132 / 191 ps
=====================================================  =========  =========  ===========================

The registers arrive at 149 to 194 ps. The fakeram clock pins sit at one corner
of each SRAM's pin edge, 25 to 65 um from the nearest register leaf, so any
twin of a leaf takes that wire and comes 30 to 50 ps late. The tree builder's
own leaves are padded to the registers' latency, so they stay. The clock stage
now stops when an SRAM is clocked more than 40 ps from the registers' mean.

Sign-off
--------

The first whole run failed ``gatesim`` in all 24 runs: assertions in the
ingress and top RTL were enabled by local reset flags that start at random in
a gate-level run, and fired before reset had acted. Once the assertions waited
for a second reset sample, the run passed::

  PASS  slack        36 of 36 items passed
  PASS  clocks       10 of 10 items passed
  PASS  routing      6 of 6 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  ir           2 of 2 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  mutants      2 of 2 items passed
  SIGNOFF PASS mfm_tile: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

==========================  ==================
figure                      value
==========================  ==================
setup slack, func SS        +124.3 ps
hold slack, func FF         +5.9 ps
clock latency (SS)          169 ps
clock skew                  13 ps
clock slew                  28.9 ps
power                       17.8 mW
static IR drop              0.46% (limit 1%)
die                         117.9 x 86.9 um
cells (synthesis)           10,583
delay cells for hold        2,467
mutants caught              26 of 30, 18 of 20
==========================  ==================

The worst hold is a scan path between two FIFO entries behind different clock
gates, 16 ps apart. Power and IR drop rest on the SRAMs' typical-only views and
are estimates.
