Sign-off of run main-1
======================

1. Run
------

``signoff run signoff/fgu.toml -j 10 --record -v`` read the final database
of run main-1 (routed, filled, streamed; the ECO's changes not in it) in
both modes at SS, TT and FF. It took 17 minutes and ended::

   SIGNOFF FAIL fgu (not signed off): 23 passed; failed: crossings, routing, lvs, slack, electrical

The figures are in runs/signoff.csv. Every function and logic check passed:
bench, coverage (99.8% lines, 99.7% branches), mutants (90% and 90%),
gate-level simulation of the synthesized and final netlists, equivalence,
RTL against the netlist, structure. So did placement, grid, macros, power
(28.0 mW on the workload, 20.2 mW of it in the macros), static IR drop (0.83%
against 3%), DRC (no marker), clocks (latency 250 ps, skew 96 ps, port skew
57 ps, clock slew 59 ps), constrained, exceptions and sdc.

2. Tool lines
-------------

The failures were these::

   fail setup/func/SS: -0.067452 ns (at least 0), u_bypass.opcode_r_fm[0]_reg/QN to u_fmul.fm_x2_pp_sum[49]_reg/D; 127 of 7041 endpoints miss
   fail hold/func/FF: -0.009688 ns (at least 0), u_counters.snapshot_count[73]_reg/QN to u_regfile.h4_data[21]_reg/SI; 36 of 7013 endpoints miss
   fail slew/func/SS: 102 pins over; worst place6354/A 0.3818 ns (at most 0.32)
   fail rules/Short/M3: 1 in routing/violations.txt: VDD and net5325 at 62.008 24.030 um
   fail shorts: 1 shorts: VDD to net5325
   fail unlisted/func: 219 crossings with no [[crossing]] entry

3. Diagnosis
------------

Setup, hold and slew are the misses that the ECO stage found on the same
database before it was stopped (runs/eco_first.rst). The setup path starts at
the multiplier's format select, whose one flop drives 963 sinks through a
buffer tree: that is the register that the clone step splits into 49 copies,
and the clone step is off (runs/register_clones.rst). The short is the one
marker that the router left below the macro row. The crossing entries named
the registers by their RTL bus names, while the netlist names them
``u_ring.ring_ctrl[0]_reg`` and so on, so no entry matched.

4. Fix
------

The crossing entries now give the netlist's names. ``signoff run --only
crossings`` on the same database then passed 6 of 6. The other misses stand in
signoff/pending with their figures. Their fixes are a routed ECO (the repair
reached +0.1 ps setup and +2.1 ps hold by its own estimate) and a keep-out
band below the macro row for the short and the congested channel mouths.

5. Before and after
-------------------

==============  ======================  =====================
Check           Whole run               After the fix
==============  ======================  =====================
crossings       2 of 6, 219 unlisted    6 of 6 (--only)
slack           39 of 42                not run again
electrical      7 of 13                 not run again
routing, lvs    1 short                 not run again
==============  ======================  =====================

6. Not checked
--------------

The views (``make views``) and ``make signoff`` from a clean checkout were
not run. The own scripts ran on the routed database before fill
(clock_report and stage_table, both PASS) and four_state on the RTL (PASS);
scan_shift and clone_list were not run on this database.
