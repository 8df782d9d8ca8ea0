Release 1.3, second candidate: lane stall, counter reads, flat hold
====================================================================

Run 33 built commit d60fd84 with one ``make signoff SIGNOFF_RECORD=--record``
in a clone of the repository at that commit, from an empty build folder
(start 22:35). Against run 32 the commit mends two RTL faults (review rows
D5 and D6), repairs the top's input paths with more hold (H2), moves the
ingress's clock gates to their registers (D7), continues a detailed route
that ends with violations, and finds the metal-only ECO's nets by query.
The tile, the ECO tile and the ingress passed, and so did every other
check of the three tops, but each top misses its power goal by 0.28 to 0.31
mW, so the commit is not released.

The layouts
-----------

The first ingress layout of the new RTL left 45 violations after one
detailed route call, at its east pins (more nets than tracks near 57, 132
um), and extraction refused it. A second call from the same wires closed
them, and the route stage now continues such a call up to twice.

On that layout the top's finishing stage stopped on the clock's spread over
both levels, 100.8 ps against 100 ps (run 32: 58.4 ps). The top balances
its tree to the ingress's timing view, whose latest clock tree path had
gone to 320 ps, because the branch behind rehash entry 11's clock gate came
343 ps after the port, about 20 ps after the next branch. Placement had
left the ingress's 83 clock gates a mean of 100 um, and up to 170 um, from
their registers, the rehash entries' gates at the north end of a strip that
their registers fill from end to end. Each gate now moves to the centroid
of its registers before the tree is built:

================================  ============  ============
ingress                           gates moved   gates left
================================  ============  ============
view, clock tree paths (SS)       222 to 289    236 to 320
clock buffers                     1,399         -
hold buffers                      5,300         -
placed cells                      42,869        41,894
top: spread over both levels      69.1 ps       100.8 ps
================================  ============  ============

The top's hold repair counts the input delay of the ports that end on top
registers (the ``clk`` scan inputs 38 to 47 and ``m_axis_tready``) 15 ps
lower than the constraints do. Flat timing on the flow's parasitics then
read +5.4 ps of hold at FF in the functional mode and +4.6 ps in shift,
where run 32's sign-off parasitics read -10.0 ps.

The metal-only ECO named two generated nets of run 32's top, and it stopped
on the new top, as it must when a net differs. It now finds the core reset's
true value as the output of an inverter on the local reset flop, and word 0
of the register map as the AND of the fewest read-decode nets that hold
``haddr[11:2]`` all low between them, judged by their cells' Liberty
functions (three on this top, joined by a spare NAND, NOR and two
inverters). It used spare groups 24, 20 and 21 again and rerouted 27 nets.

Sign-off
--------

==================  ==========================  ============  ==========  ==========  ========
configuration       verdict                     setup, SS     hold, FF    power       IR drop
==================  ==========================  ============  ==========  ==========  ========
``mfm_tile``        PASS, 26 checks             +97.1 ps      +8.8 ps     15.62 mW    0.38%
``mfm_ingress``     PASS, 25 checks             +38.0 ps      +8.2 ps     9.30 mW     0.19%
``mfm``             FAIL, goals (27 passed)     +114.9 ps     +4.1 ps     75.28 mW    0.99%
``mfm_tile_eco``    PASS, 28 checks             +35.6 ps      +8.8 ps     15.62 mW    0.38%
``mfm_eco``         FAIL, goals (28 passed)     +114.9 ps     +4.1 ps     75.31 mW    0.99%
``mfm_metal_eco``   FAIL, goals (28 passed)     +116.1 ps     +2.4 ps     75.31 mW    0.99%
==================  ==========================  ============  ==========  ==========  ========

::

  FAIL  goals        2 of 3 items passed, 0 s
          fail power_mw: 75.279 (at most 75)
  SIGNOFF FAIL mfm (not signed off): 27 passed; failed: goals; not
  applicable: lock, frozen, antenna, rebuilt, faults, record

The tile and the ECO tile equal run 32's, DEF for DEF. The block's power is
the four tiles (62.47 mW), the ingress (9.30 mW, 8.97 in run 32) and the
top's own cells (3.52 mW, 3.48 in run 32). The ingress's breakdown by
``flow/power_breakdown.py``: clock tree 1.660, registers 3.925,
combinational 3.647 and leakage 0.065 mW. Its synthesis grew from 28,684
to 29,545 cells with the lane rule. The ingress's clock skew is 51.7 ps
(42.9 in run 32), the top's 40.1 ps, and the top reads 16 of 16 clock items.
Mutants: tile 26, ingress 28 and top 29 of 30; lines 100% at every level.

Power trials after the run
--------------------------

Two more layouts of the ingress from the same RTL, in the working build and a
scratch build, each timed by sign-off's power check alone:

=========================================  ==========  ===============
ingress layout                             power       hold buffers
=========================================  ==========  ===============
gates moved, default hold repair (run 33)  9.298 mW    5,300
gates moved, repair of missed ends only    9.234 mW    3,115
gates left where placement put them        9.244 mW    4,716
=========================================  ==========  ===============

Repairing only the ends that miss hold saved 0.064 mW and left the
ingress's hold at +3.3 ps, too little for the 4 to 6 ps that flat timing
takes from a block, so it was not kept. Moving the gates costs 0.054 mW.
Most of the 0.33 mW over run 32 therefore comes with the new RTL: the lane
rule's next-state sums and compares of both contexts' counts, which the
synthesis built beside the registers' own (861 more cells), evaluate on
every word. Computing the rule from registered counts, a cycle ahead, is
the next attempt at the power goal, and it is not built yet.

The project's checks
--------------------

Flat timing of the base design on the sign-off netlists and parasitics
passes: the functional mode at SS +38.0 ps of setup and +15.5 ps of hold,
at FF +339.1 and +4.1 ps; shift at SS +5,253.6 and +30.2 ps, at FF +5,579.6
and +1.8 ps (run 32: -10.0 ps at FF). Scan shift through all 49 chains and
the four-state checks of the RTL and the netlists pass, as do the SLVT
share (0%), the floorplan checks of the tile and the ingress, the port
budgets' self-test and the ECO tile's cell count (60 against 213).

Two of the project's checks fail::

  FAIL u_ingress/lane2_data[144] func slow: the top needs 672.6 ps, over the budget of 640.0 ps
  fault: spare_gate_0's enable is not a spare flop's QN
  FAIL top-check-floorplan

Bit 144 of a lane word is its context bit, which the lane rule now takes
through the far-word select into ``ready``, so the ingress asks 32.6 ps more
of the top than the budget table gives that port. The top's placed DEF has
spare gate 0 with an enable that is not a spare flop's QN; the cause was
not traced in this run.

Not run
-------

The revised top's frozen check (no change to base layers, ports, pins,
outline or clock tree), its equivalence and its goals for cells added,
removed, moved and resized (all 0) pass. The run went on with the ECO
design's and the revised design's own checks and the hand-off after this
record was written, and their results are not part of it. ``lock`` is not
applicable in a clone, and ``signoff lock`` passes in the checkout.
