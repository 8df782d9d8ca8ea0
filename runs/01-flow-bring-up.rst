Flow bring-up before the tile RTL
=================================

Before the tile's body existed, every stage of the flow was first run on a
scratch tile body with the real ports (input register, a six-deep FIFO, the
three SRAM wrappers, a compare and output registers; 5,327 cells and 2,163
flops). That body never entered the repository, and its figures say nothing
about the design. The run decided four fixes to the flow.

1. The stage reports used inner timing commands that the router lacks. They
   now use the public slack queries per corner.
2. The fast corner had no SRAM cell (STA-1112), because the fakeram Liberty
   was read for the slow corner only. It is now read for both corners, and the
   constraint check allows the warning that this gives (STA-1140).
3. The supply gate at global placement found the six new ``scan_out``
   buffers without VDD and VSS. ``global_connect`` now runs after stitching.
   This was the gate doing its job.
4. ``check_placement`` failed on 628 endcaps under the placement blockage that
   covered the SRAM column. The blockage is gone, and tapcell's minimum row
   width and height (2.16 um) remove the slivers in the pin channel instead.

Reached detailed placement at WNS +297 ps on the scratch body.
