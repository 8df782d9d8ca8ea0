Every level placed on the current RTL
=====================================

A clean build on the RTL with the result bus's ``replace_only`` bit and the
24-entry rehash buffer. The new RTL had first moved the ingress's map
controller to the strip's north end and spread the rehash buffer over its
height (overflow 362). Descriptor pins at the band's height and lanes 0 and 1
north and 2 and 3 south of it brought that down.

=======  ========  ========  =========  ========  =======  ====================
level    WNS (ps)  TNS (ps)  hold (ps)  overflow  cells    utilization
=======  ========  ========  =========  ========  =======  ====================
tile     +121.6    0         -4.5       0         11,324   55%
ingress  +73.1     0         +0.6       8         31,970   52% at floorplan
top      +297.7    0         +0.8       0         17,082   19.7% of its own area
=======  ========  ========  =========  ========  =======  ====================

Timing is at SS with 5% OCV, ideal clocks, scan flops and clock gates. Hold is
repaired after the clock tree. The floorplan check found no fault at any
level, and the constraint check passed in both modes. The tile and the top
were proved equal to their RTL. The ingress equivalence job ended without an
answer (exit 2), which is a failure, and it is open.

Worst paths:

* ingress: ``g_lane[1].u_lane.first_data[41]`` to ``u_crc.hash[3]``, the second
  CRC stage, +73.1 ps; the descriptor sum's 24-stage ripple had +78 to
  +85 ps in earlier runs.
* top: ``u_move_spine.out_data[130]`` to ``scan_out[38]``, +297.7 ps, and the
  move merge's four-way select with a 22-fanout select net, +298.7 ps.

The ingress still has 8 tracks of overflow after global routing at
placement, so it is not ready for detailed routing.
