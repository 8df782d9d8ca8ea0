Ingress trial: too few scan chains
==================================

The first ingress run (queue depth 4: 25,499 cells, 10,073 registers,
67 clock gates; a 47.95 x 216.0 um strip at 52%) stopped at global
placement, as it should::

  Error: global_place.tcl, 10 scan: 10073 flops on clk need more than 8 chains of 1000

The ingress had eight scan ports, which hold at most 8,000 flops at 1,000 a
chain. The top had the same fault (8,025 registers against four ``clk``
chains and one ``fclk`` chain). A scratch copy with the chain limit raised to
1,300, which the floorplan check then failed as it should, placed at WNS
+91.8 ps with no overflow.

The fix was in the RTL's scan ports: 14 ingress chains and 10 ``clk`` chains
in the top, and the queue depth set to 6 to come nearest the planned size.
