Clean rebuild of commit 957242c
===============================

1. Run
------

``make signoff`` was run in a fresh clone of commit 957242c (``clean-a`` in
the build cache), with build/ empty. It built every stage from synthesis to
GDS, the views, the whole sign-off run with ``--record`` and the project's
own checks in 57 minutes 42 seconds. The clone stood outside the project's
parent folder, so sign-off's lock check had nothing to compare (N/A).

2. Figures
----------

The stages ended as follows. The figures before sign-off are the flow's own
reports, and those of sign-off are its whole run.

===================================  ===================================
Stage                                Figure
===================================  ===================================
Synthesis                            35,190 cells, 4,270.2 um2 of cells
Placement repair                     +40.4 ps (setup margin 40), 36,217 cells
Clock tree                           +40.2 ps, hold +5.0 ps
Global route                         +40.3 ps, hold +14.5 ps, no overflow
Detailed route (extracted)           +16.3 ps, hold +7.0 ps, 0 markers
ECO                                  no change needed, 0 threshold swaps
Sign-off setup, func SS              +16.3 ps, opcode_r_ga[2] to
                                     opb_r_fm[9]_reg_clone3
Sign-off hold, func FF               +7.0 ps, opc_r_gm[31] to h5_data[31] SI
Clock slew, TT                       59.5 ps (limit 60)
Clock skew, port skew                80.3 ps, 15.7 ps (limit 58.8)
Placed cells, utilization            38,632, 61.5%
IR drop, power                       0.77%, 28.2 mW (estimates)
===================================  ===================================

Routed setup before the ECO was +16.3 ps, against -19.6 ps for main-6, so the
ECO had nothing to do. The worst path now ends at FM's operand registers in
R, whose bypass level carries the binary32 alignment
(runs/fm_operand_alignment.rst).

3. Verdict
----------

The sign-off run ended::

   FAIL  rtl          6 of 7 items passed, 648 s
           fail random: 24 differences from the RTL in 64 random runs of 20000
           cycles: u_gmul.gm_x2_dist_carry[5] in cycle 701, ...
           note: not a full proof: 3 of 11148 compare points rest on 20000
           random cycles (u_gmul.gm_x2_mul_carry[15], u_gmul.gm_x2_mul_carry[31],
           u_gmul.gm_x2_mul_carry[63])
   SIGNOFF FAIL fgu (not signed off): 26 passed; failed: rtl

Every other check passed. The own checks passed: clock report (with the new
SE slew item), stage table, clone list (780 registers), scan shift through
8 chains in 624 shift cycles, and the four-state simulation.

4. Diagnosis
------------

Synthesis had tied the flops of ``gm_x2_mul_carry[15]``, ``[31]``, ``[47]``
and ``[63]`` to a TIELO net, because the top carry of each GM lane tree is
constant 0. Sign-off's proof of the RTL side stops at 100 conflicts and left
three of them undecided, so it fell back on random runs. Those runs reported
24 registers different in one cycle, all of them points whose next state the
same check had proved equal. Run again with ``--only rtl`` the check gave
the same result, and with ``--seed 2`` it passed with four points
undecided. A difference in a proved register needs a difference in some
register one cycle before, and none was reported, so the random item is
taken as a fault of the command.

``yosys sat`` proves the four RTL carries 0 for every operand in about a
second. ``scripts/check_gm_carry.py`` (``make check-gm-carry``) runs that
proof and checks the netlist's tie-offs, and its bad case, with 2^22 added to
the correction row, is found. The random item stands in signoff/pending with
its reason.

The own check of the views (``make check-views``), run afterwards on this
run's views, passed every figure at SS and FF and failed on the bus bit
order, which the pin placer had taken from the text order of the names. The
floorplan now places bus bits in bit order.

5. Not checked
--------------

The lock check did not run, because the clone stood outside the project's
parent folder.
