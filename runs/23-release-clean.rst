Release run from an empty build folder
======================================

Run 22 signed off release 1.0 in a clone whose layouts had been built at an
earlier commit. This run repeats ``make signoff`` at the release commit with
nothing built beforehand, so that every database, view and report comes from
the committed files alone.

How it ran
----------

The clone was made at commit 3db491d in a folder of its own, with ``build``
linked to an empty folder, and ``make signoff`` ran there with the default
thread counts (six flow threads, twelve for the sign-off command) from 05:29
to 07:07, 98 minutes in all. Its design files, scripts and constraints equal
those of commit 3334577, which run 22 built; only documents and run records
differ between the two.

The finished DEFs equal those of run 22 file for file (SHA-256, first twelve
digits: tile ``dbcc254505b1``, ingress ``d7dd869da718``, top and ECO top
``81a488054e83``, ECO tile ``133dcee8e45e``), so the layouts repeat exactly
at these thread counts.

Sign-off
--------

::

  SIGNOFF PASS mfm_tile: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS mfm_ingress: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS mfm: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
  SIGNOFF PASS mfm_tile_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
  SIGNOFF PASS mfm_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

``lock`` is not applicable in a clone, which has no locked limits beside it.
The configurations include the locked limit files unchanged, and ``lock``
passes in the working checkout. Every figure below equals run 22's.

=============================  ==========  ==========  ==========  ==========  ==========
figure                         tile        ingress     top         ECO tile    ECO top
=============================  ==========  ==========  ==========  ==========  ==========
setup slack, SS                +128.7 ps   +38.0 ps    +137.6 ps   +60.1 ps    +137.6 ps
hold slack, FF                 +7.3 ps     +3.7 ps     +4.9 ps     +7.3 ps     +4.9 ps
static IR drop                 0.34%       0.21%       1.18%       0.34%       1.18%
power, ``test=workload``       17.70 mW    9.25 mW     83.49 mW    17.71 mW    83.52 mW
mean register clock, SS        162.2 ps    279.5 ps    362.5 ps    162.2 ps    362.5 ps
clock skew in the level        17.0 ps     38.4 ps     28.6 ps     17.0 ps     28.6 ps
cells at synthesis             10,583      28,684      14,929      10,458      14,929
registers                      2,760       12,767      8,029       2,760       8,029
bench lines, branches          100, 100%   100, 99.3%  100, 99.7%  100, 100%   100, 99.7%
mutants caught                 26 of 30    28 of 30    29 of 30    26 of 30    29 of 30
=============================  ==========  ==========  ==========  ==========  ==========

The ECO tile's ``frozen`` check found no change of ports, pins, pin order,
outline, clock tree or placement of kept cells, and counted 47 cells added
and 4 removed (goal ``eco_cells_changed`` at most 213: 51, with 119 nets
rerouted). The ECO top's found no change of ports, logic or clock tree, and
its goals passed (1,196 entries per 1,000 cycles, die area 74,420 um\ :sup:`2`
against 74,421, no cell added or removed). The top holds 372 hold buffers
from the repair (204 HB1, 115 HB2, 40 HB3 and 13 BUF cells named ``hold*``
in its netlist), as in run 22.

The top's finishing check over the registers of both levels::

  clk          u_ingress                    pin   86.7  registers  335.3 ..  364.0 ps
  clk          u_tile0                      pin  179.6  registers  329.8 ..  343.4 ps
  clk          u_tile1                      pin  199.0  registers  348.8 ..  362.4 ps
  clk          u_tile2                      pin  179.7  registers  329.9 ..  343.5 ps
  clk          u_tile3                      pin  199.6  registers  349.6 ..  363.1 ps
  clk          all registers 329.8 .. 383.1 ps, skew 53.3 ps (7860 top registers)
  fclk         all registers 251.2 .. 263.0 ps, skew 11.8 ps (169 top registers)

Project checks
--------------

The same checks as in run 22 passed, on the base netlists and then on the
ECO's:

* scan shift: tile 6 chains of 460 flops (588 shifts), ingress 14 chains of
  911 or 912, top 49 chains of 169 to 912 (1,040 shifts), base and ECO;
* four-state check on the RTL and on the netlists, control outputs known
  over 695 core and 347 fabric cycles, base and ECO;
* flat timing, the same on both designs::

    flat func slow: setup 38.0 ps, hold 10.1 ps, 0 pins of loaded nets without parasitics
    flat func fast: setup 369.5 ps, hold 4.9 ps, 0 pins of loaded nets without parasitics
    flat shift slow: setup 5274.4 ps, hold 23.2 ps, 0 pins of loaded nets without parasitics
    flat shift fast: setup 5580.8 ps, hold 5.0 ps, 0 pins of loaded nets without parasitics

* port budgets at every partition pin in both modes at SS and FF, least
  margins 24.8 ps (``lane3_data[92]``) and 27.6 ps (``scan_in[0]`` of the
  ingress), both in ``func`` at SS; the self-test failed on its tightened
  table;
* SLVT share 0% at every level;
* ``eco-compare`` 51 cells changed against 213 and its self-test failing on
  250; the ECO tile's equivalence to the patched RTL, ``EQUIVALENT (exit
  0)``; the decision path through the new compare met by +46.2 ps at SS;
* ``eco-bench``: all 13 runs pass on the patched tree, and its self-test
  fails the wrap test on the frozen compare;
* ``make handoff`` wrote every view of the three levels, base and ECO, and
  the ECO scripts.

The target ended with ``SIGNOFF TARGET PASS``.

Recorded figures
----------------

``runs/signoff.csv`` still held the top's figures from run 17's first
whole run (setup +133.8 ps, hold +3.4 ps, which ``record`` accepts within
its 2% of the period). The top and the ECO top were therefore run whole
once more on this run's layouts with ``--record``, one after the other, from
07:12 to 07:38. Both gave SIGNOFF PASS (28 and 29 checks passed, ``record``
not applicable while it records), and the file now holds, for both, setup
+137.6 ps, hold +4.9 ps, 3,871.98 um\ :sup:`2` of cells, 345,082 um of wire
and 83.49 and 83.52 mW. The other three configurations' rows already equalled
this run's figures.

Continuous integration
----------------------

``.ci/run`` on a clean clone of commit 3db491d, with an empty HOME, ran
``make check`` beside the release run and ended in ``CHECK PASS`` after 28
minutes. On commit efc0ac0, with the renewed figures and ``make
port-report``, it ended in ``CHECK PASS`` after 25 minutes.

Not run
-------

The DRC deck of the sign-off command runs on a sample of each die's windows.
Power and IR drop rest on the SRAMs' typical-only views and are estimates.
