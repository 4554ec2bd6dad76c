ECO 3: Counter Clears from a Flop Copy of the Reset, Reset-Free LW1 Gate
========================================================================

1. Fault
--------

The synchronized core reset ``rst`` rises asynchronously when ``rst_n``
falls, and no constraint times its paths to the synchronous clears. At the
first ``clk`` edge after the fall, whose flop clocks arrive between 207.8 and
323.0 ps (run final-4), each flop that ``rst`` clears can take the clear or
miss it. Release 1.2 took the reset out of the enables of the state that a
core reset keeps, so that each enable is captured whole, but two loads of
that state at the second edge still read flops that the first edge can have
updated only in part:

- The snapshot load is ``snapshot_timer[5:0] == 63``, and the snapshot takes
  the four counters. With the timer at 126 before the edge, a fall that
  reaches the timer and the low bits of a counter after their capture and
  the other counter bits before theirs leaves the timer at 127 and the
  counter part-cleared (319 becomes 64, with bits 7:0 of 320 kept), and the
  second edge loads that value. The ring side copies it when bit 6 falls.
- The LW1 data register sits behind a clock gate enabled by the load
  acceptance, ``lsu_ld_valid & lsu_ld_ready[tid[1]]``, and ``lsu_ld_ready`` is
  ANDed with ``rst_sync_n``. LW1 valid takes the same acceptance with the
  reset's clear. A fall that reaches LW1 valid after its capture and the
  gate's enable before it sets LW1 valid while LW1 keeps the previous load's
  data, and the second edge writes that data to the new load's register, in
  all three copies.

The W1 write at the second edge is whole: its data gate is enabled by
``h6_run``, which comes from flops, its address and thread registers have no
reset, and its valid is one flop. The configuration synchronizers have no
reset, and the ring side's copy of the snapshot is loaded only when bit 6,
one flop, changes.

2. Change
---------

Release 1.3 is release 1.2 with ECO 3 (eco/eco3/rtl.patch):

- ``fgu_counters`` gains ``rst_q``, a flop that takes ``rst`` at every edge,
  and the counters and the snapshot timer clear from it. Its paths to their
  flops are timed, so all of them clear at one edge, the second after the
  fall (the third for a fall within the setup time of ``rst_q``). Until that
  edge the timer and the counters run on, so a snapshot loaded there holds
  the counts after the edge before it. After the reset, the timer is 0 in the
  cycle after E2, one cycle later than before, and the counters count the
  same events as before, since the events in flight are cleared by ``rst``
  as before.
- The LW1 data gate is enabled by ``lsu_ld_valid | gate_override``, so LW1
  takes every presented load, and whenever LW1 valid is set at an edge the
  same load's data is taken at that edge. LW1 is read only while LW1 valid
  is set, so nothing changes outside a reset.

The ports and the outputs' AND with the synchronized reset are unchanged.
The model clears the counters from the second row of a reset and starts the
snapshot count a row later (eco/eco3/model.patch), and the white-box
testbench gains the late reset cases (eco/eco3/tb.patch; doc/verification.rst,
section 8). The specification states the new behaviour in sections 5.1, 7.2,
7.3, 9.1, 9.2 and 10.1, and the interface in section 4.3.

3. ECO script
-------------

eco/eco3/eco3.tcl works on build/fgu_eco2/final.odb, the database of release
1.2. It marks every net behind the second reset synchronizer flop, through
buffers and inverters, with its polarity, as ECO 2 does. It then searches the
cones behind the D pins of the 7 timer flops and the 192 counter flops, ten
levels deep, for logic cells with a reset input, and stops if any of them
reaches a sequential cell outside those 199. It found nine: seven in the
timer's next-state logic, the NOR3x1 that ECO 2 kept for bit 6 among them,
and two in the counters' clear, an AND2x2 whose buffer tree reaches 168
counter flops and a NAND2x1 that reaches the other 24.

A new scan flop ``u_counters.rst_q_reg`` (SDFHx1) takes ``rst`` from the
copy nearest to the nine gates and drives ``u_counters.rst_q_n`` from QN.
Six gates take the reset low in reset and take that net; the other three
take an inverter's output, ``u_counters.rst_q`` (INVx2). The flop and the
inverter take free sites next to the gates, and the fill that they cover is
taken out and its remainder filled again. The flop joins the scan chain of
``u_counters.event_r[1]_reg``, the nearest register on an ungated clock leaf,
right after it, and takes that register's clock leaf
(``clknet_leaf_45_clk_regs``) and scan-enable net.

The LW1 gate's enable came from an AO31x2 (``u_regfile._2064_``) with
``lsu_ld_valid`` and the two acceptance terms on A1 to A3 and the override on
B. The script checks each of those inputs by query and replaces the cell by
an OR2x2 of ``lsu_ld_valid`` and the override, ``u_regfile.eco3_lw1_enable``,
at its origin; the acceptance terms keep their other loads. After the edits
it searches again and stops if ``rst`` is left behind any of the 199 flops,
if any of the nine gates lacks ``rst_q``, or if the LW1 gate's enable still
holds a reset.

The incremental global route follows the edits, the 13 nets with new pins
lose their wires, and the detailed route ends the ECO. eco/eco3/eco3_final.tcl
reads the extracted parasitics and stops the build if a path through a new
cell keeps less than 10 ps of hold, setup is missed at SS, or a slew or
capacitance limit is broken.

4. Runs
-------

==============  ===============================================================
Run             What happened
==============  ===============================================================
rebuild-22      ``make eco2`` in a tree at 8a4769b with build/ empty: releases
                1.0, 1.1 and 1.2 rebuilt, their final databases byte-identical
                to final-16's (``build/fgu/final.odb`` 3ae943ff...,
                ``build/fgu_eco2/final.odb`` dc9ac434...). These are the start
                of the runs below.
race12-1        the release 1.3 testbench's ``test=reset_race`` on the release
                1.2 RTL (build/fgu_eco2/src/rtl): 5 of 45 checks failed. The
                snapshot of counter 0 and the CNT0_LO read held 64 where 305
                or 320 are whole, and every copy of register 7 held the
                previous load's word 5a5a5a5a5a5a5a5a.
race-2          ``make -f eco/eco3/checks.mk check-reset-race
                check-reset-race-bad`` on the release 1.3 RTL: 45 of 45
                passed (snapshot 320, register 7 the new word), and each of
                the four bad copies failed on its own check (section 5).
eco3-1          ``make eco3`` on the rebuilt release 1.2 database: the ECO
                rewired nine gates, added two cells and replaced one, and
                routed 13 nets again with no violation; then ``make
                eco3-signoff``: **SIGNOFF PASS** (29 checks), frozen 6 of 6,
                equiv 3418 of 3418 registers, rtl with 0 differences in its
                64 random runs, bench 13 of 13, gatesim 18 of 18, and every own
                script passing (clock report, stage table, clone list of 780
                registers, scan shift of 8 chains in 627 cycles, four-state
                runs of the RTL and the final netlist, white-box runs, GM
                carry proof, clone start state, read-back of the views at SS
                and FF, and the race run).
eco3-bad-1      ``make -k -f eco/eco3/checks.mk checks-bad`` in the same
                tree: status 0, every bad input caught, the four race cases
                among them.
eco1-rtl-22     the rtl check alone of signoff/fgu_eco1.toml on the rebuilt
                release 1.1 database, tried again for its tool row: open as
                before, 27 registers of ``u_gmul`` different in cycle 166 of
                the random runs, every other item passing.
eco3-release-1  ``make eco3-release`` (at 4 jobs) on the database of eco3-1,
                the release bars with nothing open: SIGNOFF PASS, 30 checks,
                the record check among them (runs/release_1_3_eco3.txt).
ci-8210ad0      .ci/run with an empty HOME on a clean clone of 8210ad0, with
                the lock, design and bench of all three ECO configurations
                and the race runs of releases 1.2 and 1.3: passed in 21
                minutes.
final-17        ``make signoff`` from a clean clone of 7779675 with build/
                empty, stopped by its own 150-minute time-out at the start of
                ECO 2's own scripts: release 1.0 SIGNOFF PASS (28 checks),
                release 1.1 SIGNOFF OPEN on rtl alone, release 1.2 SIGNOFF
                PASS (29 checks), their final databases byte-identical to
                final-16's. In the same clone, ECO 2's own scripts (all
                passed) and ``make eco3-signoff`` (37 minutes) were then run:
                release 1.3 SIGNOFF PASS (29 checks), every own script
                passing. Its final.v is byte-identical to eco3-1's, but
                final.odb and final.def are not: one line differs, the order
                of the pins of ``u_counters.rst_q_n``. eco3.tcl rewires the
                nine gates in the order of ``lsort -unique`` on database
                handles, which follows memory addresses, not names; the
                connections, wires and timing (8_final.rpt) are the same.
==============  ===============================================================

5. Results
----------

Sign-off of eco3-1 (``signoff run signoff/fgu_eco3.toml``,
build/signoff-eco3-full) passed every check. The frozen table and its goals
gave the following.

===================  =====  ==========
Figure               Value  Goal
===================  =====  ==========
``cells_moved``      0      0
``cells_added``      3      at most 10
``cells_removed``    1      (listed under ``except``)
``nets_rerouted``    17     at most 40
===================  =====  ==========

Sign-off counts 17 rerouted nets where the ECO gave 13 nets new pins (two of
them new): the other four, a clock leaf (``clknet_leaf_42_clk_regs``) and
three signal nets, keep their pins, and the detailed router moved their
wires (a comparison of the start and final DEFs that the frozen check
wrote). Timing before and
after, as sign-off reads it:

====================  ======================  ====================
Figure                Release 1.2 (eco2-3)    ECO 3 (eco3-1)
====================  ======================  ====================
Setup, SS             +21.1 ps                +21.1 ps
Setup, TT / FF        +231.9 / +312.8 ps      +231.7 / +312.7 ps
Hold, FF              +9.7 ps                 +9.7 ps
Hold, TT / SS         +18.3 / +28.5 ps        +18.3 / +28.5 ps
Power, workload       28.4 mW                 28.4 mW
IR drop, VDD          0.80%                   0.80%
====================  ======================  ====================

The paths from ``rst_q`` to the 199 flops that it clears keep 684.8 ps of
setup at SS by the flow's estimate after global routing, and the worst hold
through a new cell after extraction is +33.9 ps (eco/eco3/eco3_final.tcl,
build/fgu_eco3/8_final.rpt). The release 1.3 testbench's reset race gave the
results of doc/verification.rst, section 8.3.

Not checked: the late reset cases set the late flops after the edge; they do
not time the reset's paths, and they make one set of flops late in each
case. A fall within the setup time of ``rst_q``, which moves the clearing
edge to the third edge, and a metastable ``rst_q`` are not simulated. The
cases run on the RTL only.
