ECO top: four sequence-wrap tiles in the frozen top
===================================================

The sequence-wrap ECO changes only the tile's replace compare. The ECO tile is
rebuilt from the frozen tile database and keeps its outline, pins and LEF (the
ECO tile's LEF equals the base tile's byte for byte), so the top needs no new
floorplan, placement, tree or routing. What changes for the top is the tile's
timing views, and the top has to be timed again against them.

How the top was reassembled
---------------------------

``make eco-top-final`` runs ``flow/mfm/eco.tcl`` on the signed-off top's
finished database and extraction (``build/mfm/final.odb`` and
``final.spef``), with the ECO tile's views from ``build/eco/mfm_tile/views``
and the ingress's own views. It times the top in both corners and repairs only
if setup, hold below the 5 ps margin, slew or load miss. A repair takes the
fillers out, repairs on the global routes, legalizes, takes the wires off every
net whose pins changed or moved, routes those again and fills. The finishing
stage's checks, the hand-off files, the extraction and the clock insertion
check over both levels follow, as in the base top's finishing stage.
``make eco-top-gds`` streams the GDS with the base rule and the ECO folder as
the build root, so that it merges the ECO tile's GDS.

We chose this over running the top's stages again against the ECO views.
Both are quick here (the base top's stages ran from synthesis to GDS in under
half a minute in the clean rebuild of ``make signoff``, by their logs' times,
and the ECO script in 6 s). But the timing-driven placement, the tree and
the router would all respond to the new views and move the whole top, which
would then have to be signed off and integrated again as a new layout. The ECO keeps every top cell, wire and pin,
and the sign-off configuration holds it to that.

The first run was made against a stand-in, a copy of the base tile's outputs
in ``build/eco/mfm_tile``. The run recorded here used the ECO tile as built by
the tile's ECO flow (final DEF SHA-256 ``4e4f0f548be8``, GDS
``b601f812891d``, by their first twelve digits), with its sign-off run copied to
``build/signoff/mfm_tile_eco``, before that flow was merged. The repair
branch was tried once on the stand-in with the hold margin raised to 12 ps in
a scratch copy of the script (not committed), so that it had work to do.

Slack before and after
----------------------

The flow's own figures, at SS with 5% derates and the specification's
uncertainty, hold at FF, on the base top's extraction:

=====================================  ==========  =========  ==================
top                                    setup (ps)  hold (ps)  nets routed again
=====================================  ==========  =========  ==================
signed-off top, base tile views        +74.3       +7.4       (base flow)
ECO top, stand-in tile views           +74.3       +7.4       0
ECO top, ECO tile views                +74.3       +7.4       0
trial, hold margin 12 ps, stand-in     +74.3       +9.5       573, with 306 hold
                                                              buffers
=====================================  ==========  =========  ==================

The worst paths through the tiles' pins moved by 1 fs. With the base tile's
views the worst path into a tile has +322.372 ps of setup and +17.781 ps of
hold, and with the ECO tile's views +322.371 and +17.782 ps. Out of a tile
they read +356.430 and +27.064 ps before and +356.431 and +27.064 ps after
(a scratch session on the signed-off top, not committed). The ECO tile's
Liberty differs from the base tile's on most of its arcs, but by little: its
outputs still come straight from flops, and its clock pin's load changed by
0.4 aF.

No top path missed, so nothing was repaired, and the ECO top's final DEF,
netlist, SDC and SPEF equal the signed-off top's byte for byte. The clock
insertion check read the same figures as the base top (``clk`` 333.5 to
377.3 ps, skew 43.9 ps, ``fclk`` 247.7 to 256.0 ps, skew 8.3 ps).

The trial shows that the repair branch works. It added 306 hold buffers, took
the wires off 573 nets and routed them again without a violation in under a
second. Sign-off's frozen check, run on it alone against the signed-off
top's final DEF (``--only frozen -D eco_top=...``), found no change of ports,
logic, tree, placement, pins or outline, with 306 cells added, none moved or
removed, and 578 nets rerouted.

Sign-off
--------

The first whole run (``signoff run signoff/mfm_eco.toml --out
build/signoff/mfm_eco -j 3``, on the stand-in, 32 minutes) failed six
checks::

  SIGNOFF FAIL mfm_eco (not signed off): 24 passed; failed: frozen, power, ir, levels, goals, record

* ``frozen``: ``frozen.start is the final layout itself``. The ECO top's DEF
  equals the signed-off top's byte for byte, and the command refuses to
  compare a layout with itself (a copy of the DEF in another folder gave the
  same error). The start is now the signed-off top's netlist
  (``build/mfm/final.v``), which holds ports, logic and the clock tree.
  Placement, pins and outline are then not compared by the command. They are
  unchanged here because the DEF is the same file content.
* ``power``, ``ir`` and ``levels``: ``macro.report: there is no file
  build/signoff/mfm_tile_eco/report.json``. The stand-in had no ECO run of its
  own.
* ``goals``: ``cells_added`` and ``cells_removed`` were not measured, since
  ``frozen`` did not run. ``cells_moved`` left the goals with the netlist
  start, which does not measure it.
* ``record``: ``runs/signoff.csv has no row for mfm_eco``.

The second whole run, with the ECO tile and its run and with ``--record``
(27 minutes), passed every check but one::

  FAIL  levels       1 of 2 items passed, 0 s
          fail mfm_tile: build/signoff/mfm_tile_eco/report.json says FAIL
  SIGNOFF FAIL mfm_eco (not signed off): 28 passed; failed: levels; not applicable: lock, antenna, rebuilt, faults, record

The tile's ECO run fails only its own ``record`` check (no row for
``mfm_tile_eco`` yet), and ``levels`` at the top needs that run to say PASS.
The ingress's run passes. The ECO top is therefore not signed off until the
tile's ECO run passes and the top's run is repeated on it.

=============================  ===========  ===========
figure                         base top     ECO top
=============================  ===========  ===========
setup slack, SS                +71.6 ps     +71.6 ps
hold slack, FF                 +6.8 ps      +6.8 ps
static IR drop (limit 2%)      1.18%        1.18%
power, ``test=workload``       83.74 mW     83.78 mW
cells added, removed, resized  -            0, 0, 0
die area (goal 74,421 um2)     74,420 um2   74,420 um2
=============================  ===========  ===========

The run wrote 17 rows for ``mfm_eco`` into ``runs/signoff.csv``. They are
not committed, because the run that counts is the one on the integrated ECO
tile. The power rests on the SRAMs' typical-only views and is an estimate.

Flat timing and the project's checks
------------------------------------

``make eco-flat-timing`` read the final netlists of the ECO tile's and the
ECO top's sign-off runs and the ingress's base run, with each run's
extraction for the top and for each of the five partition copies, one session
for each mode and corner (OpenSTA, 3 minutes 43 seconds in all). No loaded
pin was left without parasitics.

=====  ======  ==========================  ==========================
mode   corner  setup (ps), base and ECO    hold (ps), base and ECO
=====  ======  ==========================  ==========================
func   slow    +40.7, +40.7                +22.2, +22.2
func   fast    +335.8, +336.2              +6.8, +6.8
shift  slow    +5,263.6, +5,263.6          +31.6, +31.6
shift  fast    +5,589.5, +5,589.3          +10.3, +10.3
=====  ======  ==========================  ==========================

The base figures are run 15's. The worst paths are those of run 15: setup in
the ingress's CRC stage (``u_ingress/g_lane[1].u_lane.head_data[1]`` to
``u_crc.first_crc[1]``) and hold in the top's drain FIFO of tile 3
(``stored[65]`` to ``stored[78]``), at +6.8 ps. The tile's compare logic
does not reach the worst paths of the whole block. The ECO tile's own run reads
+51.5 ps of setup, against the base tile's +112.3 ps. On the stand-in the
same four sessions gave exactly run 15's figures.

``make eco-scan-sim-tile``, ``eco-scan-sim-ingress`` and ``eco-scan-sim-top``
shifted through every chain of the ECO netlists with the frozen levels'
stitching reports (tile 6 chains of 460 flops, ingress 14 of up to 912, top 49
chains, 1,040 shifts), and ``make eco-xcheck-netlist`` found no control output
unknown after reset (695 core and 347 fabric cycles, 2 maps). The ECO tile
keeps every register and its chains.

On the closed base
------------------

The ECO top was made again from the re-laid top of run 17 (with its kept
delay cell on ``m_axis_tready``) and the ECO tile of run 20's last section.
No top path missed with the ECO tile's views, so nothing was repaired, and the
ECO top's final DEF is again the base top's byte for byte (SHA-256
``81a488054e83``, first twelve digits, in both the working build and the
release clone). ``signoff/mfm_eco.toml`` now bounds the added cells at 1% of
the re-laid top's 15,009 logic cells (150). Its whole sign-off run, with the
ECO tile's run passing, is part of the release run (run 22).
