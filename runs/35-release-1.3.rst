Release 1.3: power margin from the layout settings
==================================================

Run 35 is the release run of release 1.3: one ``make signoff
SIGNOFF_RECORD=--record`` in a clone of commit da9e3bd, with ``build``
linked to an empty folder and the default thread counts (six flow threads,
twelve for the sign-off command). It started at 10:12 and ended at 14:50 with SIGNOFF TARGET PASS, while
probes and the clean-checkout test shared the machine for part of it.
Before it, a set of probes in scratch build folders chose the layout
settings of that commit.

Power probes
------------

Run 34's layouts summed to 74.996 mW for the base block, and run 33's ECO
tops drew about 0.03 mW more than its base top. Run 35 looked for more
margin in the layout settings of the ingress and the top, each probe laid
out in a scratch build and judged by sign-off's power and slack checks of
that level (``--only power,slack``). The ingress's breakdown of run 34
(``flow/power_breakdown.py``) put 0.20 mW on 4,530 hold cells, 0.79 mW on
3,075 setup-repair buffers and 1.58 mW on the clock tree, whose leaves
drove 13 registers on average at the libraries' slew aim of 32.6 ps.
Each row after the second adds its change to the second row's settings.

==============================================  ==========  =========  ========  ======================
ingress layout                                  power       setup, SS  hold, FF  note
==============================================  ==========  =========  ========  ======================
run 34 (commit 486bdb3)                         8.981 mW    +52.0 ps   +7.6 ps
hold repair of misses only, and spare slack     8.946 mW    +39.4 ps   +2.5 ps   2,709 hold cells
given back to power (``spend_slack``)
and power-priced placement (area per power 1)   9.032 mW    +39.4 ps   +4.0 ps   not kept
and scan chains ordered by the clock tree       -           -          -         37,491 router
                                                                                 violations, not kept
and clock leaves aimed at 45 ps                 8.914 mW    +46.4 ps   +1.7 ps   kept: 1,259 tree
                                                                                 buffers, not 1,545
and clock leaves aimed at 55 ps                 8.928 mW    +38.9 ps   +2.8 ps   not kept
==============================================  ==========  =========  ========  ======================

On run 34's ingress, the top's own cells drew 3.548 mW; with ``spend_slack``
3.535 mW, and with its clock leaves aimed at 45 ps as well 3.506 mW (545
tree buffers, not 600). On the kept ingress that top draws 3.535 mW, with
+155.7 ps of setup and +4.4 ps of hold, and its clock spreads over both
levels by 50.6 ps.

Sign-off
--------

==================  ==========================  ============  ==========  ==========  ========
configuration       verdict                     setup, SS     hold, FF    power       IR drop
==================  ==========================  ============  ==========  ==========  ========
``mfm_tile``        PASS, 26 checks             +97.1 ps      +8.8 ps     15.62 mW    0.38%
``mfm_ingress``     PASS, 25 checks             +46.4 ps      +1.7 ps     8.91 mW     0.19%
``mfm``             PASS, 28 checks             +155.7 ps     +4.4 ps     74.92 mW    1.03%
``mfm_tile_eco``    PASS, 28 checks             +35.6 ps      +8.8 ps     15.63 mW    0.38%
``mfm_eco``         PASS, 29 checks             +155.7 ps     +4.4 ps     74.95 mW    1.03%
``mfm_metal_eco``   PASS, 29 checks             +156.2 ps     +2.8 ps     74.95 mW    1.03%
==================  ==========================  ============  ==========  ==========  ========

::

  SIGNOFF PASS mfm_tile: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
  SIGNOFF PASS mfm_ingress: 25 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults, record
  SIGNOFF PASS mfm: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS mfm_tile_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS mfm_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
  SIGNOFF PASS mfm_metal_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

  PASS  goals        5 of 5 items passed (mfm_eco; power_mw 74.949, at most 75)

``lock`` is not applicable in a clone, which has no locked limits beside
it; it passes in the working checkout (``make check``). ``record`` wrote
each run's figures to the clone's ``runs/signoff.csv``, which this commit
takes over.

The block's power is the four tiles (62.47 mW), the ingress (8.91 mW) and
the top's own cells (3.54 mW). The ECO designs count the ECO tile at
15.63 mW, 0.03 mW more for the block. The tile and the ECO tile equal run
33's, DEF for DEF (``77136ff70f50`` and ``691fef8e430e``). The ECO top's
DEF equals the top's. The ingress's clock pins reach 45.1 ps of slew at the
typical corner against sign-off's 60 ps, and its clock skew is 40.5 ps
(51.7 ps in run 33). The top's clock spreads over both levels by 50.6 ps
(clk, 336.3 to 386.9 ps from the entry) and 15.5 ps (fclk). The top holds
157 hold buffers, the ingress 2,496.

The project's checks
--------------------

After the six sign-off runs, ``make signoff`` ran the project's own checks:

* scan shift passes through every chain of the sign-off netlists: the tile
  (6 chains), the ingress (14) and the top (49), and again on the ECO
  design;
* the four-state checks pass on the RTL and on the sign-off netlists;
* flat timing of the base design on the sign-off netlists and parasitics:
  functional mode at SS +46.4 ps setup and +11.8 ps hold, at FF +366.3 ps
  setup and +3.9 ps hold; shift at SS +18.7 ps hold, at FF +6.6 ps hold;
* the ECO design's flat timing: +35.6 ps setup at SS, +3.9 ps hold at FF,
  +6.6 ps in shift at FF;
* port budgets pass on the sign-off netlists, with a least margin of
  +28.5 ps (the descriptors, SS) and +39.7 ps on the lanes;
* no level uses SLVT cells;
* the floorplan checks pass; a complete spare group lies within 23.4 um of
  each register in the tile, 20.5 um in the ingress and 31.9 um at the top;
* the ECO tile changes 60 cells against its limit of 213 (55 added, 5
  removed), eqcheck proves it EQUIVALENT to the patched RTL, its decision
  paths meet setup (+11.1 ps at least, into ``head_slots[1]``), and the ECO
  bench passes its 13 runs, while its self-test fails on the frozen compare;
* the revised design's benches and their self-tests pass, its four-state
  check and scan shift pass, and its flat timing reads +35.6 ps setup at SS
  and +2.8 ps hold at FF (+6.6 ps in shift);
* the metal-only ECO changes 12 layers (M2 to M7, V1 to V6), none of the
  102,738 placed cells differs, and its 17 new paths meet setup and hold
  (least hold +21.5 ps, between the spare flops of groups 21 and 20);
* the hand-off views of every level, base, ECO and revised, were written.

The project's own equivalence run of the revised top (``make
metal-eco-equivalence``) is not part of ``make signoff`` and was not run.

The layout tool's own options
-----------------------------

Commit da9e3bd gave the clock tree builder a leaf slew (``-max_slew``),
beside the skew bounds (``-max_skew``), the placement seed
(``-random_seed``) and the tap rows' least height (``-row_min_height``) that
the flow already passed. These options belong to the layout tool's own
commands, not to OpenROAD's, so they now come from procs of the layout
settings in ``tools/`` (commits 2bfeb49 and a8d7b22). A clone of a8d7b22,
built from an empty folder with the same thread counts, gave the same
finished DEFs and netlists as run 35, file for file (SHA-256, first twelve
digits: tile ``77136ff70f50``, ingress ``d91cec9d2aeb``, top and ECO top
``d9768cd477ba``, ECO tile ``691fef8e430e``, revised top
``e924b791d6de``). Their GDS files differ only in the time stamps of the
library and structure headers.
