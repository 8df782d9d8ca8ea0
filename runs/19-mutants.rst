Surviving mutants at every level
================================

The mutant check of sign-off ran at each level on commit 0f0df77, with the
bench's twelve runs and three threads::

  signoff run signoff/mfm_tile.toml --only lock,design,bench,mutants --out build/mut/mfm_tile -j 3
  signoff run signoff/mfm_ingress.toml --only lock,design,bench,mutants --out build/mut/mfm_ingress -j 3
  signoff run signoff/mfm.toml --only lock,design,bench,mutants --out build/mut/mfm -j 3

=========== =============== =============== =========================== ===================
level       all             control         replaced                    survivors
=========== =============== =============== =========================== ===================
mfm_tile    26 of 30        19 of 20        none                        1, 11, 20, 27, 108
mfm_ingress 28 of 30        20 of 20        22 proved equivalent        4, 16
mfm         29 of 30        20 of 20        11 and 99 proved            2
                                            equivalent, 110 set aside
=========== =============== =============== =========================== ===================

The tile sits exactly on the bar of 26. Its report names the survivors::

  survivor 1 (all): rtl/mfm_tile_occupancy.sv:59: bit 5 of a constant inverted in 'clear_row == ROW_W'(row)', in the logic of u_occupancy.g_group[2].g_row[190].clear_mask
  survivor 11 (all): rtl/mfm_sram_256x64.sv:15: u_key_sram.test_mode stuck at 0 in '~test_mode', in the logic of u_meta_sram.read_data
  survivor 20 (all): rtl/mfm_tile.sv:290: drain_busy stuck at 0 in '~drain_busy', in the logic of dispatch_drain
  survivor 27 (all): rtl/mfm_tile.sv:425: move_row_next[5] stuck at 1 in 'd_row == move_row_next', in the logic of move_sets
  survivor 108 (control): rtl/mfm_tile.sv:593: r_read stuck at 1 in 'r_read | r_forward', in the logic of u_row_data_gate.enable

Diagnosis
---------

We read the mutated line of each survivor and followed it to the top's
ports. All eight change only state that the protocol between the levels never
reaches, fields of return beats without an entry, or the cycle in which a map
leaves. The reasoning for each is in the specification, section Verification,
Surviving mutants. None changes a map, the order of maps or a register under
traffic that the interface allows, so no bench case was added and the bench is
unchanged. It also already has twelve runs, the most that sign-off takes, so a
new case would have had to join an existing run.

To back the reasoning, each survivor's mutated bench (the build under
``mutants/bench0/`` of its level) was run again on all twelve runs with
``+verbose +signoff_mutant=N`` and the same seeds as the check. Its log of
streamed maps (name, pairs, overflow flag and cycle) was compared with that of
the same build without a mutant.

=========== ======= ==================================================================
level       mutant  map log against the build without a mutant
=========== ======= ==================================================================
mfm_tile    1       the same in all twelve runs
mfm_tile    11      the same in all twelve runs
mfm_tile    20      the same in all twelve runs
mfm_tile    27      the same in all twelve runs
mfm_tile    108     the same in all twelve runs
mfm_ingress 4       the same in all twelve runs
mfm_ingress 16      the same in all twelve runs
mfm         2       the same in ``workload``, ``distinct``, ``backpressure`` and
                    ``near_limit``. In the others maps leave later, and every run
                    passes
=========== ======= ==================================================================

For top mutant 2, the maps of ``test=last_wins`` left 1 to 11 cycles later
(``equal0`` 1, ``split0`` 4, ``single1`` 11). Once a map leaves at another
cycle, the bench's random stimulus differs from there on, so later maps
differ in content as well as time, and the bench passes them all against the
model. As a check that this comparison sees a fault, caught tile mutant 3 run
the same way failed ``test=fabric_reset`` (``stream map 1 (196 pairs, flag 0)
is not message fabric0``), and caught ingress mutant 21 hung ``test=limit``
(``watchdog: no transfer for 6000 cycles with work pending``).

Figures before and after
------------------------

Nothing in the bench or the design files changed, so the draw and the result
stay as they were.

=========== ====================== ======================
level       before (0f0df77)       after
=========== ====================== ======================
mfm_tile    26 of 30, 19 of 20     26 of 30, 19 of 20
mfm_ingress 28 of 30, 20 of 20     unchanged, not re-run
mfm         29 of 30, 20 of 20     unchanged, not re-run
=========== ====================== ======================

The tile's check was run again on commit d6c2625, which adds the survivor
table (``--out build/mut/mfm_tile_after``), and gave the same draw and the
same verdicts. Coverage still passes at every level with the unchanged bench
(``signoff run signoff/LEVEL.toml --only lock,design,bench,coverage --out
build/cov/LEVEL -j 3``).

=========== ============== ====================================================
level       lines          branches
=========== ============== ====================================================
mfm_tile    275 of 275     128 of 128
mfm_ingress 557 of 557     139 of 140 (the ``else`` at mfm_ingress_map.sv:723)
mfm         1,096 of 1,096 373 of 374 (the same line)
=========== ============== ====================================================

Open points
-----------

* The reasoning in the table is not a proof. The comparison covers only the
  twelve runs at their one seed each, and only the map log, not every port in
  every cycle.
* Tile mutant 108 and top mutant 2 do change the tile's own return bus (a
  different key in a beat without an entry, and one more empty beat with
  ``done``). They are unobservable only at the top's ports.
* Tile mutant 11 is unobservable only because the ports carry no traffic in
  ``test_mode``. A bench that sent maps in ``test_mode`` would see it, but it
  would test a use that the specification excludes.
* The tile stays exactly at the bar. A change to the tile's RTL that moves its
  draw can leave it below 26 with no fault in the bench.
