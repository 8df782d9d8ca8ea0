Sign-off of the top with the tree's scan order
==============================================

Run 24 changed the top's clock stage. This run is ``make signoff`` in the
working checkout at commit 65c6b88 (six flow threads, twelve for the
sign-off command), which rebuilds what changed and runs every whole
sign-off, the project's checks and the hand-off. The partitions' and the
ECO tile's layouts are those of run 23 file for file. The top's DEF is new
(SHA-256 ``bc6b469977c1``).

What failed
-----------

Every check of every run passed but one::

  SIGNOFF PASS mfm_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS mfm_ingress: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
  SIGNOFF FAIL mfm (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS mfm_tile_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF FAIL mfm_eco (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, faults

  fail wire_length_um: 3.5738e+05, recorded as 3.4508e+05 (within 6.9e+03)

The scan order joins flops by clock arrival rather than by place, so the
top's wire grew by 3.6%, past the 2% that the record allows. The top's
and the ECO top's rows of ``runs/signoff.csv`` were renewed by one whole
run each with ``--record``, as the record check asks after a change.
Both gave SIGNOFF PASS (record is not judged while it is written)::

  SIGNOFF PASS mfm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The target ended in ``SIGNOFF TARGET FAIL`` for the two record items
alone, and a whole ``make signoff`` with the renewed file was not run
again.

Figures
-------

================================  ================  ================
figure                            run 23            this run
================================  ================  ================
top hold buffers                  372               187
top setup slack, SS               +137.6 ps         +138.7 ps
top hold slack, FF                +4.9 ps           +4.0 ps
top wire length                   345,082 um        357,379 um
top cell area                     3,872.0 um2       3,859.9 um2
top power, ``test=workload``      83.49 mW          83.51 mW
flat func SS, setup / hold        +38.0 / +10.1 ps  +38.0 / +13.8 ps
flat func FF, setup / hold        +369.5 / +4.9 ps  +368.8 / +2.6 ps
flat shift SS, setup / hold       +5274.4 / +23.2   +5284.5 / +23.2
flat shift FF, setup / hold       +5580.8 / +5.0    +5585.4 / +6.8
clk insertion (skew)              329.8 .. 383.1    330.4 .. 384.3
                                  (53.3)            (53.9)
least port budget margin          lanes 24.8 ps     lanes 25.3 ps
================================  ================  ================

The ECO top gives the same slacks as the base top. Scan shift passes
through all 49 chains at the top, base and ECO, and the four-state check
passes on the RTL and the netlists. The ECO checks (cell count 51 against
213, tile equivalence, all 13 ECO bench runs and their self-tests) and
``make handoff`` passed as in run 23.

Flat hold at FF is +2.6 ps, 1.4 ps less than the top's own sign-off
reads and 2.3 ps less than in run 23. The flat report gives the worst hold
slack but not its path, and the path was not looked up.

Not checked
-----------

``make signoff`` was not repeated from an empty build folder or with the
renewed record file, and no new release was made. Release 1.0 stays
commit 3db491d.
