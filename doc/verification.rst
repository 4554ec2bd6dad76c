=======================
Scarab-FGU Verification
=======================

1. Testbench
============

The top-level testbench ``fgu_tb`` (tb/fgu_tb.sv) holds one instance of
``fgu`` and plays the pick unit, the load-store unit and the ring master
around it. It is driven by test vectors and checks every output port in every
cycle. The vectors are written by a cycle-level model of the ports
(model/fgu_gen.c), which issues scenarios through the bit-exact operation
model (model/fgu_ops.c) and predicts each output from the specification
alone. The vectors are generated files and are committed with the model.
``make -C model`` writes them again.

The files are listed below.

========================  ==========================================================
File                      Content
========================  ==========================================================
tb/fgu_tb.sv              testbench, pick-unit and load-store rules, output checks
model/fgu_gen.c           port model, scenario generator, vector writer
model/fgu_ops.c           operation model shared with the model's own check
model/Makefile            builds the generator and writes the vectors
tests/cases/NAME.hex      vectors of the run ``+test=NAME``
========================  ==========================================================

1.1 Vectors and checks
----------------------

A cycle row holds the inputs of one ``clk`` cycle, the expected outputs and a
mask of the fields left open. Rows start at a rising ``clk`` edge. Inputs are
driven 20% into the cycle and outputs are compared 80% into it, so every
registered output is judged once per cycle. Fields are open only in the first
two rows after power-up. A ring row lists a packet ahead of the cycle row in
which it is sent, with its expected response. ``ring_clk`` has its first
rising edge at 5 ns, and ring inputs change on its falling edge, so the
generator knows which ring edge samples each packet and which ``clk`` rows
that edge falls between.

A counter read is expected as a range, because its snapshot can be up to
about 120 ns old. The range is the lowest and highest count that the model
holds over the rows that a snapshot of that read can come from. Where events
have stopped, the range has one value.

The testbench holds the pick unit and the load-store unit to their rules as
assertions. A consumer may not issue inside its producer's use latency, a
load may not meet a write of its register in flight, each bank must have one
free write cycle in 16, and a load may not wait more than 16 cycles. A rule
broken against a producer that is later killed or unfinished is allowed,
because that producer writes nothing. A watchdog fails a run that has not
ended 400 cycles and 50 ring cycles after its last row.

1.2 Generator checks
--------------------

The generator refuses to write vectors that break the same rules, that read a
register never written, or that issue an operation while its pipe disable is
changing. It also stops when a counter read would be made too soon after a
reset. An exact snapshot read (section 2.2) is refused when any counter it
reads moves within 3 rows of the snapshot load, and when no counter moves
between the load and the ring copy. Both refusals were seen to fire on a
changed copy of the generator.

2. Runs
=======

2.1 Run list
------------

Each run is named by its plusargs. The cycle counts below are those of the
current vectors.

=================  ======  =============================================================
Run                Cycles  Content
=================  ======  =============================================================
``test=pipes``     8497    every opcode and rounding mode, rounding and special tables of
                           add, subtract, multiply and compare, conversions, graphics edge
                           values, pixel products within 256 of zero, and operand sweeps of
                           the FP adder (alignment, cancellation, sticky, borrow, equal
                           magnitudes with the last fraction bit set)
``test=bypass``    3404    one producer of each pipe at every distance from its use latency
                           to the SRAM, into each operand, two producers of one register,
                           and the load bypass through LW2 and the SRAM
``test=loads``     1100    a pair held busy for 15 cycles, a load every cycle, loads against
                           a store, compare or unknown opcode at age 7, a load right after
                           the writer of its register, loads inside a kill window, killed
                           writers at age 6, and random traffic with 70% loads
``test=traps``     1117    every trap source with a window of killed writers, stores,
                           compares and traps, a restart at every distance from a killed
                           producer, a dependent chain of traps, every unknown opcode, and
                           integer conversions that must not trap
``test=config``    2091    each pipe disable and the clock-gate override written in
                           mid-traffic and read back
``test=ring``      6431    every ring address, forwarded packets and responses, packets in
                           consecutive ring cycles, all sixteen event codes, the counter
                           clear, and an exact snapshot read
``test=resets``    2475    the first ring packet after power-up and one presented a cycle
                           early, core reset alone in mid-traffic for 1, 3 and 9 cycles with
                           the first pick and load at E2, an exact snapshot read after a core
                           reset, and ring reset alone in mid-traffic with the first packet
                           at R2
``test=workload``  4629    4200 cycles of sustained four-thread traffic at one issue per
                           cycle with 30% loads, with all four counters counting the whole
                           run. It prints ``FIGURE ops_per_kcycle`` and
                           ``FIGURE issue_to_completion_cycles`` and gives the activity for
                           power.
=================  ======  =============================================================

2.2 Exact snapshot read
-----------------------

The snapshot count restarts at each core reset, so the generator knows the
row of every snapshot load (specification section 7.3). Events stop at least
12 rows before a load and start again 4 rows after it, for six rows, before
the ring side copies the snapshot 20 to 30 ns after the load. The counters are
then read between 45 and 85 ns after the load, which is after that copy and
before the next, and each read must return the count as of the load exactly.
A copy of the live count would include the later events. ``test=ring`` makes
this read after power-up with four counters, and ``test=resets`` makes it
after a core reset in mid-traffic.

2.3 Long count
--------------

In ``test=workload`` counters 0 to 3 count operations accepted, ``clk``
cycles, completions and ``clk`` cycles (EVSEL 0x1312). Each passes 4096, so
the carry into bit 12 of every incrementer is exercised. The counts of
operations and completions (4200 each) are expected exactly. The cycle counts
are expected within 4290 to 4316, because the enable reaches ``clk`` a few
cycles after the ring write at each end.

3. Results
==========

The last runs were made with the following commands, the second one with
another draw of mutants.

.. code-block:: sh

   signoff run signoff/fgu.toml --only lock,design,bench,coverage,mutants --out build/signoff-mut -j 4
   signoff run signoff/fgu.toml --only lock,design,bench,coverage,mutants --out build/signoff-mut-seed2 --seed 2 -j 4

Both ended in SIGNOFF PARTIAL (the groups left out by ``--only``) with every
group run passing. Their figures are as follows.

=================================  ==========================  ===============  =============
Figure                             Draw 1 (default seed)       Draw 2 (seed 2)  Bar
=================================  ==========================  ===============  =============
Runs passing                       8 of 8                      8 of 8           8 of 8
Simulation time, all runs          0.49 s                      0.52 s           under 40 s
Lines covered                      99.8% (549 of 550)          99.8%            90%
Branches covered                   99.7% (317 of 318)          99.7%            90%
Mutants caught, all modules        27 of 30 (1 more proved     29 of 30         85%
                                   equivalent)
Mutants caught, control logic      18 of 20                    20 of 20         70%
``bench_ops_per_kcycle``           1000                        1000             at least 1000
``bench_issue_to_completion``      8 cycles                    8 cycles         at most 9
=================================  ==========================  ===============  =============

The line and branch left uncovered are the else arm of the constant function
``counters_for`` in rtl/fgu_fmul_tree.v, which is evaluated at elaboration
only.

4. Survivors and Weaknesses
===========================

4.1 Mutants
-----------

The mutants that survived a draw, or survived it before the tests above were
added, are listed below with their outcome. A mutant is named by its draw and
its number in that draw.

======  ==================================  ============  ===============================================
Mutant  Change                              Outcome       Reason
======  ==================================  ============  ===============================================
1: 1    rtl/fgu_fadd_compare.v:31,          not           The compare changes only when the two
        ``u_magnitude_compare.a[0]`` stuck  observable    magnitudes are equal with bit 0 set. A binary32
        at 0                                              fraction sits at bits 51:29, so only binary64
                                                          operands reach it. The operand order then swaps
                                                          between two identical operands. Exact
                                                          cancellation takes its sign from the rounding
                                                          mode, an effective addition has equal signs,
                                                          and a compare decides equality first. The
                                                          equal-magnitude cases in ``test=pipes`` pass on
                                                          the design and on this mutant.
1: 2    rtl/fgu_prefix_adder.v:39, counter  caught        The carry into bit 12 is forced whenever bits
        1 incrementer                       (workload)    11:4 are ones, first at the 4081st count.
1: 93   rtl/fgu_counters.v:114,             caught        The exact snapshot read (section 2.2).
        ``snapshot_load`` inverted          (ring,
                                            resets)
1: 30   rtl/fgu_prefix_adder.v:39, counter  survives      The carry into bit 26 is lost. It shows only
        2 incrementer                                     after 2^26 counts (section 4.2).
1: 107  rtl/fgu_ring.v:102, load of         survives      The held high half differs only when counter
        ``ring_high_hold`` inverted                       bits 47:32 change, after 2^32 counts.
1: 19   rtl/fgu_clock_gate.v:12, enable of  power only    H6 is read by W1 and by the bypass only for the
        ``u_gate_h6`` stuck at 1                          operation it was loaded for, so the extra loads
                                                          are never used.
1: 95   rtl/fgu_regfile.v:156, ``h6_load``  power only    As mutant 19.
        stuck at 1
2: 6    rtl/fgu_prefix_adder.v:37, lane 2   caught        Only negative products from -128 to -1 carry
        rounding adder                      (pipes)       into lane bit 15 here, 575 of the 2^24 operand
                                                          pairs, which random operands miss. The pixel
                                                          products within 256 of zero reach it.
2: 21   rtl/fgu_clock_gate.v:12, write      power only    The macro writes only when ``wen_in`` is high,
        gate of SRAM A0 stuck at 1                        so the extra clock edges change nothing.
======  ==================================  ============  ===============================================

4.2 Weaknesses
--------------

The following parts of the design cannot be reached by a bounded run.

==============================  ==============================================================
Part                            Reason
==============================  ==============================================================
Counter bits 13 to 47 and the   The longest count in any run is 4,316. A counter can only
carries into them               count up from 0, at most once per cycle, since the clear returns
                                it to 0 and the wrap is at 2^48. The carry into bit k first acts
                                after 2^k counts. Bit 26 needs 67,108,864 cycles (79 ms of
                                ``clk``), about 20 minutes at the measured 55,000 cycles per
                                second.
CNTk_HI and the held high       Bits 47:32 are 0 in every run, so a fault that only changes the
halves                          held high half stays hidden. They become non-zero after 2^32
                                counts (5.1 s of ``clk``).
Clock-gate enables              A gate that opens too often loads registers whose contents are
                                not read. Only power analysis of ``test=workload`` shows it.
==============================  ==============================================================

5. Not Run
==========

Only the RTL runs were made. The gate-level runs of the same eight runs, on
the synthesized netlist and on the final netlist, need those netlists from
the flow and were not run. No run checks the scan chains or four-state
values after reset, which the project's own scripts cover.
