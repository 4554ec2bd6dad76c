Clean rebuild of commit be5f5f8 (final-4)
=========================================

1. Run
------

``make signoff`` was run in a fresh clone of commit be5f5f8 beside the
project (``/work/clean-hold``), with build/ a link to an empty folder in the
build cache. It built every stage, the views, the whole sign-off run with
``--record`` and the own checks in 48 minutes 20 seconds. ``make release``
and ``make -k checks-bad`` followed on the same database.

2. Figures
----------

===================================  ===================================
Stage                                Figure
===================================  ===================================
Synthesis                            35,190 cells, identical to fe5fde1's
Placement                            +40.1 ps
Clock tree                           55 long leaves split
Global route                         +39.5 ps, hold +14.1 ps, no
                                     overflow; 105 scan-enable nets
                                     repaired
Detailed route (extracted)           +21.2 ps, hold +5.6 ps, slew 0,
                                     no marker
ECO                                  33 hold buffers, 66 nets routed
                                     again; +21.2 ps, hold +10.1 ps;
                                     0 threshold swaps
Sign-off setup, func SS              +21.2 ps, opb_r_fm[30] to
                                     fm_x2_pp_sum[41]
Sign-off hold, func FF               +9.6 ps, scan_in[5] to the SI pin
                                     of opa_r_gm[11]_reg_clone1
Clock-pin slew, TT                   47.5 ps (limit 60)
Worst SE slew, SS, shift             219.8 ps (own bar 288)
Clock skew, port skew                78.2 ps, 19.8 ps (limit 58.8)
Insertion delay, SS                  flops 207.8 to 323.0 ps, macros
                                     142.6 to 227.1 ps
Placed cells, utilization            38,784, 61.4%
IR drop, power                       0.80%, 28.4 mW (estimates)
===================================  ===================================

3. Verdict
----------

The sign-off run ended::

   PASS  rtl          7 of 7 items passed
   SIGNOFF PASS fgu: 28 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults, record

The lock check passed and the pending list was empty. The own checks
passed::

   PASS clock_report
   PASS stage_table: 20 stages, written to build/fgu/checks/stage_table.tsv
   PASS clone_list: 780 registers, written to build/fgu/checks/clone_list.tsv
   PASS scan_shift: 8 chains, 624 shift cycles
   PASS four_state
   PASS whitebox
   PASS whitebox
   PASS gm_carry
   PASS check_views SS
   PASS check_views FF

The release run (``make release``: ``--release``, no ``--record``) on the
same database ended in SIGNOFF PASS with 29 checks passed, the record check
among them, in 9 minutes 16 seconds (runs/release_1_0_be5f5f8.txt).

``make -k checks-bad`` first ran beside ``make release`` in the same clone
and stopped on a content stamp that both makes rewrote at once
(``stamps/synth.sha``), so it was run again alone and ended with status 0:
every own check failed on its bad input, the clock report on the placed
database, on half the cells in SLVT and without the scan-enable tree, the
stage table, the clone list, the scan shift (2 of 8 chains), the four-state
simulation, the five white-box cases, the GM carry proof and the views
(``cmpl_valid`` 46.9 ps off, ``pick_valid`` setup missing). Two makes must
not run in one build folder at once.

4. Repeat
---------

The databases of final-4 and of run main-8, built in the project's own
folder from the same files, are identical: sha256 of 1_synth.v,
4_place.odb, 5_cts.odb, 6_route.odb, 7_eco_route.odb, 7_eco.odb,
final.odb, final.v and final.def agree, and so do the layout picture, the
stage table, the clone list and runs/signoff.csv.

5. Clean rebuild of commit f0f3966 (final-5)
--------------------------------------------

Commit f0f3966 records final-4 and changes documents, records and the
report excerpt script with its make target. ``make signoff`` from a fresh
clone of it with build/ empty (``/work/clean-f5``, 50 minutes 7 seconds)
ended in SIGNOFF PASS with 28 checks passed, every own script passed, and
runs/signoff.csv came out unchanged. Its 1_synth.v, 6_route.odb, final.odb,
final.v and final.def are identical to final-4's; the GDS differs, as in
earlier repeats, in the dates it holds.
