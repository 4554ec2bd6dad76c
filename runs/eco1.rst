ECO 1: Operand Source Events
============================

1. Change
---------

Release 1.1 counts two more events (specification, section 7.2): code 13, an
operation that takes an operand from a pipe result or a hold register, and
code 14, one that takes an operand from LW2. The RTL change
(eco/eco1/rtl.patch) decodes in the R stage which operands the opcode
reads, ORs the registered bypass selects of each operand, and registers the
two events beside the others in ``u_complete``. The event registers of the
counters already had inputs 13 and 14, tied low, so the counters are not
changed.

The patched RTL synthesized with the base's script gives 35,237 cells and
3,280 flops (build/fgu_eco1/1_synth.v), 47 cells and 2 flops more than the
release 1.0 netlist, and is the ECO configuration's ``files.synth``. The
ECO database places 38,814 cells, release 1.0's 38,784 with 32 added and 2
removed.

2. ECO script
-------------

eco/eco1/eco1.tcl works on build/fgu/final.odb, the database of release 1.0,
and finds every cell and net by query: the event registers' AND gates and
their tie cells, the flops of the bypass selects, the opcode, the op-writes,
compare and valid flags of the R stage, and the buffered copies of the true
select and opcode nets nearest to each new gate. It adds the cells below.

==============================================  =====  ==========================
Function                                        Cells  Masters
==============================================  =====  ==========================
Pipe source of each operand, 9 selects ORed     12     NOR3x1, NAND3x1
Operands read: rs2, rs1 (not unary), rd         10     NAND2x1, AO21x1, NAND3x1,
(STORE 0x0F, PDIST 0x21)                               AND2x2, AND4x1, NOR2x1,
                                                       OR4x1, OR2x2
Valid and out of reset                          1      NOR2x1
Events 13 and 14, next state                    4      AO222x2, AND2x2
Event registers ``u_complete.events[13]``,      2      SDFHx1
``[14]``
Inverters from QN to the counters' inputs       2      INVx1
Total                                           32
==============================================  =====  ==========================

Each new cell takes fill sites, or the site of a removed tie cell, in the row
nearest to the centre of its pins' other ends. No cell of release 1.0 moves.
161 fill cells are taken out under the new cells and 5 put back in the
remainders. The two registers join chain 5 right after
``u_counters.event_r[13]`` and ``event_r[14]``, on their clock leaf
(``clknet_leaf_48_clk_regs``) and scan-enable nets. The incremental global
route follows every edit, and only the 77 nets with new pins lose their
wires before the detailed route, which ended with no violation after five
iterations. eco/eco1/eco1_final.tcl then reads the extracted parasitics and
stops the build if a path into or out of a new register keeps less than
10 ps of hold, setup is missed at SS, or a slew or capacitance limit is
broken. No repair was needed: the worst such hold was +15.1 ps
(``u_complete.events[14]_reg/SI``) and the new registers' D pins had +561 ps
of setup.

3. Runs
-------

==============  ===============================================================
Run             What happened
==============  ===============================================================
eco1-main1      rd read from the R-stage store run bit. 29 nets were left open:
                the incremental global route was started after the edits, so
                the new nets had no guides. equiv failed on both event
                registers: the run bit and the opcode are separate registers,
                and the RTL decodes STORE from the opcode.
eco1-main2      stopped at routing once the equiv cause was known
eco1-main3      STORE decoded from the opcode (3 more cells), the incremental
                global route started before the edits. Sign-off open on the
                rtl check's random runs only (section 4).
final-6         ``make signoff`` from a clean clone of 1fa6442: release 1.0
                signed off again, byte-identical to final-4 through
                final.odb, final.v and final.def. The ECO part stopped at the
                layout picture, whose rule lacked the patched synthesis. After
                that rule was mended (fabc5dd), ``make eco1-signoff`` in the
                same tree gave the ECO databases of eco1-main3 byte for byte
                and SIGNOFF OPEN on rtl alone, every own script passing.
final-7         ``make signoff`` from a clean clone of fabc5dd with build/
                empty, 83 minutes: release 1.0 SIGNOFF PASS and ECO 1 SIGNOFF
                OPEN on rtl alone, every own script passing on both
                databases, ``make signoff`` ending with status 0. The base's
                final.odb, final.v and final.def are byte-identical to
                final-4's, the ECO's to eco1-main3's, and the recorded
                figures to final-6's. ``make -k checks-bad`` on its base
                database then ended with status 0, the two new bad cases
                (a clone loaded from another net, a valid flop loaded with X
                in the netlist) among those caught.
release-1.1     ``make eco1-release`` on the ECO database of final-6, with
                the fgu-eco1 rows of runs/signoff.csv committed: 29 checks
                passed, record among them, and rtl failed, since the release
                bars allow nothing open (runs/release_1_1_eco1.txt).
eco1-rtl-retry  ``signoff run signoff/fgu_eco1.toml --only rtl`` on the ECO
                database of final-7, with the same signoff 1.6d, on
                2026-12-21: the same 27 registers of ``u_gmul`` different in
                cycle 166, and the same 4 points left to the random runs.
clone-start-1   ``make check-clone-start check-clone-start-bad`` on the
                final.v of final-7's release 1.0 and ECO databases, on
                2026-12-21: the same result on both (section 4).
clone-start-2   the same after the bench learned to print the outputs for
                100 cycles after the capture and the bad case to compare them
                (after final-8): the same result on both netlists, and 124
                output samples equal between the equal and apart runs. A copy
                of the apart log with one ring response changed made that
                comparison fail.
final-8         ``make signoff`` from a clean clone of eff3911, which adds the
                clone start-state simulation to the own scripts, with build/
                empty, 77 minutes: release 1.0 SIGNOFF PASS (28 checks) and
                ECO 1 SIGNOFF OPEN on rtl alone (the same 27 registers in
                cycle 166), every own script passing on both databases, the
                new one included, and ``make signoff`` ending with status 0.
                final.odb, final.v and final.def are byte-identical to
                final-7's on both databases, and runs/signoff.csv was
                rewritten unchanged.
bad-8           ``make -k checks-bad`` in final-8's tree: status 0, every bad
                input caught, the clone start-state case among them. The same
                target through the ECO's wrapper
                (``make -k -f eco/eco1/checks.mk checks-bad``), run there for
                the first time, missed three cases that the wrapper could not
                serve: the bad RTL copies were made from rtl/ and not from the
                patched sources, and the ECO has no placed database for the
                clock report's case without a tree. With ``CHECKS_RTL`` set to
                the patched sources and the release 1.0 placed database named
                for that case, both targets ended with status 0, every bad
                input caught, on databases byte-identical to final-8's.
rtl-retry-2     ``signoff run signoff/fgu_eco1.toml --only rtl`` on final-8's
                ECO database, with the same signoff 1.6d, in a later session
                on 2026-12-21: the same 27 registers of ``u_gmul`` different
                in cycle 166, and the same 4 points left to the random runs.
events-exact-1  the patched model takes a producer that matches inside its
                use latency as no source (specification, section 4.2) instead
                of leaving the event open. Only two counter reads of
                ``test=ring`` changed, from ranges of 3 to exact values.
                ``--only bench,coverage,mutants,gatesim``: all passed, the
                same figures and survivors as before.
events-exact-2  two cases of producers read inside their use latency added to
                ``test=events``; stopped after bench and coverage had passed,
                once the next change was ready.
model-bad-5     the bench binary of events-exact-1 on vectors of two wrong
                copies of the model: a producer inside its use latency taken
                as the source failed ``test=events`` (row 3881) and
                ``test=ring`` (row 4980); a killed FA producer that never
                traps failed ``test=events`` (row 4463). The same binary
                passed all nine runs on the right vectors.
events-exact-3  the model also decides whether a killed FA or FM producer
                traps, from the values it reads where it knows them, and
                ``test=events`` has two more cases, a killed FA producer with
                and without a trap (6440 cycles). ``--only
                bench,coverage,mutants,gatesim``: all passed, bench 13 of 13,
                coverage 99.8% lines and 99.7% branches, gatesim 18 of 18,
                mutants 27 of 30 and 18 of 20 with the same five survivors.
model-count-1   a copy of the final patched generator that prints its open
                events and killed FA and FM producers: no event open in the
                nine runs, 407 killed producers decided (52 trap), 19
                undecided.
final-9         ``make signoff`` from a clean clone of 8a74bde, with the
                exact model, with build/ empty, 78 minutes: release 1.0
                SIGNOFF PASS (28 checks) and ECO 1 SIGNOFF OPEN on rtl alone
                (the same 27 registers in cycle 166), bench 13 of 13 and
                gatesim 18 of 18 on the new vectors, every own script passing
                on both databases, and ``make signoff`` ending with status 0.
                final.odb, final.v and final.def are byte-identical to
                final-8's on both databases, and runs/signoff.csv was
                rewritten unchanged. CI (.ci/run) passed with an empty HOME
                on a clean clone of 8a74bde in 9.9 minutes.
ci-196419b      .ci/run with an empty HOME on a clean clone of 196419b, whose
                generator shares one producer scan between the source choice
                and the known-operand test: passed in 9.0 minutes, its nine
                vector files byte-identical to final-9's.
rtl-retry-3     ``signoff run signoff/fgu_eco1.toml --only rtl`` on the ECO
                database of final-9, with the same signoff 1.6d, in a later
                session on 2026-12-21: the same 27 registers of ``u_gmul``
                different in cycle 166, and the same 4 points left to the
                random runs.
events-exact-4  the directed cases of ``test=events`` run at four placements
                of threads, registers and rows, the three later ones read at
                their ends (8685 cycles; the other eight vector files
                byte-identical). ``--only bench,coverage,mutants,gatesim``:
                all passed, bench 13 of 13, coverage 99.8% lines and 99.7%
                branches, gatesim 18 of 18, mutants 27 of 30 and 18 of 20
                with the same five survivors.
model-bad-6     the bench binary of events-exact-3 (same RTL and bench) on
                vectors of wrong copies of the new generator: the two of
                model-bad-5 failed at the same rows (3881 and 4980; 4463),
                and one whose source rule is wrong only at the three later
                placements failed ``test=events`` at row 5827, the read at
                the end of the second placement. The same binary passed
                ``test=events`` on the right vectors.
model-count-2   the instrumented copy of model-count-1 made again from the
                new generator: no event open in the nine runs, 413 killed
                FA and FM producers decided (51 trap), 20 undecided. The
                same instrument on the generator of events-exact-3 gives
                model-count-1's 407, 52 and 19.
ci-c419ff2      .ci/run with an empty HOME on a clean clone of c419ff2, the
                commit of the four placements: passed in 9.2 minutes, its
                nine vector files byte-identical to events-exact-4's.
final-10        ``make signoff`` from a clean clone of c419ff2 with build/
                empty, 75 minutes: release 1.0 SIGNOFF PASS (28 checks) and
                ECO 1 SIGNOFF OPEN on rtl alone (the same 27 registers in
                cycle 166), bench 13 of 13 and gatesim 18 of 18 on the
                vectors of the four placements, mutants with the same five
                survivors, every own script passing on both databases, and
                ``make signoff`` ending with status 0. final.odb, final.v and
                final.def are byte-identical to final-9's on both databases,
                and runs/signoff.csv was rewritten unchanged.
rtl-retry-4     ``signoff run signoff/fgu_eco1.toml --only rtl`` on the ECO
                database of final-10, with the same signoff 1.6d, in a later
                session on 2026-12-21: the same 27 registers of ``u_gmul``
                different in cycle 166, and the same 4 points left to the
                random runs.
rtl-retry-5     The same command on the same database, with signoff 1.6d
                (installed 2026-12-20 10:52), in a third session on
                2026-12-21, 142 s: the same 27 registers of ``u_gmul``
                different in cycle 166, and the same 4 points left to the
                random runs.
rtl-retry-6     The same command on the same database, with signoff 1.6d
                (installed 2026-12-20 10:52), in a fourth session on
                2026-12-21, 104 s: the same 27 registers of ``u_gmul``
                different in cycle 166, and the same 4 points left to the
                random runs.
rtl-retry-7     The same command on the same database, with signoff 1.6d
                (installed 2026-12-20 10:52), in a fifth session on
                2026-12-21, 130 s: the same 27 registers of ``u_gmul``
                different in cycle 166, and the same 4 points left to the
                random runs.
rtl-retry-8     The same command on the same database, with signoff 1.6d
                (installed 2026-12-20 10:52), in a sixth session on
                2026-12-21, 153 s: the same 27 registers of ``u_gmul``
                different in cycle 166, and the same 4 points left to the
                random runs.
rtl-retry-9     The same command on the same database, with signoff 1.6d
                (installed 2026-12-20 10:52), in a seventh session on
                2026-12-21, 96 s: the same 27 registers of ``u_gmul``
                different in cycle 166, and the same 4 points left to the
                random runs.
rtl-retry-10    The same command on the same database, with signoff 1.6d
                (installed 2026-12-20 10:52), in an eighth session on
                2026-12-21, 129 s: the same 27 registers of ``u_gmul``
                different in cycle 166, and the same 4 points left to the
                random runs.
rtl-retry-11    The same command on the same database, with signoff 1.6d
                (installed 2026-12-20 10:52), in a ninth session on
                2026-12-21, 110 s: the same 27 registers of ``u_gmul``
                different in cycle 166, and the same 4 points left to the
                random runs.
final-11        ``make signoff`` from a clean clone of 16e3c7b with build/
                empty, on a new machine whose signoff 1.6d was installed
                2026-12-21 10:44, 82 minutes: release 1.0 SIGNOFF PASS (28
                checks) and ECO 1 SIGNOFF OPEN on rtl alone (the same 27
                registers of ``u_gmul`` in cycle 166, the same 4 points
                left to the random runs), bench 13 of 13, gatesim 18 of 18,
                frozen 6 of 6 (32 cells added, 0 moved, 105 nets
                rerouted), every own script passing on both databases, and
                ``make signoff`` ending with status 0. runs/signoff.csv was
                rewritten unchanged. The sha256 sums of final.odb, final.v
                and final.def of both databases are in
                runs/final_11_sha256.txt, so that a later rebuild can be
                compared byte for byte.
rtl-retry-12    ``signoff run signoff/fgu_eco1.toml --only rtl`` on final-11's
                ECO database (final.odb sha256 as in
                runs/final_11_sha256.txt), with the same installation of
                signoff 1.6d, in a second session on that machine on
                2026-12-21, 130 s: the same 27 registers of ``u_gmul``
                different in cycle 166, and the same 4 points left to the
                random runs.
rtl-retry-13    The same command on the same database, with the same
                installation of signoff 1.6d, in a third session on that
                machine on 2026-12-21, 138 s: the same 27 registers of
                ``u_gmul`` different in cycle 166, and the same 4 points
                left to the random runs.
events-read-1   the counters of ``test=events`` read after every case at all
                four placements, and the core reset case at each placement
                (22358 cycles and 538 ring responses, from 8685 and 181; the
                other eight vector files byte-identical); the patched
                testbench holds 32768 vector words and fails vectors that
                fill them without an end word. ``--only
                lock,design,bench,coverage,mutants,gatesim`` on final-11's
                ECO database: all passed, bench 13 of 13, coverage 99.8%
                lines and 99.7% branches, gatesim 18 of 18, mutants 27 of
                30 and 18 of 20 with the same five survivors.
bench-end-1     ``make -f eco/eco1/checks.mk check-bench-end-bad``: its own
                Verilator build of the patched testbench and RTL passed
                ``test=loads`` and failed 32768 words of ``test=pipes``
                vectors with no end word at load ("vectors of test
                end_filled have no end word within 32768 words").
model-bad-7     a wrong copy of the generator that counts one code 13 event
                of the FA producer case in the GA producer case, at the three
                later placements only, on the bench of bench-end-1: the
                new generator's vectors failed ``test=events`` at row 5676,
                the read after the GA producer case of the second placement
                (expected 8, got 7); the same wrong copy of the generator
                of events-exact-4 wrote vectors byte-identical to its right
                ones, which passed. Both right vector files passed.
model-count-3   the instrument of model-count-2 on the generator of
                events-read-1: no event open in the nine runs, 413 killed
                FA and FM producers decided (51 trap), 20 undecided, and the
                nine vector files byte-identical to events-read-1's.
ci-ff9a99e      .ci/run with an empty HOME on a clean clone of ff9a99e, the
                commit of events-read-1: passed in 9.7 minutes, with the
                ECO configuration's lock, design and bench on the new
                vectors.
final-12        ``make signoff`` from a clean clone of ff9a99e with build/
                empty, 81 minutes: release 1.0 SIGNOFF PASS (28 checks) and
                ECO 1 SIGNOFF OPEN on rtl alone (the same 27 registers of
                ``u_gmul`` in cycle 166, the same 4 points left to the
                random runs), bench 13 of 13 and gatesim 18 of 18 on the
                vectors of events-read-1, mutants with the same five
                survivors, frozen 6 of 6 (32 cells added, 0 moved, 105 nets
                rerouted), every own script passing on both databases, and
                ``make signoff`` ending with status 0. final.odb, final.v
                and final.def of both databases are byte-identical to
                final-11's (runs/final_11_sha256.txt), and runs/signoff.csv
                was rewritten unchanged.
bad-12          ``make -k -f eco/eco1/checks.mk checks-bad`` in final-12's
                tree, 325 s: status 0, every bad input caught on the ECO
                database and the patched sources, the vectors without an end
                word (check-bench-end-bad) among them.
rtl-retry-14    ``signoff run signoff/fgu_eco1.toml --only rtl`` on
                final-12's ECO database (byte-identical to final-11's), with
                the same installation of signoff 1.6d, in a fourth session
                on that machine on 2026-12-21, 125 s: the same 27 registers
                of ``u_gmul`` different in cycle 166, and the same 4 points
                left to the random runs.
events-clear-1  the counter clear phase of ``test=events`` at all four
                placements, its codes on counters turned by 0 to 3 so that
                each code is counted across the clear on each counter, its
                threads and registers turned as the cases' are, the clear
                written 0 to 3 rows later (23379 cycles and 565 ring
                responses, from 22358 and 538; the other eight vector files
                byte-identical). ``--only
                lock,design,bench,coverage,mutants,gatesim`` on final-11's
                ECO database: all passed, bench 13 of 13, coverage 99.8%
                lines and 99.7% branches, gatesim 18 of 18, mutants 27 of
                30 and 18 of 20 with the same five survivors.
model-bad-8     a wrong copy of the generator of events-clear-1 that relates
                each source code's read to counters 1 and 3 at every
                placement, as at the first, on the bench of bench-end-1:
                its vectors failed ``test=events`` at row 22327, the clear
                phase of the third placement ("counter 2 is counter 1 plus
                0, expected plus 1"); the right vectors passed (23379
                cycles, 565 ring responses).
model-count-4   the instrument of model-count-2 on the generator of
                events-clear-1: no event open in the nine runs, 413 killed
                FA and FM producers decided (51 trap), 20 undecided, and the
                nine vector files byte-identical to events-clear-1's.
ci-3f1de5d      .ci/run with an empty HOME on a clean clone of 3f1de5d, the
                commit of events-clear-1: passed in 11.8 minutes, with the
                ECO configuration's lock, design and bench on the new
                vectors.
final-13        ``make signoff`` from a clean clone of 3f1de5d with build/
                empty, 85 minutes: release 1.0 SIGNOFF PASS (28 checks) and
                ECO 1 SIGNOFF OPEN on rtl alone (the same 27 registers of
                ``u_gmul`` in cycle 166), bench 13 of 13 and gatesim 18 of
                18 on the vectors of events-clear-1, frozen 6 of 6 (32 cells
                added, 0 moved, 105 nets rerouted), every own script passing
                on both databases, and ``make signoff`` ending with status
                0. final.odb, final.v and final.def of both databases are
                byte-identical to final-11's (runs/final_11_sha256.txt), and
                runs/signoff.csv was rewritten unchanged.
bad-13          ``make -k -f eco/eco1/checks.mk checks-bad`` in final-13's
                tree, 382 s: status 0, every bad input caught on the ECO
                database and the patched sources, the vectors without an end
                word among them.
sources-1       ``test=bypass``, ``test=loads`` and ``test=traps`` select
                codes 13 and 14 on the four counters from their start and
                read them at their end (exact counts 549 and 18, 43 and 24,
                117 and 0), and ``test=loads`` gains operations that read a
                load accepted in their own row (3727, 1576 and 1440 cycles,
                from 3404, 1100 and 1117; the other six vector files
                byte-identical). ``--only
                lock,design,bench,coverage,mutants,gatesim`` on final-11's
                ECO database: all passed, bench 13 of 13, coverage 99.8%
                lines and 99.7% branches, gatesim 18 of 18, mutants 27 of
                30 and 18 of 20 with the same five survivors.
sources-bad-1   the patched testbench built with Verilator against the
                release 1.0 RTL, which counts nothing under codes 13 and 14,
                on the vectors of sources-1: ``test=bypass`` failed at row
                3631, ``test=loads`` at row 1484 and ``test=traps`` at row
                1344, each at its first counter read (expected 0x225, 0x18
                and 0x75, got 0).
model-count-5   the instrument of model-count-2 on the generator of
                sources-1: no event open in the nine runs, 413 killed FA and
                FM producers decided (51 trap), 20 undecided, and the nine
                vector files byte-identical to sources-1's.
ci-bb26f85      .ci/run with an empty HOME on a clean clone of bb26f85, which
                records final-13 and changes only documents: passed in 9.5
                minutes.
ci-7d27747      .ci/run with an empty HOME on a clean clone of 7d27747, the
                commit of sources-1: passed in 10.2 minutes.
final-14        ``make signoff`` from a clean clone of 7d27747 with build/
                empty, 71 minutes: release 1.0 SIGNOFF PASS (28 checks) and
                ECO 1 SIGNOFF OPEN on rtl alone (the same 27 registers of
                ``u_gmul`` in cycle 166), bench 13 of 13 and gatesim 18 of
                18 on the vectors of sources-1, frozen 6 of 6 (32 cells
                added, 0 moved, 105 nets rerouted), every own script passing
                on both databases, and ``make signoff`` ending with status
                0. final.odb, final.v and final.def of both databases are
                byte-identical to final-11's (runs/final_11_sha256.txt), and
                runs/signoff.csv was rewritten unchanged.
final-15        ``make signoff`` from a clean clone of 770b09e with build/
                empty on a new machine, on 2026-12-22, 57 minutes, status 0:
                release 1.0 SIGNOFF PASS (28 checks) and ECO 1 SIGNOFF OPEN on
                rtl alone (the same 27 registers of ``u_gmul`` in cycle 166),
                every own script passing on both databases. final.odb,
                final.v and final.def of both databases are byte-identical to
                final-11's, and runs/signoff.csv was rewritten unchanged.
==============  ===============================================================

4. Results
----------

Sign-off of eco1-main3 (``signoff run signoff/fgu_eco1.toml``,
build/signoff-eco1-try2) passed 28 checks and failed two: record, since
runs/signoff.csv had no row for the configuration yet, and rtl. The frozen
table and its goals gave the following.

===================  =====  ==========
Figure               Value  Goal
===================  =====  ==========
``cells_moved``      0      0
``cells_added``      32     at most 80
``cells_removed``    2      (the tie cells, listed under ``except``)
``cells_resized``    0
``nets_rerouted``    105    at most 120
===================  =====  ==========

Timing before and after, as sign-off reads it:

====================  ======================  ====================
Figure                Release 1.0 (final-4)   ECO 1 (eco1-main3)
====================  ======================  ====================
Setup, SS             +21.2 ps                +21.1 ps
Setup, TT / FF        +232.3 / +312.8 ps      +231.1 / +311.4 ps
Hold, FF              +9.6 ps                 +9.7 ps
Hold, TT / SS         +18.2 / +28.6 ps        +18.3 / +28.5 ps
Clock skew            78.2 ps                 78.4 ps
Port skew             19.8 ps                 19.9 ps
Cell area             4935.6 um2              4939.9 um2
Power                 28.4 mW                 28.4 mW
IR drop, VDD          0.80%                   0.80%
====================  ======================  ====================

equiv proved the ECO netlist equal to the patched RTL's netlist, every
register, clock, reset and output. The rtl check proved 3,398 of 3,402
registers' next states equal to the patched RTL and left the four GM
lane-top carries to its random runs, which then reported 27 registers of
``u_gmul`` (``gm_x2_dist_carry[3]``, ``gm_x2_dist_sum[2]`` and others)
different in cycle 166. Every one of them is a register whose next state the
check proved equal, so the difference needs start states that differ. The
only registers that the netlist adds to the RTL's, besides the scan lockup
latch, are the flow clones of the operand registers, which release 1.0 has
as well, and ``make clone-list`` shows that each takes its original's D net
and clock root. The item stands in signoff/pending as a tool row, with
``make check-gm-carry`` and ``make clone-list`` in its place. The same check
passed on the release 1.0 netlist of final-4 with the same clones.

A copy of the ECO database in which every load of the 11 GM operand clones
moves to its original (``make eco1-rtl-probe``) passed the same check with
no difference in its 64 random runs. The function is the same, so the 27
differences come through the clones' outputs, which fits random start states
that differ between a clone and its original. The copy leaves 7 fewer
registers to compare, so this supports the cause without proving it.

A directed simulation of the netlist then tested the mechanism itself (runs
clone-start-1 and clone-start-2: ``make check-clone-start`` and its bad
case, scripts/clone_start_probe_tb.v with the names from
scripts/clone_start_targets.py). It loads the 209 registers behind the GM
operand clock gate, the 11 clones among them, with one start state (a PDIST
opcode and three operands), resets the core, writes CTRL = 0x10 over the
ring and issues nothing. The override opens the GM x2 gate 10 cycles after
the write begins, before any GM operation has loaded the operands, and the
x2 registers capture the x1 logic of the start state. With every clone equal
to its original, the x2 distance pair sums to 1015, the byte distance of the
originals' values plus the accumulator bits, as the RTL's one register per
bit gives. With the 11 clones inverted against their originals, it sums to
981, and 23 x2 registers differ from the first run: ``gm_x2_dist_carry[6]``,
``gm_x2_dist_sum[1]``, ``gm_x2_dist_sum[5]``, 19 bits of the product pair
and ``gm_x2_mul_cin[2]``. Two of them, ``gm_x2_dist_carry[6]`` and
``gm_x2_dist_sum[5]``, are among the five that the rtl check names. The x2
valid bit stays 0, and the block's outputs (completion, load ready, store
and ring, each field while its valid is high) are the same in both runs for
the 100 cycles after the capture, as the check's proof of all 124 outputs
also leads one to expect. This shows that clones started apart from their
originals give differences of this kind. Whether the check's random runs
start them apart was not tested, since the check keeps no repeat command or
trace of those runs.

The own scripts (``make eco1-checks``) passed on the ECO database: clock
report, stage table, clone list, scan shift through 8 chains (chain 5 now
426 flops, the others 424 and 423, 626 shift cycles), four-state and
white-box runs of the patched RTL, the GM carry proof and the read-back of
the views at SS and FF. The clone start-state simulation was added to the
own scripts after final-7 and was first run alone (run clone-start-1); run
final-8 ran it within ``make signoff`` on both databases, where it passed.
