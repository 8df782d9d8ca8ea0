Power recovery: SRAM clocks, tile gates and the partitions' trees
=================================================================

Run 28 found the block at 83.5 mW on ``test=workload``, against the top's
goal of 75.0 mW, with each tile's three SRAM models clocked in every cycle.
This run took the fixes that the breakdown supports, largest first, and
judged each one with the sign-off command's power check (``--only power``)
on a layout built from it. The bench figures did not move in any of them
(1,196, 507, 777).

Changes
-------

* SRAM enables and clocks (tile RTL). Each SRAM wrapper gates its macro's
  clock from the same signal as the chip enable, with the gate open in scan
  shift and test mode. The key macro sits out replace writes, since a
  replace leaves the key row as it was. The value macro is still read by
  every probe. The macros have no write mask and a write carries both slots
  of a row, so a probe that may write must have read the other slot's
  value, and whether it writes is known only in its decision cycle.
* Read stage (tile RTL). Its registers load only for an operation that
  enters the stage. They had loaded on every grant, also when the decision
  stage's write or recirculation took the port in the same cycle (80.0% of
  the cycles, against 55.4% now).
* Occupancy groups (tile RTL). Each group's clock runs only in a cycle that
  sets or clears one of its rows. It had run for every probe of its
  (context, region) group, up to 36.5% of the cycles, against 3.5 to 4.6%
  now.
* Clock trees (tile and ingress flow). Below the root the tree takes
  BUFx4f and BUFx6f only. Most buffers of a partition's tree sit behind a
  clock gate, where the builder had put BUFx12f and BUFx8 leaves (421
  BUFx12f below the ingress's gates in run 28).

A trial with all four changes that also kept a move-read's or drain's
request payload unchanged in the read stage read 15.617 mW for the tile,
and the built design without that change 15.570 mW, so it was not taken.

Figures
-------

Each row is sign-off's ``power_mw`` of one layout. The rows marked "trial"
were built in a scratch folder from the changes so far, and the last rows
are the whole sign-off runs of the built design.

==========================================  ==========  ==========  =====================
layout                                      tile (mW)   ingress     block (mW)
==========================================  ==========  ==========  =====================
release 1.1 (run 28)                        17.703      9.249       83.51
SRAM clocks and key macro (trial)           15.838      -           76.05, estimated
and the read stage (trial)                  15.727      -           75.61, estimated
SRAM clocks and the smaller tree (trial)    15.761      9.082       -
all four changes, whole runs                15.570      9.082       74.885
==========================================  ==========  ==========  =====================

The estimates add four tiles, the ingress and the top's own cells
(3.447 mW in release 1.1), as the top's whole run does.

On the final tile the key macro is clocked in 59.5% of the cycles and the
value and metadata macros in 77.5%, and the three models draw 4.741 mW
together, against 6.619 mW in release 1.1. The tile's clock tree went from
0.487 to 0.395 mW and its registers from 1.136 to 0.999 mW. Its logic cells
went from 10,583 to 10,388 at synthesis.

The new gates and the long paths
--------------------------------

The SRAM gates and the occupancy gates take their enables from the
one-cycle decision. On the signed-off tile at SS the worst path into each
of them still has room, and each macro is clocked within 12 ps of the
registers' mean of 196.6 ps:

=================================  ==============  ===============  ==================
gate                               enable slack    macro ``we_in``  macro clock (gate)
=================================  ==============  ===============  ==================
``u_key_sram.u_clock_gate``        +355.8 ps       +340.2 ps        200.3 (131.9) ps
``u_value_sram.u_clock_gate``      +286.2 ps       +325.6 ps        185.3 (119.3) ps
``u_meta_sram.u_clock_gate``       +291.8 ps       +345.3 ps        190.4 (125.1) ps
occupancy group 2 (worst of four)  +296.6 ps       -                -
=================================  ==============  ===============  ==================

The ingress got no new gate. Its five worst setup paths at SS are still
lane 1's ``head_data[1]`` into the CRC's ``first_crc``. The head gate's
branch now reaches the launching flop 47.0 ps after the CRC gate's branch
reaches the capturing one, against 67.7 ps in release 1.1, and the worst
slack rose from +38.0 to +45.1 ps:

=======  ================================  ============  =============  ========
release  endpoint (from ``head_data[1]``)  launch clock  capture clock  slack
=======  ================================  ============  =============  ========
1.1      ``first_crc[9]``                  310.6 ps      242.9 ps       +38.0 ps
1.1      ``first_crc[3]``                  310.6 ps      243.1 ps       +41.0 ps
1.2      ``first_crc[3]``                  293.4 ps      246.4 ps       +45.1 ps
1.2      ``first_crc[4]``                  293.4 ps      246.2 ps       +45.4 ps
=======  ================================  ============  =============  ========

Hold at the top, timed flat
---------------------------

The top's own whole run passed, but flat timing of the three levels read
-0.5 ps of hold at FF in ``func``, from the ingress's request output
registers (``g_bank[3].u_bank.req[138]``, clocked at 184.2 ps) into the
spine request registers (239.4 ps). The top's own run, which reads the
ingress through its timing view, gave that path +3.4 ps, and the top's flow
had repaired hold to a margin of 5 ps. The ingress's smaller tree brought
its registers about 11 ps earlier at SS (268.9 ps against 279.5 ps), which
left too little of that margin. The top now repairs hold to 10 ps against
the views. Its hold buffers went from 281 to 596, its power from 74.877 to
74.885 mW, and its own run reads +8.2 ps of hold at FF.

The ECO top's stage had taken any hold under the margin as a break by the
ECO tile's views, and with the new margin it padded 1,405 ends of the
frozen top. It now repairs only below half the margin, and then pads only
the ends that miss it, so the ECO top is again the base top cell for cell.

What was left
-------------

The ungated registers (620 in the ingress, mostly the map unit's
counters, 254 at the top and 45 in a tile, 0.9 mW at most with the trees
above them) were not gated. The spine request and return buses are held
by their registers while valid is low, so no bus was changed. A Vt swap
buys nothing here, since leakage is 0.5% of the block.

Not run
-------

The trials ran the power check alone. The figures rest on the SRAMs'
typical-only views and are estimates.
