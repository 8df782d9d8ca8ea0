Release 1.2 from an empty build folder
======================================

This run is the release run of release 1.2: ``make signoff`` in a clone of
commit 07c8821, with ``build`` linked to an empty folder and the default
thread counts (six flow threads, twelve for the sign-off command). It ran
from 03:01 to 05:11, 130 minutes in all, while other work shared the
machine for part of it.

The finished DEFs equal those of run 29 file for file (SHA-256, first twelve
digits: tile ``5ad0cabd2e6b``, ingress ``29a152ab0372``, top and ECO top
``1be235afd646``, ECO tile ``6df30de0329e``).

Sign-off
--------

::

  SIGNOFF PASS mfm_tile: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS mfm_ingress: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS mfm: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
  SIGNOFF PASS mfm_tile_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
  SIGNOFF PASS mfm_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

``lock`` is not applicable in a clone, which has no locked limits beside it;
it passes in the working checkout (``make check``). ``record`` passed at
every level against the committed ``runs/signoff.csv``. The ECO top's row
there came from its run on the top with the 5 ps hold margin (run 29), and
it is renewed from this run afterwards (74.916 mW, +8.2 ps of hold). The top's goals
passed, ``power_mw`` among them (74.885 mW against 75.0) and the die area
(74,420 um\ :sup:`2` against 74,421).

Before and after
----------------

Release 1.1 is run 27 (its power breakdown is run 28), release 1.2 this
run. Power is sign-off's on ``test=workload`` at the typical corner, split
by ``make power-breakdown``. The tile's SRAM line is the models' own power,
without the 8 mW that the limits add to each tile.

=============================  ===============  ===============  ===============
figure                         tile             ingress          top
=============================  ===============  ===============  ===============
power (mW)                     17.70 / 15.57    9.25 / 9.08      83.51 / 74.89
SRAM models (mW)               6.62 / 4.74      -                -
clock tree (mW)                0.49 / 0.40      1.77 / 1.68      0.79 / 0.86
registers (mW)                 1.14 / 1.00      3.92 / 3.93      1.56 / 1.57
combinational (mW)             1.06 / 1.03      3.49 / 3.41      1.06 / 1.07
leakage (mW)                   0.40 / 0.40      0.07 / 0.06      0.04 / 0.04
clock buffers, clock gates     187, 17 /        1,119, 83 /      590, 55 /
                               206, 20          1,660, 83        610, 55
registers behind a gate        98.4% / 98.4%    95.1% / 95.1%    96.8% / 96.8%
setup slack, SS                +128.7 / +146.2  +38.0 / +45.1    +138.7 / +151.7
hold slack, FF                 +7.3 / +6.7      +3.7 / +1.1      +4.0 / +8.2
hold buffers                   -                -                187 / 596
cells at synthesis             10,583 / 10,388  28,684 / 28,684  14,929 / 14,929
=============================  ===============  ===============  ===============

The top's own cells are in its column, and its power row is the block's,
which counts four tiles and the ingress by their own runs. The tile's three
SRAMs are now behind clock gates of their own, besides its 2,715 gated
registers. The top's clock tree grew, because its tree meets the tiles'
later latency (179.8 ps at SS, against 162.2 ps).

Project checks
--------------

The project's checks passed on the base netlists and then on the ECO's:

* scan shift: tile 6 chains of 460 flops (588 shifts), ingress 14 chains of
  911 or 912, top 49 chains of 169 to 912 (1,040 shifts), base and ECO;
* four-state check on the RTL and on the netlists, control outputs known
  over 695 core and 347 fabric cycles, base and ECO;
* flat timing::

    flat func slow: setup 45.1 ps, hold 17.5 ps, 0 pins of loaded nets without parasitics
    flat func fast: setup 366.9 ps, hold 2.4 ps, 0 pins of loaded nets without parasitics
    flat shift slow: setup 5271.5 ps, hold 17.5 ps, 0 pins of loaded nets without parasitics
    flat shift fast: setup 5569.8 ps, hold 5.7 ps, 0 pins of loaded nets without parasitics

  and on the ECO design setup +45.1, +366.6, +5,273.4 and +5,569.8 ps and
  hold +17.5, +2.4, +17.5 and +5.7 ps in the same order;
* port budgets at every partition pin in both modes at SS and FF, least
  margin 33.4 ps (``lane1_data[106]`` of the ingress, ``func`` at SS); the
  self-test failed on its tightened table;
* SLVT share 0% at every level, and the floorplan and scan check of each
  placed level with no fault (placed utilization 54.9% in the tile and
  55.8% in the ingress);
* ``eco-compare`` 53 cells changed against 210, and its self-test failing
  on 250; the ECO tile's equivalence to the patched RTL, ``EQUIVALENT (exit
  0)``; the decision through the new gates meets setup at SS in the ECO
  stage's own timing, by +220.1 ps to the value macro's ``we_in`` and by
  +37.5 ps at worst through slot 0's new gate (into ``head_slots[1]``);
* ``eco-bench``: all 13 runs pass on the patched tree, and its self-test
  fails the wrap test on the frozen compare;
* ``make handoff`` wrote every view of the three levels, base and ECO, and
  the ECO scripts.

The target ended with ``SIGNOFF TARGET PASS``.

Not run
-------

The DRC deck of the sign-off command runs on a sample of each die's windows.
Power and IR drop rest on the SRAMs' typical-only views and are estimates.
