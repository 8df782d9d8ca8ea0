Tile clock tree and hold repair
===============================

The tree was built with a ``BUFx12f`` root, ``BUFx4f`` to ``BUFx12f`` buffers,
clusters of 24 and a 50 ps skew bound, with a double-width, double-spacing
rule on M5 and M6 for the upper half of the tree. Clock wires were estimated on
M5.

::

  CTS-0901 Latency 167.4 - 179.2 ps, skew 11.8 ps, largest slew at a register 72.0 ps
  200 clock buffers, depth 5, 2,762 sinks (2,759 flops and 3 SRAMs)

The first hold repair, with a 10 ps margin and the delay cells barred, left
2,795 ends failing and stopped at its buffer cap after 2,518 ``BUFx2``. The
delay cells ``HB1`` to ``HB4`` were then freed for hold repair only, and the
margin set to 5 ps, which leaves the 4 to 6 ps that flat timing takes from a
block. The second repair added 1,996 cells, 1,491 of them on scan inputs.

=========  ========  ========  ============  =======  =====
stage      WNS (ps)  TNS (ps)  hold FF (ps)  cells    util
=========  ========  ========  ============  =======  =====
place      +166.3    0         -3.7          11,543   55%
cts        +148.2    0         +6.3          13,782   57%
=========  ========  ========  ============  =======  =====

Register clock arrival spread 41 ps at slow and 27 ps at fast, within the 80 ps
partition limit. Not done: the SRAMs' clock pins are still on branches of their
own, and the shift mode's hold was not loaded in this stage.
