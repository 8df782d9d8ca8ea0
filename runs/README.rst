Runs
====

One row for each run that decided something. Timing is at SS (0.63 V, 100 C)
with 5% derates and the specification's uncertainty, hold at FF. Area is the
standard-cell area from the stage's report (``Design area``, macros included
where the report counts them). Overflow is from global routing. DRC is the
router's count, blank before detailed routing.

===  ===========  ====================  ========  ========  =========  ========  ===  =============  =============================
run  level        stage reached         WNS (ps)  TNS (ps)  hold (ps)  overflow  DRC  area (um2)     record
===  ===========  ====================  ========  ========  =========  ========  ===  =============  =============================
01   scratch      place                 +297.0    0         -14.3                     (not design)   `01-flow-bring-up.rst`_
02   mfm_tile     floorplan (failed)    +80.5     0         -10.8                     5,019 (synth)  `02-tile-first.rst`_
03   mfm_tile     place                 +194.6    0         -6.7       0                             `03-tile-place.rst`_
04   mfm_tile     place                 +166.3    0         -3.7       0              5,413          `04-tile-ci.rst`_
05   mfm_tile     6 of 6 faults caught  -         -         -          -         -    -              `05-gate-faults.rst`_
06   mfm_ingress  floorplan (failed)    +92.5     0         -10.2                     4,639 (synth)  `06-ingress-chains.rst`_
07   mfm_tile     cts                   +148.2    0         +6.3       0                             `07-tile-clock-tree.rst`_
08   mfm_ingress  place                 +100.1    0         +0.4       5              -              `08-ingress-pins.rst`_
09   mfm          place                 +190.7    0         +1.0       0              -              `09-top-first.rst`_
10   mfm          place                 +328.8    0         +1.0       4              -              `10-spine-height.rst`_
11   all levels   place                 +73.1     0         -4.5       8              -              `11-placed-levels.rst`_
12   mfm_tile     sign-off pass         +124.3    0         +5.9       0         0    5,580          `12-tile-route-signoff.rst`_
13   mfm          route                 +209.2    0         +10.3      11        0    -              `13-top-route.rst`_
14   all levels   sign-off pass         +40.7     0         +6.8       -         0    -              `14-signoff-every-level.rst`_
15   flat         flat timing pass      +40.7     0         +6.8       -         -    -              `15-flat-timing.rst`_
16   mfm          bench analysis        -         -         -          -         -    -              `16-near-limit.rst`_
17   all levels   port budgets pass     +38.0     0         +3.4       -         0    -              `17-port-budgets.rst`_
18   mfm          route, tree trials    +74.3     0         +7.4       -         0    -              `18-top-hold.rst`_
19   all levels   mutant survivors      -         -         -          -         -    -              `19-mutants.rst`_
20   mfm_tile     ECO sign-off, record  +51.5     0         +7.0       -         0    -              `20-eco-tile.rst`_
21   mfm          ECO sign-off, levels  +71.6     0         +6.8       -         0    -              `21-eco-top.rst`_
22   all levels   release, sign-off     +38.0     0         +3.7       -         0    -              `22-release.rst`_
23   all levels   release, empty build  +38.0     0         +3.7       -         0    -              `23-release-clean.rst`_
24   mfm          route, hold trials    +142.8    0         +5.3       -         -    -              `24-top-hold-tree.rst`_
25   all levels   sign-off, record      +38.0     0         +2.6       -         0    -              `25-top-hold-signoff.rst`_
26   mfm          port probe, sharing   -         -         -          -         -    -              `26-near-limit-sharing.rst`_
27   all levels   release, empty build  +38.0     0         +2.6       -         0    -              `27-release-clean.rst`_
28   all levels   power breakdown       -         -         -          -         -    -              `28-power-breakdown.rst`_
29   all levels   sign-off, power       +45.1     0         +1.1       -         0    -              `29-power-recovery.rst`_
30   all levels   release, empty build  +45.1     0         +1.1       -         0    -              `30-release-1.2.rst`_
31   all levels   spares, metal ECO     +44.3     0         +0.04      -         0    -              `31-spares-and-metal-eco.rst`_
32   all levels   release run, flat     +44.3     0         +0.04      -         0    -              `32-release-1.3.rst`_
33   all levels   release run, power    +38.0     0         +4.1       -         0    -              `33-release-1.3-retry.rst`_
34   mfm_ingress  power, port buffers   +52.0     0         +7.6       -         0    -              `34-ingress-power.rst`_
35   all levels   release, empty build  +46.4     0         +1.7       -         0    -              `35-release-1.3.rst`_
===  ===========  ====================  ========  ========  =========  ========  ===  =============  =============================

.. _01-flow-bring-up.rst: 01-flow-bring-up.rst
.. _02-tile-first.rst: 02-tile-first.rst
.. _03-tile-place.rst: 03-tile-place.rst
.. _04-tile-ci.rst: 04-tile-ci.rst
.. _05-gate-faults.rst: 05-gate-faults.rst
.. _06-ingress-chains.rst: 06-ingress-chains.rst
.. _07-tile-clock-tree.rst: 07-tile-clock-tree.rst
.. _08-ingress-pins.rst: 08-ingress-pins.rst
.. _09-top-first.rst: 09-top-first.rst
.. _10-spine-height.rst: 10-spine-height.rst
.. _11-placed-levels.rst: 11-placed-levels.rst
.. _12-tile-route-signoff.rst: 12-tile-route-signoff.rst
.. _13-top-route.rst: 13-top-route.rst
.. _14-signoff-every-level.rst: 14-signoff-every-level.rst
.. _15-flat-timing.rst: 15-flat-timing.rst
.. _16-near-limit.rst: 16-near-limit.rst
.. _17-port-budgets.rst: 17-port-budgets.rst
.. _18-top-hold.rst: 18-top-hold.rst
.. _19-mutants.rst: 19-mutants.rst
.. _20-eco-tile.rst: 20-eco-tile.rst
.. _21-eco-top.rst: 21-eco-top.rst
.. _22-release.rst: 22-release.rst
.. _23-release-clean.rst: 23-release-clean.rst
.. _24-top-hold-tree.rst: 24-top-hold-tree.rst
.. _25-top-hold-signoff.rst: 25-top-hold-signoff.rst
.. _26-near-limit-sharing.rst: 26-near-limit-sharing.rst
.. _27-release-clean.rst: 27-release-clean.rst
.. _28-power-breakdown.rst: 28-power-breakdown.rst
.. _29-power-recovery.rst: 29-power-recovery.rst
.. _30-release-1.2.rst: 30-release-1.2.rst
.. _31-spares-and-metal-eco.rst: 31-spares-and-metal-eco.rst
.. _32-release-1.3.rst: 32-release-1.3.rst
.. _33-release-1.3-retry.rst: 33-release-1.3-retry.rst
.. _34-ingress-power.rst: 34-ingress-power.rst
.. _35-release-1.3.rst: 35-release-1.3.rst
