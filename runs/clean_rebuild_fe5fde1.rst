Clean rebuild of commit fe5fde1 (final-2)
=========================================

1. Run
------

``make signoff`` was run in a fresh clone of commit fe5fde1 beside the
project (``/work/clean-final``), with build/ a link to an empty folder in the
build cache. It built every stage, the views, the whole sign-off run with
``--record`` and the own checks in 48 minutes 50 seconds. The release run
followed on the same database (runs/release_1_0.txt).

2. Figures
----------

===================================  ===================================
Stage                                Figure
===================================  ===================================
Synthesis                            35,190 cells, identical to 957242c's
Clock tree                           51 long leaves split in two passes
Global route                         +38.0 ps, hold +9.2 ps, no overflow;
                                     308 scan-enable nets repaired
Detailed route (extracted)           +14.2 ps, hold +8.1 ps, slew 0
ECO                                  no change, 0 threshold swaps
Sign-off setup, func SS              +14.2 ps, opb_r_fm[47] to
                                     fm_x2_pp_sum[290]
Sign-off hold, func FF               +8.1 ps, fm_x2_pp_sum[260] to the SI
                                     pin of opb_r_fm[39]
Clock-pin slew, TT                   47.0 ps (limit 60), was 91.7
Worst SE slew, SS, shift             83.9 ps (own bar 288), was 319.9
Clock skew, port skew                52.2 ps, 10.7 ps (limit 58.8)
Insertion delay, SS                  flops 214.5 to 303.6 ps, macros
                                     149.7 to 218.3 ps
Placed cells, utilization            39,000, 62.0%
IR drop, power                       0.70%, 28.4 mW (estimates)
===================================  ===================================

3. Verdict
----------

The sign-off run ended::

   OPEN  rtl          6 of 7 items passed, 511 s
   SIGNOFF OPEN fgu (not signed off): 27 passed; open: rtl; not applicable:
   frozen, antenna, rebuilt, levels, faults, record

The lock check passed. The own checks passed but one::

   PASS clock_report
   PASS stage_table: 20 stages, written to build/fgu/checks/stage_table.tsv
   PASS clone_list: 771 registers, written to build/fgu/checks/clone_list.tsv
   PASS scan_shift: 8 chains, 623 shift cycles
   PASS four_state
   PASS whitebox
   PASS whitebox
   PASS gm_carry
   FAIL  loaded_clock_to_output ring_out_data[5] ring_clk/rise fall: model 356.836, block 352.296, off by 4.540
   FAIL  loaded_clock_to_output ring_out_data[5] ring_clk/rise rise: model 344.735, block 339.119, off by 5.616
   FAIL check_views SS: 2 failed
   FAIL  loaded_clock_to_output ring_out_data[5] ring_clk/rise rise: model 187.933, block 185.151, off by 2.782
   FAIL check_views FF: 1 failed

``make -k checks-bad`` was run afterwards in the same clone and ended with
status 0, so every own check failed on its bad input: the clock report on
the placed database, on half the cells in SLVT and without the scan-enable
tree, the stage table, the clone list, the scan shift, the four-state
simulation, the five white-box cases, the GM carry proof and the views
(``cmpl_valid`` 52.2 ps off, ``pick_valid`` setup missing).

4. Diagnosis
------------

The split leaves and the cut scan-enable wires cleared both misses of
final-1. The open rtl item is the command's fault recorded in
runs/clean_rebuild_957242c.rst, and it stands in signoff/pending.

The read-back of the views finds the models slower than the block on one
output. ``ring_out_data[5]`` has the largest pin capacitance of the outputs
(2.0 fF), and in the block the SDC's 5 fF add 7.8 ps to its rising
clock-to-output at SS, where the model adds 13.4 ps. The tolerance of 1 ps
plus half of the load's effect was set on views whose parasitics were
estimated from the global route, and the extracted parasitics of this run
exceed it on this output alone. The tolerance was not widened after the
fact. The miss stands in signoff/pending under ``check_views`` with its
figures, and doc/integration.rst states it.

5. Repeat
---------

A second clone of fe5fde1 at another path, built through ``make final``,
gave byte-identical databases at every stage and an identical final
netlist (runs/synth_repeat.rst).
