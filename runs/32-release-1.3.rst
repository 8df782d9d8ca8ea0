Release 1.3: spare cells and the metal-only ECO
===============================================

Run 32 built commit 354a28d, the release 1.3 candidate, with one ``make signoff
SIGNOFF_RECORD=--record`` in a clone of the repository at that commit, from
an empty build folder (08:49 to 11:14, 145 minutes). The run ended
SIGNOFF TARGET FAIL, on flat timing of all three designs alone. With ``--record`` each whole sign-off run writes its figures to
``runs/signoff.csv`` instead of comparing them, since the spares moved every
level's figures, so ``record`` reads N/A in each run. The renewed file was
committed after the run. The layouts equal those of run 31's working build,
DEF for DEF.

Sign-off
--------

Every configuration gave SIGNOFF PASS:

==================  ==========  ============  ==========  ==========  ========
configuration       checks      setup, SS     hold, FF    power       IR drop
==================  ==========  ============  ==========  ==========  ========
``mfm_tile``        26 passed   +97.1 ps      +8.8 ps     15.62 mW    0.38%
``mfm_ingress``     25 passed   +44.3 ps      +7.2 ps     8.97 mW     0.20%
``mfm``             28 passed   +146.9 ps     +0.04 ps    74.92 mW    1.04%
``mfm_tile_eco``    28 passed   +35.6 ps      +8.8 ps     15.62 mW    0.38%
``mfm_eco``         29 passed   +146.9 ps     +0.04 ps    74.95 mW    1.04%
``mfm_metal_eco``   29 passed   +147.3 ps     +0.3 ps     74.95 mW    1.04%
==================  ==========  ============  ==========  ==========  ========

The top's worst hold path at FF in the functional mode enters at
``scan_in[46]``, whose budget the constraints set, and ends at a register
of the tile 1 move FIFO. It is met by 0.04 ps, and the revised top's by
+0.3 ps. Flat timing reads the same path 10 ps worse (see below).

Before and after, against release 1.2 (run 30). Cells are the standard cells
of one copy of each level from its final DEF, fill, taps and decaps left out;
utilization is that of the floorplan check on the placed level (cells and
macros over the core).

===================  ==============  ==============  ==============  ==============  ==============  ==============
figure               tile 1.2        tile 1.3        ingress 1.2     ingress 1.3     top 1.2         top 1.3
===================  ==============  ==============  ==============  ==============  ==============  ==============
cells                12,036          12,567          40,319          40,273          18,169          18,294
cells, no spares     12,036          12,398          40,319          39,876          18,169          17,941
utilization          54.9%           55.0%           55.8%           55.9%           -               -
without spares       -               54.8%           -               55.6%           -               -
power                15.57 mW        15.62 mW        9.08 mW         8.97 mW         74.89 mW        74.92 mW
setup, SS            +146.2 ps       +97.1 ps        +45.1 ps        +44.3 ps        +151.7 ps       +146.9 ps
hold, FF             +6.7 ps         +8.8 ps         +1.1 ps         +7.2 ps         +8.2 ps         +0.04 ps
hold buffers         680             1,017           3,900           4,130           596             366
clock tree cells     206             221             1,660           1,709           610             591
===================  ==============  ==============  ==============  ==============  ==============  ==============

The tile's route stage padded 624 ends that met hold narrowly (318
buffers, the router's own margin for coupling), where release 1.2's padded
303 (172 buffers), which with the tree's 15 more cells takes the tile
0.05 mW up. The tile's setup slack is +97.1 ps against +146.2 ps, and the
ECO tile's +35.6 ps, on the slot compares' paths into the head slots. The top's 230 fewer hold buffers come from the views' new
parasitics and the 5 ps margin (run 31).

The project's checks
--------------------

The project's checks on the signed-off netlists, base design:

* scan shift through every chain of every level: PASS (tile 6 chains of up
  to 463 flops, ingress 14 of up to 915, top 49 of up to 915);
* four-state run of the RTL and of the netlists: PASS;
* port budgets: PASS, least margin 20.2 ps (ingress ``lane_ready``), and
  the self-test on a tightened table fails as it must;
* SLVT share 0%, the floorplan check of every placed level with the spare
  groups, and the self-tests: PASS;
* flat timing: FAIL. Functional mode at SS +44.3 ps of setup and +0.3 ps of
  hold; at FF +356.5 ps and **-10.0 ps** of hold; shift mode at SS
  +5,218.8 and +25.6 ps, at FF +5,552.5 and +1.0 ps.

The two worst hold paths at FF enter at ``scan_in[46]`` (-10.0 ps, into a
tile 1 move FIFO register) and ``scan_in[47]`` (-6.6 ps, into the drain
assembler), the first flops of two top chains. The constraints count the
ports' input delay (0 ps, the minimum of their budget) from the mean clock
arrival. The top's sign-off run takes a top register's clock at 221.4 ps
for it, and flat timing 211.4 ps, so flat timing sees the data 10 ps sooner.
The top repaired hold to 5 ps in this build, where release 1.2 repaired to
10 ps and met flat hold with it. A margin on the scan input paths alone in
the top's hold repair is the fix, and it is not yet built.

Sequence-wrap ECO design: the ECO tile's cell count (60 changed against a
limit of 213) and its self-test, equivalence, the decision path (+88.1 ps
to ``res_outcome`` at SS in the flow), the bench and its self-test, scan
shift and the four-state check: PASS. Flat timing: FAIL, +35.6 ps of setup
at SS and **-9.4 ps** of hold at FF on the same scan input paths.

Revised design: its benches and self-test on the released design
(``make hold-bench``, ``hold-bench-selftest``), the four-state check on its
sign-off netlist, scan shift through every top chain, the layers that
changed (M2 to M7 and V1 to V6, 12 in all, no cell placement) and the new
paths: PASS. Flat timing: FAIL, +35.6 ps of setup at SS and **-9.4 ps** of
hold at FF on the same scan input paths. The hand-off wrote the views of all
three designs.


Not run
-------

``make metal-eco-equivalence`` is not part of ``make signoff``; it ended
INCONCLUSIVE in run 31 (see there). The stream-hold bench cases ran in
``make hold-bench``, not in sign-off's bench check. ``lock`` is not
applicable in a clone, and ``signoff lock`` passes in the checkout.
