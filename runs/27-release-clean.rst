Release run from an empty build folder, with the tree's scan order
==================================================================

Run 25 ran ``make signoff`` at commit 65c6b88, whose top has the tree's scan
order and the spine return gates one tree level higher, in a checkout that
had built earlier commits. Every check passed but ``record`` at the top and
the ECO top, whose rows of ``runs/signoff.csv`` were then renewed. This run
repeats ``make signoff`` at commit ad43e27, which holds the renewed file,
with nothing built beforehand.

How it ran
----------

The clone was made at commit ad43e27 in a folder of its own, with ``build``
linked to an empty folder, and ``make signoff`` ran there with the default
thread counts (six flow threads, twelve for the sign-off command) from 17:39
to 19:10, 91 minutes in all. Its design files, scripts and constraints equal
those of commit 65c6b88, which run 25 built.

The finished DEFs equal those of run 25 file for file (SHA-256, first twelve
digits: tile ``dbcc254505b1``, ingress ``d7dd869da718``, top and ECO top
``bc6b469977c1``, ECO tile ``133dcee8e45e``). The partitions and the ECO
tile are also those of run 23.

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
every level against the committed ``runs/signoff.csv``.

=============================  ==========  ==========  ==========  ==========  ==========
figure                         tile        ingress     top         ECO tile    ECO top
=============================  ==========  ==========  ==========  ==========  ==========
setup slack, SS                +128.7 ps   +38.0 ps    +138.7 ps   +60.1 ps    +138.7 ps
hold slack, FF                 +7.3 ps     +3.7 ps     +4.0 ps     +7.3 ps     +4.0 ps
static IR drop                 0.34%       0.21%       1.18%       0.34%       1.18%
power, ``test=workload``       17.70 mW    9.25 mW     83.51 mW    17.71 mW    83.54 mW
mean register clock, SS        162.2 ps    279.5 ps    362.9 ps    162.2 ps    362.9 ps
clock skew in the level        17.0 ps     38.4 ps     42.0 ps     17.0 ps     42.0 ps
cells at synthesis             10,583      28,684      14,929      10,458      14,929
registers                      2,760       12,767      8,029       2,760       8,029
bench lines, branches          100, 100%   100, 99.3%  100, 99.7%  100, 100%   100, 99.7%
mutants caught                 26 of 30    28 of 30    29 of 30    26 of 30    29 of 30
=============================  ==========  ==========  ==========  ==========  ==========

The bench figures are those of run 23: ``entries_per_kcycle`` 1,196,
``distinct_entries_per_kcycle`` 507 and ``near_limit_entries_per_kcycle``
777 at every level. The top holds 187 hold buffers (cells named ``hold*`` in
its netlist), against 372 in release 1.0. The ECO tile's ``frozen`` check
counted 47 cells added and 4 removed, with 119 nets rerouted (goal
``eco_cells_changed`` at most 213: 51). The ECO top's goals passed, the die
area among them (74,420 um\ :sup:`2` against 74,421).

The top's finishing check of the clock over both levels::

  clock insertion: clk 330.4 .. 384.3 ps, skew 53.9 ps
  clock insertion: fclk 251.6 .. 263.3 ps, skew 11.8 ps

Project checks
--------------

The same checks as in run 23 passed, on the base netlists and then on the
ECO's:

* scan shift: tile 6 chains of 460 flops (588 shifts), ingress 14 chains of
  911 or 912, top 49 chains of 169 to 912 (1,040 shifts), base and ECO;
* four-state check on the RTL and on the netlists, control outputs known
  over 695 core and 347 fabric cycles, base and ECO;
* flat timing::

    flat func slow: setup 38.0 ps, hold 13.8 ps, 0 pins of loaded nets without parasitics
    flat func fast: setup 368.8 ps, hold 2.6 ps, 0 pins of loaded nets without parasitics
    flat shift slow: setup 5284.5 ps, hold 23.2 ps, 0 pins of loaded nets without parasitics
    flat shift fast: setup 5585.4 ps, hold 6.8 ps, 0 pins of loaded nets without parasitics

  The flat hold slack at FF, +2.6 ps in ``func``, is on the top's scan
  input ``scan_in[46]`` into the stream slice's flop ``skid_beat[48]`` (its
  scan input). The port's minimum delay of 0 counts from the mean clock
  arrival (197.9 ps at FF), the flop's clock arrives at 240.3 ps, and an
  input buffer and one HB2 cell carry the data to 256.9 ps against 254.4 ps
  required. The next two, +4.0 and +4.5 ps, run from spine return
  registers into the return FIFOs' entries, where the tree's reconvergence
  pessimism takes back 15.3 ps;
* port budgets at every partition pin in both modes at SS and FF, least
  margin 25.3 ps (``lane3_data[92]`` of the ingress, ``func`` at SS); the
  self-test failed on its tightened table;
* SLVT share 0% at every level;
* ``eco-compare`` 51 cells changed against 213 and its self-test failing on
  250; the ECO tile's equivalence to the patched RTL, ``EQUIVALENT (exit
  0)``; the decision path through the new compare met by +46.2 ps at SS;
* ``eco-bench``: all 13 runs pass on the patched tree, and its self-test
  fails the wrap test on the frozen compare;
* ``make handoff`` wrote every view of the three levels, base and ECO, and
  the ECO scripts.

The target ended with ``SIGNOFF TARGET PASS``.

Not run
-------

The DRC deck of the sign-off command runs on a sample of each die's windows.
Power and IR drop rest on the SRAMs' typical-only views and are estimates.

Floorplan check of every level
------------------------------

``make signoff`` did not run the floorplan and scan check on the placed
designs (``flow/check_floorplan.py``), which CI runs on the tile alone. Run
by hand on this run's placed DEFs, it passed the tile and the top and failed
the ingress::

  fault: 3846 scan flops are on no chain, such as credit[1]$_DFF_P_

The scan shift test had passed all 14 of the ingress's chains, so the check
was wrong, not the chains. Its tracer follows a chain from a flop's QN to the
next SI through cells named ``BUF*`` and ``INV*``, and the placement repair
had put clock inverters (``CKINVDCx16`` and ``CKINVDCx20``, 16 cells) on the
ingress's scan paths as rebuffers; on chain ``scan_in[11]``, for example,
``slot_data[38]`` of rehash entry 11 drives ``rebuffer1323`` (INVx1), which
drives ``rebuffer1324`` (CKINVDCx20). The tracer now also follows ``CKINV*``
and ``HB*`` cells. Then every level passes on this run's DEFs (tile 6 chains
of 460 and 55.0% placed utilization, ingress 14 chains of 911 or 912 and
55.8%, top its 11 chains of 169 to 786 flops), and the self-test's bad tile
DEF still fails with 7 faults. ``make signoff`` now runs the check at every
level among the project's checks.

Continuous integration
----------------------

``make check`` used to run its steps one after another, and ``.ci/run`` took
25 to 27 minutes on a clean clone with an empty HOME (runs 23 and 25), over
the 20 minutes aimed at. Most of it was the three levels' function checks,
one after another, whose simulations use few of the twelve threads given to
them. With the same steps, on a clean clone of commit 2be7f60 with the new
grouping applied:

* three groups side by side (benches; function checks of all levels with
  five threads; the flow and its checks): ``CHECK PASS`` in 18 min 25 s, the
  function group last;
* five groups (benches; each level's function checks with three threads;
  the flow and its checks): ``CHECK PASS`` in 11 min 10 s, adopted.

Both printed the same 51 ``PASS`` lines as the run in series. On a clean
clone of commit 66d1e87, which holds the five groups, ``.ci/run`` ended in
``CHECK PASS`` after 11 min 18 s (``FIGURE lane_to_sram_edges 8`` from
``make latency`` among its lines). A first try
of the five groups used a pattern rule, which GNU make does not search for
phony targets, so the function groups did nothing; it was stopped when the
machine's load showed it, and the groups are now written out for each level.
