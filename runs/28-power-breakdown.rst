Power breakdown of release 1.1
==============================

The top's limits now hold ``power_mw`` to 75.0 mW on ``test=workload`` at the
typical corner, and release 1.1 reads 83.5 mW. Before any design change we
took the release's layouts apart by group and by unit, to see what each
fix can buy.

How it ran
----------

A clone of commit 61c6aff (release 1.1's design files, scripts and
constraints) was built from an empty build folder. Its finished DEFs equal
run 27's file for file (tile ``dbcc254505b1``, ingress ``d7dd869da718``,
top ``bc6b469977c1``). The sign-off command's power check then ran alone on
each level (``--only power``), which gave the same figures as run 27's
whole runs: tile 17.703 mW, ingress 9.249 mW and the top's own cells
3.447 mW. The top's figure in a whole run adds each partition copy's own
run, 4 x 17.703 + 9.249 + 3.447 = 83.51 mW.

``flow/power_breakdown.py`` (``make power-breakdown`` on the runs of
``make signoff``) reads the check's per-instance power
(``power/instances.tsv``), its activity (``activity/activity.tcl``, from
the workload on the final netlist) and the final netlist. It traces the
clock from the clock ports through buffers and clock gates, so a cell on
that path counts as clock tree, and it puts each cell into a unit by its
name, or else by the named cells that it drives. Leakage is its own group.
A clock gate's enabled share is its output's toggles over its input's, and
an SRAM's chip enable share is the share of time that ``ce_in`` is high.

Groups
------

The tile's SRAM line is the model's own power. The sign-off command adds
the specification's 3 and 2 mW per macro on top of it (8 mW a tile), which
is not in the table.

===============  =========  =========  =========
group (mW)       tile       ingress    top
===============  =========  =========  =========
SRAMs (model)    6.619      -          -
clock tree       0.487      1.771      0.785
registers        1.136      3.919      1.563
combinational    1.059      3.494      1.064
leakage          0.403      0.065      0.035
all cells        9.704      9.249      3.447
===============  =========  =========  =========

Each SRAM model draws 2.157 mW of internal power on ``clk``, 1.345 pJ on
each edge, in every cycle whether or not ``ce_in`` is high, plus 0.129 mW
of leakage. So a tile spends 7.07 mW in its three models and 8 mW more by
the specification's figures, 15.07 of its 17.70 mW.

Units
-----

============================  =========  ==========  =========  =============  =======  =======
unit (mW)                     SRAMs      clock tree  registers  combinational  leakage  total
============================  =========  ==========  =========  =============  =======  =======
tile: SRAMs and wrappers      6.619      0.059       0.000      0.010          0.387    7.074
tile: decide (read, decision  -          0.246       0.703      0.665          0.004    1.619
and row registers)
tile: FIFO                    -          0.069       0.194      0.113          0.004    0.380
tile: return                  -          0.021       0.086      0.169          0.002    0.278
tile: occupancy               -          0.066       0.104      0.074          0.004    0.248
tile: drain                   -          0.015       0.033      0.016          0.002    0.066
tile: scheduler and credits   -          0.010       0.016      0.011          0.000    0.037
ingress: bank queues          -          0.554       1.464      1.626          0.023    3.667
ingress: lanes                -          0.597       1.370      1.118          0.014    3.099
ingress: rehash engine        -          0.319       0.584      0.587          0.024    1.514
ingress: map unit             -          0.257       0.445      0.069          0.003    0.774
ingress: descriptor, results  -          0.043       0.056      0.094          0.000    0.194
top: spine                    -          0.266       0.808      0.523          0.006    1.603
top: return FIFOs             -          0.220       0.320      0.089          0.018    0.647
top: drain assembler          -          0.073       0.147      0.123          0.003    0.346
top: move merge               -          0.029       0.079      0.129          0.003    0.240
top: stream slice             -          0.032       0.133      0.073          0.003    0.240
top: AHB registers            -          0.091       0.071      0.021          0.002    0.185
top: port buffers and others  -          0.074       0.005      0.106          0.001    0.186
============================  =========  ==========  =========  =============  =======  =======

Activity on ``test=workload``
-----------------------------

All three SRAMs of each tile share ``sram_enable``, high in 77.5% of the
run, and their clock pins toggle in every cycle. Tile 0's port count from
the bench (the ``PORT`` lines) has 2,964 probe reads, 1,347 recirculated
reads, 2,858 writes, 354 move-reads and 412 drain reads in 10,266 cycles.

Most registers already sit behind a clock gate, and the gates are closed
most of the time:

===========  =========  ==============  =================================================
level        registers  behind a gate   gates and their enabled share
===========  =========  ==============  =================================================
tile         2,760      2,715 (98.4%)   FIFO entries 6.4%, occupancy groups 7.5 to 36.5%,
                                        read stage 80.0%, decision 55.4%, row data 49.5%,
                                        return 4.2 and 12.0%, drain 22.8%, move 10.2%
ingress      12,767     12,147 (95.1%)  bank queue entries 6.0 to 6.4%, request outputs
                                        36.2 to 38.2%, lane head, first and last stages
                                        27.7%, skid 12.3 to 12.7%, rehash slots 0 to
                                        12.1%, rehash stages 21.3 to 24.4%, descriptor 0.1%
top          8,029      7,773 (96.8%)   spine requests 36.2 to 38.2%, spine returns 11.6 to
                                        12.0%, return FIFO entries 1.4 to 1.6%, drain
                                        assembler 11.4 to 22.9%, move path 24.4%, stream
                                        slice 11.5 and 11.7%, AHB registers 0.1 to 0.3%
===========  =========  ==============  =================================================

The gated registers that the plan names (bank queue entries, rehash
buffer, lane skid registers, return FIFO entries, spine registers, drain
assembler) each have their gate already, enabled only for the writes that
they take. The ungated registers are 620 in the ingress (0.67 mW, mostly
the map unit's counters), 254 at the top (0.22 mW) and 45 in a tile
(0.05 mW). The spine request and return buses are held by their registers
while valid is low, since the spine stages, the ingress request outputs and
the tile return register are clocked only with valid.

What the clock trees spend
--------------------------

The part of each tree above the clock gates toggles in every cycle: 119
buffers and the 83 gates in the ingress (0.75 mW), 78 buffers and 55 gates
at the top (0.48 mW), and 16 buffers and 17 gates in a tile (0.14 mW). Below
the gates the ingress has 1,000 buffers, about 12 to each gate of 160 to 172
registers.

What it means for the fix
-------------------------

The SRAM clocks are the one large item. A macro that is clocked only in the
cycles that access it draws its 2.157 mW times its share of such cycles.
The key and metadata macros are needed by every read. The value macro is
needed by every probe as well, because a write carries both slots of the
row and the macros have no write mask, so a probe that may write must have
read the other slot's value. A replace does not change the key row, so the
key macro can sit out those writes. With 22.5% of idle cycles for all three
and the replaces taken off the key macro, the estimate was about 1.9 mW a
tile, 7.6 mW for the block, which leaves the block near 76 mW.

Everything else is spread thin. Gating the ungated registers could save at
most their own 0.9 mW and part of the trees above the gates, and the clock
trees' buffers below the gates toggle only with their gates.

Not run
-------

The breakdown rests on the sign-off command's power check alone, not on a
whole sign-off run. The SRAM figures are estimates, since their views are
typical-only.
