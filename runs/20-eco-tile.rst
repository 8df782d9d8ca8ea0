Sequence-wrap ECO on the routed tile
====================================

The tile's replace compare becomes a modulo-2^16 serial-number compare (new
is newer when new minus stored, as a signed 16-bit number, is positive). The
RTL and model change is the patch applied to a copy of the frozen sources.
The layout change is ``flow/mfm_tile/eco.tcl``, run by ``make eco-tile`` on
the signed-off tile database into ``build/eco/mfm_tile``, which holds the same
hand-off files as the base (``final.odb``, ``final.def``, ``final.v``,
``final.spef``, ``final.gds`` and ``views/``).

Gate-level plan
---------------

The patched tile was synthesized with the same script (``make
eco-tile-synth``). Its compare cones came out at 81 and 75 cells against 47
and 48 in the base synthesis, and the rest of its netlist differed throughout
(10,461 cells against 10,586, both counting the three SRAMs, so 10,458
and 10,583 logic cells, with a new critical path in the drain
sequencer), so the new netlist serves as the reference and nothing is copied
from it.

In the frozen netlist each slot's ``new > stored`` is a ripple chain over the
inverted register outputs, two bits a stage, from bit 0 up. Its last two
stages are the only ones that see bit 15. For slot 0 they are ``_11427_``
(AO221, the bit-14 and bit-15 greater terms and the chain) and ``_11428_``
(OA211, bit 15 greater or equal, ANDed with the slot's hit select
``_03567_``). For slot 1 they are ``_11409_`` and ``_11410_`` (OA21). Without
its top-bit term, the chain gives ``G = new[14:0] > stored[14:0]``. With
``D`` for top bits that differ and ``E`` for equal low bits:

* top bits equal: newer = ``G``;
* top bits differ: newer = ``new[14:0] < stored[14:0]`` = ``~G & ~E``.

Both cases are ``newer = G ^ (D & ~E)``. The ECO keeps the chain, replaces
the AO221 by an AO21 without the top-bit term, and replaces the last stage by
an XOR with ``D & ~E`` (and, in slot 0, an AND2 with the hit select). The
low-bit equality is 15 XNOR2 cells, three AND5 and an AND3; ``D & ~E`` is an
XNOR2 of the top bits and a NOR2. That is 23 cells a slot, and one more for
slot 0's hit AND. Before the layout was touched, the patched cones were
evaluated against the serial rule on 8,612 vectors (every edge case of the
new rule, random pairs, and each ``a`` against ``a ^ 0x8000``) with no mismatch.

A first plan fed ``D`` into the chain as its carry-in through a MAJ cell at
bit 0 (chain greater-or-equal when the top bits differ, then an XOR with
``D``), for 9 cells added and 4 removed. It put an XOR and the MAJ at the
head of the 16-stage chain, and the ECO's own timing read::

  d_request[30]$_DFF_P_/QN       269.7
  eco_seq_differ_0/Y (XOR2x2)    329.9
  eco_seq_carry_0/Y (MAJx2)      363.2
  ...
  head_slots[0]$_SDFF_PP0_/D    1367.4   required 1342.9   slack -24.5

The equality compare runs beside the chain instead, and only the last XOR and
AND lie on the chain's path.

Cell counts
-----------

``make eco-compare`` (``flow/eco_compare.py`` on the base and ECO DEFs) and
the sign-off ``frozen`` check agree:

=====================  ===========  ===============================================
change                 cells        which
=====================  ===========  ===============================================
added                  47           ``eco_seq_*``: 32 XNOR2x1, 6 AND5x1, 2 AND3x1,
                                    2 NOR2x1, 2 AO21x1, 2 XOR2x2, 1 AND2x2
removed                4            ``_11409_``, ``_11410_``, ``_11427_``, ``_11428_``
resized                0
moved                  0
total against limit    51           limit 213 (2% of the base's 10,687 logic cells)
fill cells             36 added,    not counted, since fill is placed again around
                       54 removed   the new cells
nets rerouted          116          sign-off figure (the script took up the wires of
                                    100 nets, the router moved 16 more)
=====================  ===========  ===============================================

The limit counts the base DEF's standard cells without fill, decap, taps,
buffers and delay cells (10,687, near the sign-off figure of 10,575 logic
cells). ``make eco-compare-selftest`` moves 250 base cells by one site, and the
compare fails on it (``FAIL eco_compare: 250 cells changed, limit 213``,
exit 1); the base against itself passes with 0.

Timing
------

Every base cell was locked while the new cells were legalized from the middle
of their pins (largest displacement 1.7 um), the wires of the 100 nets whose
pins changed were destroyed, and incremental global routing and detailed
routing took 0.4 s. The detailed router ended with 0 violations after three
rounds (18, then 2, then 0). DRT-1231 did not occur.

===============================  ==============  ==============
figure                           base            ECO
===============================  ==============  ==============
setup, func SS, sign-off         +112.3 ps       +51.5 ps
hold, func FF, sign-off          +7.0 ps         +7.0 ps
setup SS, the flow's own report  +103.6 ps       +38.0 ps
hold FF, the flow's own report   +7.1 ps         +7.1 ps
decision through slot 0 compare  +120.2 ps       +38.0 ps
===============================  ==============  ==============

The base figure through the compare was read in a router session on the base
database with the sign-off SS parasitics (``report_checks -through
_11428_/Y``). The replace decision stays within the cycle. Its worst path
to the SRAMs' write enable, from ``build/eco/mfm_tile/reports/eco_decision.txt``
(``make eco-tile-timing``)::

  Startpoint: d_request[15]$_DFF_P_
  Endpoint: u_value_sram.u_macro (rising edge-triggered flip-flop clocked by clk)
       1    1.3   22.5   23.6  633.7 ^ eco_seq_greater_0/Y (AO21x1_ASAP7_75t_L)
       1    2.2   19.0   36.5  670.2 v eco_seq_newer_0/Y (XOR2x2_ASAP7_75t_L)
       2    2.6   18.1   31.9  702.1 v eco_seq_hit_0/Y (AND2x2_ASAP7_75t_L)
                 151.3   17.5 1034.6 ^ u_value_sram.u_macro/we_in (fakeram_256x128)
                               277.2   slack (MET)

The same decision also feeds the head occupancy lookahead a cycle ahead, and
that register path is now the tile's worst (``head_slots[0]``, +38.0 ps). The
equality side reaches the XOR at 471 ps, 200 ps ahead of the chain. Paths
into the SRAMs rest on their typical-only views and are estimates.

Views
-----

``make eco-tile`` writes the GDS and the views as the base does, a session a
corner from the constraints without driving cells. The abstract LEF is
identical to the base's. In the slow and fast timing views every value lies
within 0.5 ps of the base's, so the port budgets hold, except the tile's
minimum period, which follows the new worst path (1,146 to 1,212 ps slow, 636
to 672 ps fast), and the area (+6.7 um2).

Equivalence
-----------

``make eco-tile-equivalence`` proves the routed ECO netlist equal to the
patched RTL (the equivalence checker, scan outputs taken off, ``scan_en`` at 0, the base
synthesis's hints): ``EQUIVALENT (exit 0)`` in 42 s. To see the proof
discriminate, the unchanged base netlist was run against the same reference
and job, and came out ``NOT-EQUIVALENT (exit 1)``, with the SRAMs' write enable
net ``_03727_`` among the suspects. The sign-off ``equiv`` (ECO netlist
against the resynthesized patched netlist) and ``rtl`` checks pass too.

Sign-off
--------

``signoff run signoff/mfm_tile_eco.toml --out build/signoff/mfm_tile_eco -j 3``

The whole run took 19 minutes on three threads. Every check of the design
passed, and only ``record`` failed, because ``runs/signoff.csv`` has no row for
the new configuration yet::

  PASS  frozen       7 of 7 items passed
  PASS  equiv        6 of 6 items passed
  PASS  rtl          6 of 6 items passed
  PASS  slack        36 of 36 items passed
  PASS  clocks       10 of 10 items passed
  PASS  routing      6 of 6 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  mutants      2 of 2 items passed
  PASS  goals        1 of 1 items passed
  ERROR record       0 of 1 items passed
          error run: runs/signoff.csv has no row for mfm_tile_eco: run once with --record, and commit it
  SIGNOFF FAIL mfm_tile_eco (not signed off): 28 passed; failed: record; not applicable: lock, antenna, rebuilt, levels, faults

==========================  ==================
figure                      ECO
==========================  ==================
setup slack, func SS        +51.5 ps
hold slack, func FF         +7.0 ps
cells (synthesis, patched)  10,458
changed cells (goal)        51 (at most 213)
nets rerouted               116
power                       17.7 mW
==========================  ==================

The ``frozen`` check held ports, pins, pin order, outline, clock tree and
placement to the signed-off DEF with the four removed cells excepted. No
routing layer could be held, because every rerouted net has new vias from
M1 up (the check found 96 changes on M1 alone). Power and IR drop rest on
the SRAMs' typical-only views and are estimates.

Not checked
-----------

* The ECO is not signed off until its row is recorded in
  ``runs/signoff.csv`` (``signoff run signoff/mfm_tile_eco.toml --record``)
  and a whole run passes.
* ``lock`` is N/A in this run, since the working copy has no locked limits
  beside it. The configuration includes the tile's limits file unchanged.
* The ECO names cells and nets of the frozen netlist. It checks each of them
  against the base first and stops if the base was rebuilt differently, in
  which case the plan has to be redone on the new netlist.
* ``make signoff`` does not run the ECO levels yet.

On the closed base
------------------

The port-budget split of run 17 laid the base tile out again, so the ECO was
run again on the new signed-off tile. The synthesized netlist is the same, and
every cell and net that the script names was there, but timing repair had
sized one of the inverters that it reads (``_11377_``, INVx3 in the earlier
base, INVx1 now). The script's check of the base now compares a cell's
function, not its drive or flavour, since the edits only read that cell's
output or take the cell out; every name and pin connection is still checked.

The same 47 cells went in and 4 came out (``make eco-compare``: 51 changed
against the limit of 213 of 10,696 logic cells, none moved or resized). The
sign-off run of ``signoff/mfm_tile_eco.toml``, with the tile's new port
budgets, read:

===============================  ==============  ==============
figure                           base            ECO
===============================  ==============  ==============
setup, func SS, sign-off         +128.7 ps       +60.1 ps
hold, func FF, sign-off          +7.3 ps         +7.3 ps
setup SS, the flow's own report  -               +46.2 ps
decision through slot 0 compare  -               +46.2 ps
changed cells (goal)             -               51 (at most 213)
nets rerouted                    -               119
static IR drop                   0.34%           0.34%
===============================  ==============  ==============

The worst decision path now ends at ``head_slots[0]`` (+46.2 ps in the ECO
stage's report, ``make eco-tile-timing``), and the path to the value SRAM's
write enable has +303.3 ps. That first run failed ``size``, ``equiv`` and
``gatesim``, because ``make eco-tile`` had not synthesized the patched tile,
which those checks read; it does now. The whole run of the release passes
(run 22).
