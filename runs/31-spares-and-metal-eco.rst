Spare cells, the top's hold margin and a metal-only ECO
=======================================================

This run put spare groups into every level, laid every level out again
with them, traced the top's blanket hold margin to its cause, and took the
revised design (the stream-hold change and the new ID) as a metal-only ECO
on the sequence-wrap top. The whole sign-off runs of the result are run 32.
The figures here come from the working build; where run 32 has the same
figure, it gives the release's.

Spare groups
------------

The spare stage runs between the floorplan and global placement (*Dosso-MFM
specification*, section Spare cells). Three layouts of it were judged:

* A clock gate in every group, its enable tied low. Timing analysis then
  sees no clock at the spare flops, and the flop after each spare on its
  chain has an unconstrained scan input (``signoff run --early`` failed
  ``constrained`` in both modes). The enable went to the spare flop's own
  QN with its data tied high, which closes the gate after one edge and
  keeps the clock visible.
* Still a gate in every group. The tile's sign-off run read 15.665 mW
  against 15.57 mW in release 1.2. By sign-off's per-instance power the
  spare cells drew 4.4 uW, the clock tree 64 uW more (206 to 227 tree
  cells, 14 more sinks to reach) and repair 31 uW more. Four tiles would
  have taken the block over its 75.0 mW goal.
* One gate for the level's spare flops. The tile and the ingress were
  clean, but at the top the gated branch runs over 330 um, and the tree's
  spread over both levels went from 48.5 to 117.8 ps against the 100 ps
  limit (the top's finishing stage stopped on it). The top now shares a
  gate among runs of up to 6 neighbouring groups (5 gates), which gave
  58.4 ps.

Equivalence then left three tile spare flops undecided (sign-off ``equiv``:
``spare_00_flop``, ``spare_07_flop``, ``spare_13_flop``): each fed the scan
input of a logic register, so sign-off had to follow it. The stitching now
puts the spare flops at the end of each chain, and the top's reordering
keeps them there, so no logic register reads a spare. Sign-off ``equiv``
passed on every level after that.

==================  ======  ======  ===========  ============================
level               groups  gates   spare cells  reach of a complete group
==================  ======  ======  ===========  ============================
``mfm_tile``        14      1       169          23.4 um (stated 25 um)
``mfm_ingress``     33      1       397          19.7 um (stated 25 um)
``mfm``             29      5       353          32.1 um (stated 35 um)
==================  ======  ======  ===========  ============================

The floorplan check reports these, and its self-test on
``tests/cases/floorplan_bad_spares.def`` finds the four planted faults (a
spare gate's enable on a constant, an inverter input left open, a group
without its delay cell, and a flop 88.4 um from the one complete group).

Sequence-wrap ECO on the new tile
---------------------------------

Timing repair restructures the last stages of the two slot compares
differently from one tile layout to the next: the release 1.2 names
(``remap835``, ``remap836``, ``_11197_``) became ``remap845`` to
``remap848`` in one layout and ``remap842``, ``remap843`` in the next. The
ECO script now finds the cells to replace as the cone of each slot's hit
back to the chains, the registers and the top bits, and the select as the
one other net that both cones read. The first rebuilt tile then missed the
decision path by 29.2 ps, because the chain's result (``_03585_``) arrives
last and passed through three new gates. Each slot now works out both
hits ahead of it and lets the chain's result select between them (an
inverter and an AO22 on the late input). The flow read +11.1 ps after the
change, and the ECO tile's sign-off run +35.6 ps at SS, with 60 cells
changed against 210 allowed.

The top's hold margin
---------------------

The top repaired hold to 10 ps because flat timing read the ingress's
request outputs 3.9 ps sooner than the ingress's fast view. The view was
timed on the flow's own extraction, which reads 7.9% more capacitance on
the ingress than the extraction that sign-off runs from the same rules
file, so the view launched those outputs 2.4 to 3.0 ps late. The rest, about
1 ps, is the view's lumped clock-pin load. Arrival at the spine register's
D pin at FF, in ps:

=========================================  =============  ==============  ======
endpoint (ingress port)                    release view   new view        flat
=========================================  =============  ==============  ======
``g_spine[3]`` bit 130 (``req3_key[35]``)  253.94         250.90          249.20
``g_spine[3]`` bit 95 (``req3_key[0]``)    253.79         250.97          249.81
``g_spine[3]`` bit 152 (``req3_key[57]``)  253.60         250.82          249.72
``g_spine[2]`` bit 39 (``req2_value[8]``)  255.85         253.18          252.10
``g_spine[0]`` bit 109 (``req0_key[14]``)  254.04         251.63          250.78
=========================================  =============  ==============  ======

Views of a routed level are now timed on parasitics that openroad extracts
from its DEF as sign-off does (``flow/view_parasitics.tcl``), and the top
repairs hold to 5 ps. On the release 1.2 design this gave 200 hold buffers
and +2.36 ps of flat hold at FF, where 5 ps on the old views gave 281
buffers and -0.55 ps. On the design with spares the top has 366 hold
buffers, against 596 in release 1.2.

Metal-only ECO
--------------

``flow/mfm/metal_eco.tcl`` takes the routed sequence-wrap top, picks the
spare groups nearest the logic by query, rewires them and routes only the
touched nets again. No cell is added, moved or resized, and the fill stays.

* Stream hold, group ``spare_24``, 2.6 um from the slice's tlast register.
  Its flop becomes ``between_maps`` and is hung on the main register's
  gated clock (``clknet_leaf_0__09426_``), the one clock sink that moves.
  Its data is the NAND of the core reset and the inverted tlast bit. A NOR
  of the synchronized hold bit's QN and the flop's QN, and an inverter,
  give the inverted first-beat hold, which replaces the hold bit at its
  four loads.
* ID, groups ``spare_20`` and ``spare_21``, beside the AHB read data. Two
  NORs, two NANDs and an inverter decode word 0 from the address buffers,
  one AO22 drops the ID term from bit 0 and the other adds it to bit 1,
  gated by ``frst_n`` as the register's own data is.

========================  =============================  ====================
spare                     joins                          farthest pin (um)
========================  =============================  ====================
``spare_24_flop``         slice, main-register clock     24.0
``spare_24_nand0``        core reset buffer tree         26.2
``spare_24_nor0``         hold synchronizer              14.4
``spare_24_inv0, inv1``   tlast register, hold loads     7.7
``spare_20_*``            address buffers, read data     0.4 to 24.6
``spare_21_inv0, select`` read data bit 1, ``frst_n``    24.6, 42.9
========================  =============================  ====================

The new paths at SS and FF, on the ECO stage's own extraction: the hold
bit into the assembler's pick gate +516.8 ps of setup (+561.9 ps before),
into the first-beat register +44.1 ps of hold, the address into the read
data +34.5 ps of hold and +830.5 ps of setup (``fclk``). The rerouted
nets' wires are within 6% of their pins' half perimeter, except the
existing nets that gained a pin (the 20-pin clock leaf 34.0 um against
19.0 um, the core reset copy 88.0 against 72.3 um).

The GDS of the two tops differ on M2 to M7 and V1 to V6 only, and in no
cell placement (``make metal-eco-layers``). 32 nets were routed again in
this build.

``make metal-eco-equivalence`` (eqcheck on the revised RTL from both
resets) ended INCONCLUSIVE twice, when its budget ran out (869 s): the
spare flops other than the first-beat register have no partner in the RTL,
and the first-beat register has none by name. Sign-off's ``equiv`` check of
``mfm_metal_eco`` against the resynthesized revised RTL passed, and it is
the equivalence that the release holds to. The project's own target stays
out of ``make signoff``.

Not checked here
----------------

The spares' reach is measured on the placed levels (``place.def``); the
routed levels keep every fixed group in place. The stream-hold cases run
in ``make hold-bench`` and CI, not in sign-off's bench check, because they
probe the slice inside the design, which sign-off's mutant builds do not
keep.
