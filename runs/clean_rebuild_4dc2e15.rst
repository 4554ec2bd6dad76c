Clean rebuild of commit 4dc2e15 (final-1)
=========================================

1. Run
------

``make signoff`` was run in a fresh clone of commit 4dc2e15 beside the
project (``clean-final``), with build/ a link to an empty folder in the build
cache. It took 51 minutes. Its netlist was byte-identical to that of the
clean rebuild of 957242c (md5 545beedc...), as the synthesis of both commits
is the same.

2. Figures
----------

===================================  ===================================
Stage                                Figure
===================================  ===================================
Placement repair                     36,207 cells
Clock tree                           +39.4 ps, hold +5.0 ps
Global route                         +40.1 ps, hold +12.6 ps, no overflow
Detailed route (extracted)           +16.7 ps, hold +8.6 ps, 3 slew pins
ECO                                  2 nets routed again, slew 0, no swap
Sign-off setup, func SS              +16.7 ps, opb_r_fm[30] to
                                     fm_x2_pp_sum[37]
Sign-off hold, func FF               +8.6 ps, r_rm[1] to rm_r_fm[1]
Clock-pin slew, TT                   91.7 ps (limit 60), 12 pins over
Worst SE slew, SS, shift             319.9 ps (own bar 288, limit 320)
Clock skew, port skew                45.1 ps, 15.8 ps (limit 58.8)
Placed cells, utilization            38,642, 61.5%
IR drop, power                       0.70%, 28.1 mW (estimates)
===================================  ===================================

3. Verdict
----------

The sign-off run ended::

   FAIL  clocks       14 of 16 items passed, 266 s
           fail slew/func/TT: 91.705 ps (at most 60), u_regfile.h5_data[14]_reg/CLK;
           12 of 3387 pins over
   OPEN  rtl          6 of 7 items passed, 547 s
   SIGNOFF FAIL fgu (not signed off): 26 passed; failed: clocks; open: rtl

The lock check passed. The project's clock report failed::

   SE slew, worst                319.9 ps   limit 288.0 ps (90% of 320)
     over: 319.949646  u_bypass.opb_r_fm[47]_reg/SE
   FAIL clock_report: 11 SE pins above 288.0 ps

``make checks`` stopped at that failure, so the other own checks of this
run were made afterwards with ``make -k checks`` in the same clone.

4. Diagnosis
------------

The clock pins over the bar hang on leaf nets of the hold registers' gated
clocks, whose registers stand spread along the macro row. The tree builder
clustered sinks up to its default diameter of 50 um, and the worst leaf
(``clknet_3_0__leaf_u_regfile.h5_gated_clk``) ran 42 x 12 um from one
``BUFx12`` to 12 registers. The clean rebuild of 957242c had 59.5 ps on the
same kind of leaf, so the bar was met there by chance.

The SE pins over the own bar hang on one net, ``net926``, driven by the
repair buffer ``load_slew927`` (``BUFx12f``) at the west edge, which the
scan-enable repair at global route left with 19 SE pins across 104 x 37 um.
The estimate from the global route kept it inside the 20% margin, and the
routed net came to 320 ps.

5. Fix
------

- The tree builder's leaf clusters are held within 25 um
  (``-sink_clustering_max_diameter 25`` in flow/cts.tcl).
- The scan-enable repair at global route holds every other net, cuts the
  tree's wires at 30 um and keeps 30% of the slew limit in hand.
- ``make signoff`` runs the own checks with ``make -k``, so each of them runs
  when another fails.
