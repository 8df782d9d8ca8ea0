The landing gate on deliberate faults
=====================================

Each fault was planted in its own scratch copy of the project, and each one
made ``make ci-flow`` fail.

==============  ==================================================  ============================================
fault           change                                              how it failed
==============  ==================================================  ============================================
unconstrained   result-bus output delays removed from the func SDC  constrained gate at global placement, 7 ends
no match        a false path from a port that does not exist        constraint check: STA-0366, port not found
macro grid      metadata SRAM moved 0.024 um off the M4 tracks      macro gate: off the M4 pin tracks
overlap         metadata SRAM placed over the key SRAM              macro gate: the two SRAMs overlap
supply          ``global_connect`` after stitching removed          supply gate: 12 pins without a supply
equivalence     one NAND2 in the placed netlist made a NOR2         not equivalent, make fails
==============  ==================================================  ============================================

The floorplan check also failed, with seven faults, on the bad tile DEF kept in
``tests/cases/floorplan_bad_tile.def`` (utilization 35.8%, a cell in the
metadata SRAM keep-out, key SRAM pins facing west, a 12.01 um pin channel,
``req_valid`` on the south edge, ``req_credit`` on M7 and a chain across two
clocks).
