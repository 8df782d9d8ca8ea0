Port budgets split again across the partition boundary
======================================================

A partition port's path runs from a flop in one level to a flop in the other.
The top's part (from its launching register or port, through its buffers and
wires, to the partition pin) and the partition's part (from the pin to its
register) must fit the period less the uncertainty together. Each partition's
constraints give the top's part as the port delay, and the partition's own
sign-off run holds its part to what is left. Nothing checked the top's part.

On the routed top of run 14 three groups of ports took more than the
partitions' constraints left the top (specification, Port budgets, as it stood
then):

================================  =========  ==============  =================
group                             budget     top's figure    what takes it
================================  =========  ==============  =================
ingress lanes, in                 600 ps     606.9 ps        port buffer and
                                                             wire 28 to 34 ps,
                                                             clock offset 19
                                                             to 26 ps
ingress descriptors, in           550 ps     556.2 ps        the same
ingress scan ends                 500 ps     737.4 ps        the top's scan
                                                             ports' own 500 ps
                                                             and its buffers
================================  =========  ==============  =================

The top's whole run still met on these paths (+179.3 ps on the lanes), since
the ingress's registers sit behind the pins with far less than their share,
but the split was wrong: a partition signed off against its budget could take
the rest of the cycle and break the top.

The check
---------

``flow/check_port_budgets.tcl``, run by ``make port-budgets`` in OpenSTA, does
this in two steps. It first reads each partition's netlist, extraction and
constraints alone, mode by mode, and writes the mean clock arrival of its
registers and the delay of each port. It then times the routed top with the
partitions' timing views, one session for each mode and corner, and at every
partition pin finds the latest arrival from the top's side (an input) or the
time the top needs before the next edge (an output), counted from that
partition's mean edge. Each group of ``flow/port_budgets.txt`` holds its ports
to one budget in each mode. The check fails when the top needs more than a
group's budget, when a partition's constraints give a port another delay than
the table, when a partition pin has no row, or when a pin is untimed in a mode
where the table does not let its group be quiet. It prints each group's margin
and ends with ``PASS port-budgets`` or ``FAIL port-budgets``.

``make port-budgets-selftest`` gives it ``tests/cases/port_budgets_tight.txt``,
a table with the tile's request bus cut to 300 ps and its result bus missing.
It failed as it should::

  FAIL u_tile0/req_bucket[5]: mfm_tile's func constraints give 500.0 ps, the table 300.0 ps
  PASS port-budgets-selftest: the tightened table fails on the request bus and the missing result bus

The split
---------

The new shares keep about 35 ps over run 14's figures on the top's side:

* lanes 640 ps outside the ingress (550 external and 90 for the top), and
  descriptors 600 ps (500 and 100); the readies keep 600 and 550 ps;
* scan ends 800 ps in ``func``, at both partitions;
* in ``shift``, 5,000 ps for the ports that the top joins to its own ports
  (lanes, descriptors, their readies, scan ends, the core reset), whose own
  delay is already 4,000 ps before the top's buffers; the spine ports keep
  4,000 ps.

The partitions' constraints (``constraints/mfm_tile.*.sdc``,
``constraints/mfm_ingress.*.sdc``) and sign-off configurations carry the
split, and the specification's Port budgets tables give it with the figures
below.

Both partitions and the top were then built again from synthesis
(``make tile-gds``, ``ingress-gds``, ``top-gds``, six threads each). The tile's
synthesized netlist is the same file as before the split (built again from
the commit before it and compared), since the scan ends reach no logic before
scan is stitched. Its layout is not: ``flow/eco_compare.py`` counts 2,138 of
10,687 logic cells added, removed, resized or moved between the two finished
tiles, as the timing-driven stages answer the scan ends' new delays. One
inverter that the tile ECO reads came out smaller, and the ECO script now
checks base cells by function rather than drive (run 20). The ingress's detailed routing
took 23 minutes at six threads: the descriptor pins' corner at the west edge
was crowded, and the router left about 24 violations there for several
iterations before it cleared them all.

Results
-------

``make port-budgets CHECK_SOURCE=flow`` on these layouts passed. The worst
group of each kind, at SS in ``func``:

==============================  =========  ==============  ========
group                           budget     top's figure    margin
==============================  =========  ==============  ========
ingress lanes, in               640 ps     616.2 ps        23.8 ps
tile core reset, in             500 ps     467.1 ps        32.9 ps
ingress lane ready, out         600 ps     559.1 ps        40.9 ps
ingress descriptors, in         600 ps     557.5 ps        42.5 ps
ingress desc ready, out         550 ps     506.8 ps        43.2 ps
ingress core reset, in          500 ps     454.8 ps        45.2 ps
ingress scan in                 800 ps     746.3 ps        53.7 ps
tile request bus, in            500 ps     379.9 ps        120.1 ps
tile scan in                    800 ps     641.3 ps        158.7 ps
==============================  =========  ==============  ========

At FF every margin is larger, and in ``shift`` the smallest is the core reset's
504.6 ps at the ingress. In ``shift`` the request and move buses have no
arrival and the return and request buses are captured nowhere, because their
clock gates hold their registers, and the table lets those groups be quiet in
that mode. One ingress drain pin is unconnected in the top and is listed as
such. Every other figure is in the specification's tables.

Sign-off and flat timing
------------------------

The three levels' whole sign-off runs on these layouts, one at a time with
``--record``, passed: the tile with +128.7 ps of setup at SS and +7.3 ps of
hold at FF, the ingress with +38.0 and +3.7 ps, and the top with +133.8 and
+3.4 ps. The top's repair, which now pads only the ends that miss its margin,
put in 366 hold buffers (run 18 and review row C4).

Flat timing on those sign-off netlists and parasitics then failed once: in
``shift`` at FF, ``m_axis_tready`` to ``u_stream_slice.last_accepted`` read
-0.7 ps of hold, where the top's own run read +17.6 ps on the same path. Flat
timing counts the block's port delays from the mean clock arrival of all its
registers, partitions' included, which at FF lies about 18 ps before the mean
of the top's own registers that the top's flow and its sign-off run count
from. The next two paths from the same port read +0.5 and +3.9 ps; no other
port came within 4 ps. The top's clock tree stage now puts a delay cell
(``HB2xp67``), which no repair may take out, behind that port's buffer. The
rebuilt top (372 hold buffers from the repair) reads +143.0 ps of setup and
+5.3 ps of hold in the flow, and flat timing on the flow's netlists and
parasitics reads, in ps:

=====  ======  ========  =====
mode   corner  setup     hold
=====  ======  ========  =====
func   slow    +30.9     +10.9
func   fast    +367.8    +5.3
shift  slow    +5,246.4  +23.6
shift  fast    +5,565.5  +6.0
=====  ======  ========  =====

The top's sign-off run on the rebuilt layout, and flat timing on its sign-off
netlists, are part of the release run (run 22).
