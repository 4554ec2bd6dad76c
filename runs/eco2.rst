ECO 2: Reset-Free Write and Snapshot Enables
============================================

1. Fault
--------

In releases 1.0 and 1.1 the bank write enable is ``(W1 write | LW1 valid) &
rst_sync_n`` (rtl/fgu_regfile.v), and the snapshot load is ``~rst &
(snapshot_timer[5:0] == 63)`` (rtl/fgu_counters.v). The synchronized reset
falls asynchronously when ``rst_n`` falls, so either enable can change at any
point in the cycle. Each bank's enable is captured at six points, the write
clock gate and ``wen_in`` of copies A, B and C, whose clocks arrive between
142.6 and 227.1 ps (run final-4). A fall between two of those arrivals, with a
write due, writes one copy and not the others, and the register reads
differently as rs1, rs2 and rd until it is written again. A fall at a snapshot
edge can load part of the 192 snapshot bits. No constraint times these paths,
and a zero-delay simulation delivers the fall to every capture point at once.

The other places where a synchronized reset reaches logic without a flop
feed no state that its reset keeps: the outputs ``lsu_ld_ready``,
``cmpl_valid``, ``lsu_st_valid``, ``ring_out_valid`` and ``ring_out_data``,
which must drop at once, the load acceptance behind ``lsu_ld_ready``, whose
LW1 register the same reset clears, and the ring's packet acceptance, which
gates writes to registers that the ring reset clears.

2. Change
---------

Release 1.2 is release 1.1 with ECO 2. The enables come from flops alone
(eco/eco2/rtl.patch): the bank write enable is ``W1 write | LW1 valid`` and the
snapshot load is ``snapshot_timer[5:0] == 63``. The synchronous clears of
``w1_write``, ``lw1_valid`` and the timer stop them at the first edge after
the fall, so a write due at that edge lands in all three copies and later
ones are suppressed (specification, sections 9.1 and 9.2). The outputs keep
their AND with the synchronized reset. The model lands the writes due at the
first edge of a reset (eco/eco2/model.patch), and the testbench gains the
reset race run (eco/eco2/tb.patch, doc/verification.rst, section 7).

The patched RTL synthesized with the base's script gives 35,244 cells
(build/fgu_eco2/1_synth.v), one more than release 1.1's netlist, and is the
ECO configuration's ``files.synth``.

3. ECO script
-------------

eco/eco2/eco2.tcl works on build/fgu_eco1/final.odb, the database of release
1.1. It marks every net behind the second reset synchronizer flop, through
buffers and inverters, with its polarity. The gate behind each bank's six
capture points, and every gate with a reset input in the four levels behind
the 192 snapshot multiplexers, is then rewritten as the gate that it becomes
with its reset input at the value outside reset. The new cell takes the old
cell's origin, orientation and threshold, and fill takes the remainder.

=======================  ===================  ====================  ==========================
Enable                   Gate in release 1.1  Reset input           Cell in release 1.2
=======================  ===================  ====================  ==========================
bank 0 write             AOI21x1              ``~rst_sync_n`` on B  NAND2x1
bank 1 write             OA21x2               ``rst_sync_n`` on B   OR2x2
snapshot hold select     OR3x1                ``rst`` on B          OR2x2
snapshot load select     NOR3x1, kept         ``rst`` on B          NOR2x1p5 in place of the
                                                                    BUFx5 behind the NOR3x1
=======================  ===================  ====================  ==========================

The load select gate also feeds the next state of ``snapshot_timer[6]``,
which must keep its reset. That gate therefore stays and drives only the
timer's multiplexer, and the reset-free NOR2x1p5 takes the site of the one
buffer that it drove, in front of the 27 snapshot multiplexers behind it.
After the rewrite the script searches the cones of the 204 enable and select
nets again and stops if a reset input is left. The incremental global route
follows the edits, the 14 nets with new pins lose their wires, and the
detailed route ended with no violation. eco/eco2/eco2_final.tcl reads the
extracted parasitics and stops the build if a path through a new cell keeps
less than 10 ps of hold, setup is missed at SS, or a slew or capacitance limit
is broken. No repair was needed: the worst hold through a new cell was +52.6
ps (``u_regfile.u_sram_a1.u_macro/wen_in``).

4. Runs
-------

==============  ===============================================================
Run             What happened
==============  ===============================================================
final-15        ``make signoff`` from a clean clone of 770b09e with build/
                empty, 57 minutes, status 0: release 1.0 SIGNOFF PASS (28
                checks) and release 1.1 SIGNOFF OPEN on the rtl check's
                random runs (the same 27 registers of ``u_gmul`` in cycle
                166), every own script passing. final.odb, final.v and
                final.def of both databases are byte-identical to final-11's
                (runs/final_11_sha256.txt). These databases are the start of
                the runs below.
resets-bad-1    the bench with the ECO 2 vectors, built on the release 1.1 RTL
                in Verilator: ``test=resets`` failed at row 737 (a completion
                of an operation that reads a register written at the first
                edge of a reset), and the eight other runs passed. On the
                ECO 2 RTL all nine passed.
race-1          ``make -f eco/eco2/checks.mk check-reset-race
                check-reset-race-bad``: the race run passed on the ECO 2 RTL
                (40 words), and failed on each bad copy (section 5).
eco2-1          the snapshot gates were searched behind the multiplexer of bit
                0 alone, which found the hold select but not the load select.
                Sign-off failed equiv and rtl: 27 snapshot registers' next
                states differ from the patched RTL. The ECO's own search now
                covers all 192 multiplexers and checks the result, and it
                fails on this run's search (run search-bad-1).
eco2-2          the load select NOR3x1 rewritten in place: equiv and rtl
                failed on ``snapshot_timer[6]``, whose next state shares that
                gate, so the timer's bit 6 would no longer clear at the first
                edge of a reset.
eco2-3          the load select gate kept for the timer and the buffer behind
                it rewritten: **SIGNOFF PASS** (29 checks), frozen 6 of 6,
                equiv 3417 of 3417 registers, rtl with 0 differences in its
                64 random runs, bench 13 of 13, gatesim 18 of 18. Its own
                scripts ran only the race run, because the ECO's checks file
                had lost the include of the project's checks.
eco2-checks-1   ``make -k -f eco/eco2/checks.mk checks`` on the database of
                eco2-3, with the include restored: status 0. Clock report,
                stage table, clone list (780 registers, 117 flow clones on
                their originals' D nets and clock roots), scan shift (8
                chains, 626 shift cycles), four-state runs of the RTL and the
                final netlist, white-box runs, GM carry proof, clone start
                state, read-back of the views at SS and FF and the race run
                all passed.
eco2-bad-1      ``make -k -f eco/eco2/checks.mk checks-bad`` in the same
                tree: status 0, every bad input caught, the two race cases
                among them.
eco2-release-1  ``make eco2-release`` on the database of eco2-3, the release
                bars with nothing open: SIGNOFF PASS, 30 checks, the record
                check among them (runs/release_1_2_eco2.txt).
final-16        ``make signoff`` from a clean clone of 8a19dfa with build/
                empty, 85 minutes, status 0: release 1.0 SIGNOFF PASS (28
                checks), release 1.1 SIGNOFF OPEN on rtl alone (the same 27
                registers), release 1.2 SIGNOFF PASS (29 checks), every own
                script passing on all three databases. final.odb, final.v and
                final.def of release 1.0 and 1.1 are byte-identical to
                final-11's and those of release 1.2 to eco2-3's
                (runs/final_16_sha256.txt), and runs/signoff.csv and the
                three layout pictures were rewritten unchanged.
ci-a4cce7e      .ci/run with an empty HOME on a clean clone of a4cce7e, with
                ECO 2's lock, design and bench and the race runs: passed in
                9.3 minutes.
ci-10d785e      the same on a clean clone of 10d785e, which records final-16:
                passed in 9.8 minutes.
search-bad-1    the rewrite part of eco/eco2/eco2.tcl on the release 1.1
                database, with the snapshot search cut to the multiplexer of
                bit 0: it stopped with ``u_counters._787_ still has the reset
                behind it at u_counters._2688_``. The full search rewrote four
                cells and passed its own check.
==============  ===============================================================

5. Results
----------

Sign-off of eco2-3 (``signoff run signoff/fgu_eco2.toml``,
build/signoff-eco2-full) passed every check. The frozen table and its goals
gave the following.

===================  =====  ==========
Figure               Value  Goal
===================  =====  ==========
``cells_moved``      0      0
``cells_added``      4      at most 10
``cells_removed``    4      (listed under ``except``)
``nets_rerouted``    14     at most 40
===================  =====  ==========

Timing before and after, as sign-off reads it:

====================  ======================  ====================
Figure                Release 1.1 (final-15)  ECO 2 (eco2-3)
====================  ======================  ====================
Setup, SS             +21.1 ps                +21.1 ps
Setup, TT / FF        +231.1 / +311.4 ps      +231.9 / +312.8 ps
Hold, FF              +9.7 ps                 +9.7 ps
Hold, TT / SS         +18.3 / +28.5 ps        +18.3 / +28.5 ps
Power, workload       28.4 mW                 28.4 mW
IR drop, VDD          0.80%                   0.80%
====================  ======================  ====================

The race run of the white-box testbench clocks the write gate of one copy
40 ps early and drops ``rst_n`` 20 ps before the ``clk`` edge of a due write.
On the ECO 2 RTL all 40 checks passed. Each bad copy puts the reset back
into one enable and fails:

=================================  ==================================================
Bad input                          First failure
=================================  ==================================================
reset_race_write_enable.sed        16 of 40 checks, thread 0 register 3 after a reset
(fgu_regfile.v)                    during a W1 write (copy A early): copy B0 word 3
                                   is 0123456789abcdef, expected fedcba9876543210
reset_race_snapshot_load.sed       4 of 40 checks: the snapshot of counter 0 after a
(fgu_counters.v)                   reset in its load cycle is 0x11112224, expected
                                   0x1111222a
=================================  ==================================================

Not checked: the race run is a zero-delay RTL simulation with one early gate.
It does not model skew between a gate and its macro's ``wen_in``, or among the
192 snapshot flops, and it does not run on the netlists. The reset falling
within a flop's setup time of an edge is stated in the specification
(section 9.2) but not simulated.
