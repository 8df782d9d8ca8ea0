Ingress pin plan
================

The first ingress runs with 14 chains (queue depth 6, 11,457 flops) placed
well but did not route. Each fix went into the next run after reading the
congestion map and the module placement.

===  ===================================================  ========  ========  =====
run  change                                               WNS (ps)  overflow  util
===  ===================================================  ========  ========  =====
a    east bus pins free over the full height              +86.5     1,313     56%
b    bus pins within the spine's height, a track apart    +87.1     12        55%
c    scan and test pins north of the bus band             +100.1    5         55%
===  ===================================================  ========  ========  =====

In run a, 1,114 tracks of the vertical overflow lay at y 100 to 120 um across
the whole width (M3 652, M5 587). The pin placer had spread the bank queues'
request ports along the whole strip, so the strip's vertical layers carried
everything to and from the shared logic in the middle. The buses belong at
the spine, so run b put their pins into the spine's band. The overflow left in
run b was port-buffer crowding at the band, which run c cleared by moving the
scan and test pins north of it.

The worst path in all three was the first CRC stage (24 XOR and XNOR levels,
about 1,090 ps of data).
