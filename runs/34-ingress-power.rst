Ingress power, the lane context bit's budget and the spare gate check
======================================================================

Run 34 is a set of ingress and top layouts in scratch build folders, each
judged by sign-off's checks of that level, after run 33 missed the top's
power goal (75.279 mW against 75.0 mW) and failed two of the project's
checks. It is no release run: no whole ``make signoff`` was run, and the
ECO top and the revised top were not laid out again.

The spare gate check
--------------------

Run 33's top failed the floorplan check with ``spare_gate_0's enable is not
a spare flop's QN``. Spare flop 02 ends a scan chain, so its QN also carries
the chain to ``scan_out``. ``repair_design`` put ``load_slew1495`` after the
flop, and the gate's enable hangs on that buffer. The gate is still closed
by its spare flop. The check now follows the enable back through buffers and
inverter pairs, as it already did from ``SE`` to ``scan_en`` (commit
7aebe5f). Run 33's top, tile and ingress DEFs pass. The selftest's broken
spare gate still fails.

The lane context bit's budget
-----------------------------

Run 33's ingress had no port buffer on ``lane2_data[144]``, the context bit
that the lane rule takes through a select into ``ready``. Setup repair at
placement had removed 463 buffers, this one among them, and left a rebuffer
18.7 fF of wire from the pin. The top's path to the pin then took 672.6 ps
against the lanes' 640 ps. The ingress now holds the nets between its ports
and their buffers (``keep_port_buffers``, commit 77f80ac, 1,609 nets). On
that layout the pin reads 1.32 fF, and the largest lane pin reads 1.79 fF.
``make port-budgets CHECK_SOURCE=flow`` passes, and the lanes' worst margin is
+15.1 ps (``lane2_data[88]``, SS). Flat timing on the flow's netlists passes:

* functional mode at SS: +40.1 ps setup, +11.4 ps hold;
* functional mode at FF: +356.6 ps setup, +5.0 ps hold;
* shift at FF: +9.1 ps hold.

The ingress of that commit, laid out in a scratch build, gave SIGNOFF PASS
with 26 checks:

* +52.2 ps setup, +7.2 ps hold;
* 9.246 mW;
* clock skew 49.6 ps;
* mutants 28 of 30.

The sign-off netlists' port budgets were not run.

What the ingress's power is made of
-----------------------------------

Run 33 put the ingress's rise from 8.97 mW to the lane rule's next-state
sums and compares. The breakdown of run 33's ingress
(``flow/power_breakdown.py``) does not support that:

* the whole map unit's combinational logic, where that rule lives, draws
  0.075 mW;
* the synthesis grew by 861 cells, but the growth is a different mapping
  across the design: 609 fewer AO32, and 638 more AO21 and 602 more OA21
  (run 32's RTL synthesized again against run 33's);
* the repair's buffers draw 0.99 mW (4,103 cells) and the hold buffers
  0.26 mW (5,300 cells);
* 628 registers run on the ungated clock and draw 0.68 mW. Among them are
  the map unit's counts, clocked in every cycle though they seldom change:
  the descriptor sums (60 flops, 0.060 mW, no bit toggling in the
  workload) and the missed-entry and move-insert counts (36 flops, 0.036 mW,
  none toggling).

So the registered-count rule that run 33 named as the next attempt would
not have recovered the 0.28 mW. Three other attempts were made, each judged
by sign-off's power check of that layout:

==============================================  ==========  =========  ========  =================
ingress layout                                  power       setup, SS  hold, FF  note
==============================================  ==========  =========  ========  =================
run 33                                          9.298 mW    +38.0 ps   +8.2 ps
port buffers and setup repair of failing        9.321 mW    +18.2 ps   +7.8 ps   not kept
paths alone (laypnr ``-few_cells``)
port buffers (commit 77f80ac)                   9.246 mW    +52.2 ps   +7.2 ps   whole sign-off
                                                                                 passes
and power-weighted synthesis (``-power 1``)     9.194 mW    -          -         41 router
                                                                                 violations left
and five clock gates on the map unit's counts   9.031 mW    +72.1 ps   +8.4 ps   clock spread over
                                                                                 both levels 104.6
                                                                                 ps
and two clock gates on them (this commit)       8.981 mW    +52.0 ps   +7.6 ps   spread 66.7 ps
==============================================  ==========  =========  ========  =================

Repairing only failing paths left the clock tree stage at -65 ps, and the
route stage's repair then grew 1,581 cells. The power-weighted netlist had
2.4% more cells, and routing left shorts at the descriptor pins on the west
edge, where the flow's extraction refused the layout. That layout was timed
for power from the router's output alone, so its figure is an estimate. The
five gates cost more tree: 1,145 leaf and 669 trunk clock buffers, against
931 and 468. Two of them, on the bank counts and on the requests in flight,
were open in most cycles. That layout's latest ingress branch also came 20
ps later, and the top's clock then spread over both levels by 104.6 ps. The
kept version has two gates:

* one for the accepted-entry counts, opened by any captured word;
* one for the descriptor sums and the missed-entry and move-insert counts,
  opened by any of their events.

On the kept version:

* the top's own cells draw 3.548 mW (3.508 with the port buffers alone);
* the top's clock spreads over both levels by 66.7 ps;
* the top's sign-off slack check passes: +134.2 ps setup, +4.5 ps hold.

The block's figure is four tiles (62.467 mW in run 33, the tile being
unchanged), the ingress and the top's own cells. On these probes that comes
to 74.996 mW against 75.0. In run 33 the ECO top and the revised top drew
0.033 and 0.034 mW more than the base top. By that difference both would
miss their goal again. No whole sign-off run of the tops was made.

Checks of the two gates
-----------------------

On the RTL:

* ``make unit``, ``xcheck``, ``latency``, ``eco-bench``, ``hold-bench``,
  ``regress-bench`` and the self-tests of the last three pass. The lane-far
  reverse patch was regenerated for the new accept side.
* Sign-off's function checks (lock, design, bench, coverage, mutants) pass
  at the ingress and at the top:

  * the bench figures are unchanged (1,196, 507 and 777);
  * the ingress catches 28 of 30 mutants and the top 29 of 30, with the
    survivors of the specification's table (ingress 4 and 16, top 2).

On the layouts:

* eqcheck proves the synthesized ingress equal to the RTL.
* The floorplan checks of the new ingress and top pass.
* Scan shift through the ingress's 14 chains passes (``make
  scan-sim-ingress``, placed netlist).
* ``make port-budgets CHECK_SOURCE=flow`` passes. The lanes' worst margin
  is +17.3 ps.
* Flat timing on the flow's netlists passes:

  * functional mode at SS: +43.7 ps setup, +8.6 ps hold;
  * functional mode at FF: +347.6 ps setup, +5.4 ps hold;
  * shift at SS: +29.1 ps hold;
  * shift at FF: +8.2 ps hold.

The ungated registers left
--------------------------

Ingress, 479 registers, 0.53 mW:

* the bank counts (64 flops, 0.065 mW);
* the requests in flight (28, 0.030);
* the rehash entries' valid bits (24, 0.025);
* the map counts (20, 0.021);
* the banks' pointers and credits.

Top, 152 registers, 0.17 mW, among them the return router's move and drain
FIFOs:

* counts, pointers and flags, about 64 flops and 0.06 mW;
* their bits toggle in 6 to 9% of cycles.

A trial gave each of those eight FIFOs a clock gate on its pointers and
count, opened by a push or a pop. The top's own cells then drew 3.554 mW,
against 3.548 without the gates, and the clock spread over both levels by
82.5 ps. That change was not kept.

Pictures
--------

The kept ingress and its top, routed in the scratch build (``make
ingress-final-image`` and ``top-final-image``):

.. image:: mfm_ingress_run34_final.png
   :width: 140
   :alt: The routed ingress of run 34

.. image:: mfm_run34_final.png
   :width: 560
   :alt: The routed top of run 34, with the ingress of run 34
