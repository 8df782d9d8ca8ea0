Tile, first run on its RTL
==========================

The first run on the tile RTL (717 lines in ``mfm_tile.sv``) stopped in global
placement.

::

  Error: global_place.tcl, 10 dbInst_getName: the object was destroyed.

The sweep of the old ``scan_out`` drivers visited the shared tie-low cell once
per scan output and asked for the name of an instance that it had already
destroyed. The sweep now keys removed instances by handle
(``flow/common/scan_stitch.tcl``).

======================  ==========================================
synthesis               10,514 cells, 2,759 registers, 17 clock gates, LVT only
floorplan core          115.8 x 84.8 um at 54%, set by the 84 um SRAM height
floorplan timing        WNS +80.5 ps, hold -10.8 ps (no wires, ideal clock)
======================  ==========================================
