Release run: base and ECO signed off from one make signoff
==========================================================

The release run rebuilt every level of the base design and of the
sequence-wrap ECO in a clone of the repository, ran the sign-off command whole
on the five configurations one at a time, then the project's own checks on the
signed-off netlists, the ECO's checks and the hand-off views.

How it ran
----------

The clone was made at commit 6328fd7 in a folder of its own, with ``build``
linked to an empty folder, and its layouts were built there to GDS and views
(``make tile-gds tile-views ingress-gds ingress-views top-gds eco-tile
eco-top-gds eco-top-views``, six flow threads, about 30 minutes). It was then
fast-forwarded to commit 3334577, and ``make signoff`` ran from 01:24 to
04:41 (3 hours 17 minutes). Between the two commits the top's clock tree stage gained
its kept delay cell on ``m_axis_tready`` (run 17), ``make eco-tile`` gained the
patched tile's synthesis, and the ECO sign-off configurations, the make
files' check lists, the recorded figures and documents changed. ``make
signoff`` therefore redid the top from its clock tree stage, the ECO top and
the patched tile's synthesis; every other stage was kept, since each is
redone only when the content of its inputs changes. The finished DEFs of all
five layouts equal those of the working build, file for file (SHA-256, first
twelve digits: tile ``dbcc254505b1``, ingress ``d7dd869da718``, top and ECO top
``81a488054e83``, ECO tile ``133dcee8e45e``).

Sign-off
--------

::

  SIGNOFF PASS mfm_tile: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS mfm_ingress: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS mfm: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
  SIGNOFF PASS mfm_tile_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
  SIGNOFF PASS mfm_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

``lock`` is not applicable in the clone, which has no locked limits beside
it; the configurations include the locked limit files unchanged, and ``lock``
passes in the working checkout. ``record`` passed in every run against the
committed ``runs/signoff.csv``.

=============================  ==========  ==========  ==========  ==========  ==========
figure                         tile        ingress     top         ECO tile    ECO top
=============================  ==========  ==========  ==========  ==========  ==========
setup slack, SS                +128.7 ps   +38.0 ps    +137.6 ps   +60.1 ps    +137.6 ps
hold slack, FF                 +7.3 ps     +3.7 ps     +4.9 ps     +7.3 ps     +4.9 ps
static IR drop                 0.34%       0.21%       1.18%       0.34%       1.18%
power, ``test=workload``       17.70 mW    9.25 mW     83.49 mW    17.71 mW    83.52 mW
clock skew in the level        17.0 ps     38.4 ps     28.6 ps     17.0 ps     28.6 ps
bench lines, branches          100, 100%   100, 99.3%  100, 99.7%  100, 100%   100, 99.7%
mutants caught                 26 of 30    28 of 30    29 of 30    26 of 30    29 of 30
=============================  ==========  ==========  ==========  ==========  ==========

The ECO tile's ``frozen`` check counted 47 cells added, 4 removed, none
resized or moved, and 119 nets rerouted (goal at most 213 changed cells: 51).
The ECO top's counted none added, removed or resized, against its goals of at
most 150 and 0, and its ``levels`` check found the ECO tile's and the
ingress's runs passing. The bench figures are the same on both designs:
1,196 entries per 1,000 cycles on ``test=workload``, 507 on
``test=distinct`` and 777 on ``test=near_limit`` (seed 1). Power and IR drop
rest on the SRAMs' typical-only views and are estimates. The DRC deck runs on
a sample of each die's windows.

Project checks
--------------

Every project check passed, on the base sign-off runs' netlists and
parasitics and then on the ECO's (tile and top from their ECO runs, the
unchanged ingress from its own):

* scan shift through every chain: tile 6 chains of 460 flops (588 shifts),
  ingress 14 of up to 912, top 49 chains (1,040 shifts), base and ECO;
* four-state check on the RTL and on the netlists: control outputs known over
  695 core and 347 fabric cycles, base and ECO;
* flat timing, the same on both designs, in ps:

  =====  ======  ========  =====
  mode   corner  setup     hold
  =====  ======  ========  =====
  func   slow    +38.0     +10.1
  func   fast    +369.5    +4.9
  shift  slow    +5,274.4  +23.2
  shift  fast    +5,580.8  +5.0
  =====  ======  ========  =====

* port budgets at every partition pin, both modes at SS and FF: every group
  within its budget, least margins 24.8 ps (ingress lanes, ``func`` SS) and
  27.6 ps (ingress scan in); the self-test failed on its tightened table as it
  should;
* SLVT share 0% at every level;
* ``eco-compare`` 51 cells changed against 213, and its self-test failing on
  250 moved cells; ``eco-tile-equivalence`` EQUIVALENT; ``eco-tile-timing``
  +46.2 ps through the new compare to ``head_slots[0]``;
* ``eco-bench``: all 13 bench runs pass on the patched tree (1,196, 507 and
  777 entries per 1,000 cycles on ``workload``, ``distinct`` and
  ``near_limit``), and ``eco-bench-selftest`` fails the wrap test on the
  frozen compare;
* ``make handoff`` wrote every view of the three levels, base and ECO, and the
  ECO scripts.

The target ended with ``SIGNOFF TARGET PASS``.

Continuous integration
----------------------

``.ci/run`` on a clean clone of commit 3334577, with an empty HOME, ran
``make check`` beside the release run and ended in ``CHECK PASS`` after 58
minutes.
