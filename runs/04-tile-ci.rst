Tile from a clean build, and the landing gate
=============================================

A clean rebuild (``make ci-flow tile-image``) on the RTL with its first fixes
took 6 s for synthesis, floorplan, global placement, both constraint modes,
equivalence, detailed placement and the floorplan check. This is the run that
the landing gate repeats.

==============  ========  ========  ============  =======  =====
stage           WNS (ps)  TNS (ps)  hold FF (ps)  cells    util
==============  ========  ========  ============  =======  =====
floorplan       +171.9    0         -10.2         10,865   54%
global place    +166.0    0         -10.4         10,864   54%
place           +166.3    0         -3.7          11,543   55%
==============  ========  ========  ============  =======  =====

The core is 116.2 x 84.8 um with a 4.45 um pin channel between the value and
key SRAMs. Overflow after global routing was 0 (usage 18.3%). The netlist at
global placement was proved equal to the RTL in 2 s. The floorplan check found
no fault (utilization 54.9%, chains of 459 and 460 flops).

The worst setup path is the decision path from the registered metadata row
to the head slot select, with 166.3 ps to spare::

  d_meta_row[16]/QN (SDFHx1)             76.5
  5 x OA222/OA331                       ~230
  rebuffer753 BUFx6f, fanout 12         708.6
  AND5, AND4, NAND3
  head_slots[0]/D                      1019.5  (required 1185.8)

The worst hold (-3.7 ps at the metadata SRAM's write data, ideal clock) is
left to the clock-tree stage.

Not checked here: routing, the shift mode's hold and the SRAM clock pins'
place on the register tree.
