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

=============================  ==========================================================
File                           Content
=============================  ==========================================================
tb/fgu_tb.sv                   testbench, pick-unit and load-store rules, output checks
model/fgu_gen.c                port model, scenario generator, vector writer
model/fgu_ops.c                operation model shared with the model's own check
model/Makefile                 builds the generator and writes the vectors
tests/cases/NAME.hex           vectors of the run ``+test=NAME``
tb/fgu_whitebox_tb.sv          white-box testbench: counter preload and clock-gate enables
tests/cases/whitebox_NAME.sed  bad inputs of the white-box testbench
=============================  ==========================================================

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

1.3 White-box testbench
-----------------------

The testbench above sees the design only at its ports, as sign-off requires.
Sign-off's design check fails a testbench that names a signal inside ``dut``,
and its mutant and gate-level runs simulate flattened netlists in which the
RTL's hierarchical names do not exist. Two parts of the design show nothing
at the ports within a run of sign-off's length (section 4.2), so a second
testbench, ``fgu_whitebox_tb`` (tb/fgu_whitebox_tb.sv), reaches inside the RTL
for them. It places counts directly into the counter registers, and it reads
the enable pin of every clock-gate cell.

It runs in Icarus on the RTL with the kit's Verilog model of
``ICGx1_ASAP7_75t_R``, as the four-state simulation does, and it stands outside
sign-off. Its runs therefore count in neither the coverage nor the mutant
figures of section 3.1. It drives the ports itself instead of reading vectors,
keeps the pick-unit and load-store rules by construction, and checks that every
accepted operation completes 8 cycles after issue. A run ends with ``PASS
whitebox``, or at the first miss with ``FAIL whitebox`` and a non-zero exit.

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

The white-box testbench (section 1.3) has two runs of its own, which are not
among sign-off's runs.

=================  ======  =============================================================
Run                Cycles  Content
=================  ======  =============================================================
``test=counters``  7228    counter preloads below every carry into bits 13 to 48, and the
                           held high half across the carry into bit 32 (section 2.4)
``test=gates``     591     every clock-gate enable against its rule, in every cycle
                           (section 2.5)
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

2.4 Counter preload
-------------------

In ``test=counters`` of the white-box testbench all four counters count
accepted loads (EVSEL 0x9999, CNTEN 0xF). For each k from 13 to 48 the
counters are set to 2^k - 1, 2^k - 3, 2^k - 5 and 2^k - 7, in mid-cycle with no
event pending. Eight loads are then accepted at the ports, so every counter
crosses 2^k, and at k = 48 it wraps to a small count. After 68 idle cycles and
four ring cycles the last snapshot has reached the ring side. CNTk_LO and then
CNTk_HI of every counter are read, and each must return the preload plus 8
exactly. Each crossing from 2^k - 1 needs the carry out of every bit below k,
so the run exercises the carry into every bit from 13 to 47 of all four
incrementers, and the change of bits 47:32 at k = 32 and above. The workload
reaches the carries up to bit 12 (section 2.3).

The held high half is tested at the carry into bit 32. The counters are set to
0x1234_FFFF_FFFC, 0x5678_FFFF_FFFD, 0x9ABC_FFFF_FFFE and 0xDEF0_FFFF_FFFF, and
their low halves are read. Eight loads then carry every counter into bit 32.
After the next snapshot the high halves are read with no low read between, and
each must return the high half held at its own low read (0x1234 to 0xDEF0), not
the new one. A low and a high read of each counter then return the new count.

2.5 Clock-gate enables
----------------------

``test=gates`` of the white-box testbench compares the enable pin (ENA) of
every ``ICGx1_ASAP7_75t_R`` in every cycle with the rule of specification
section 10.1. The testbench follows the age, pipe and thread of every
operation from the pick ports. An operation runs in its pipe when its opcode
is known and its pipe is not disabled. A killed operation keeps its valid bits
and still runs, while an unknown opcode or an operation of a disabled pipe runs
in no pipe. A pipe gate must be open exactly when its rule holds or the
override is set. The macro gates do not take the override. They follow the
read and write enables, which also depend on the bypass, so a macro gate may
open only when its rule holds.

The gates and their rules are as follows. Age 2 is the R stage.

==========================================  ===================  ================================================
Gate instance                               Registers            Open when
==========================================  ===================  ================================================
``u_bypass.u_gate_ga``, ``_gm``, ``_fa``,   operand registers    an operation of that pipe is at age 2
``_fm``, ``_st``
``u_gmul.u_gate_x2``, ``u_gate_x3``         GM X2, X3            a GM operation is at age 3, 4
``u_fadd.u_x2_gate``, ``u_x3_gate``         FA X2, X3            an FA operation is at age 3, 4
``u_fmul.u_x2_gate``, ``u_x3_gate``,        FM X2 to X4          an FM operation is at age 3, 4, 5
``u_x4_gate``
``u_regfile.u_gate_lw1``, ``u_gate_lw2``    LW1, LW2             a load is accepted in this cycle, in the last one
``u_regfile.u_gate_h4``, ``u_gate_h5``      H4, H5               a GA operation or a store is at age 3, 4
``u_regfile.u_gate_h6``                     H6                   a GA, GM or FA operation or a store is at age 5
``u_regfile.u_gate_w1``, ``u_gate_w2``      W1, W2               an operation of any pipe is at age 6, 7
``u_complete.u_gate_st``                    W2 store data        a store is at age 7
``u_sram_*.u_read_gate`` (6)                macro read clock     only if the operation at age 1 belongs to the
                                                                 bank and reads through the copy (A rs1, B rs2,
                                                                 C rd)
``u_sram_*.u_write_gate`` (6)               macro write clock    only if a register-writing operation of the bank
                                                                 is at age 7, or a load for the bank was accepted
                                                                 in the last cycle
==========================================  ===================  ================================================

The run loads registers 1 to 3 and 16 of every thread and then issues each
pipe's operations one at a time between idle cycles, one operation a cycle in
all four threads with loads between, operations killed behind an unknown
opcode, operations of a disabled FM pipe and of disabled GA, GM and FA pipes,
and operations with the override set. The pipe gates are not judged while a
CTRL write crosses to ``clk``. Every gate must be seen open at least once, or
the run fails.

3. Results
==========

3.1 Sign-off runs
-----------------

The testbench runs, coverage and two draws of mutants were made on the RTL at
its freeze (commit 957242c) with the following commands. The second uses
another draw of mutants.

.. code-block:: sh

   signoff run signoff/fgu.toml --only lock,design,bench,coverage,mutants --out build/tb-work/draw1 -j 3
   signoff run signoff/fgu.toml --only lock,design,bench,coverage,mutants --out build/tb-work/draw2 --seed 2 -j 3

Both ended in SIGNOFF PARTIAL (the groups left out by ``--only``) with every
group run passing. Their figures are as follows.

=================================  ========================  ========================  =============
Figure                             Draw 1 (default seed)     Draw 2 (seed 2)           Bar
=================================  ========================  ========================  =============
Runs passing                       8 of 8                    8 of 8                    8 of 8
Simulation time, all runs          0.36 s                    0.37 s                    under 40 s
Lines covered                      99.8% (553 of 554)        99.8% (553 of 554)        90%
Branches covered                   99.7% (305 of 306)        99.7% (305 of 306)        90%
Mutants caught, all modules        27 of 30 (1 more proved   29 of 30                  85%
                                   equivalent)
Mutants caught, control logic      18 of 20                  20 of 20                  70%
``bench_ops_per_kcycle``           1000                      1000                      at least 1000
``bench_issue_to_completion``      8 cycles                  8 cycles                  at most 9
=================================  ========================  ========================  =============

The line and branch left uncovered are the else arm of the constant function
``counters_for`` in rtl/fgu_fmul_tree.v, which is evaluated at elaboration
only.

3.2 White-box runs
------------------

The white-box testbench was built and run on the same RTL with the following
commands.

.. code-block:: sh

   iverilog -g2012 -s fgu_whitebox_tb -o build/tb-work/wb-final/whitebox.vvp tb/fgu_whitebox_tb.sv rtl/*.v \
       rtl/macros/fakeregfile_64x64.v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
   vvp -n build/tb-work/wb-final/whitebox.vvp +test=counters
   vvp -n build/tb-work/wb-final/whitebox.vvp +test=gates

Both runs passed, as follows.

==================  ======  =========================================  =========  ======
Run                 Cycles  Checked                                    Wall time  Result
==================  ======  =========================================  =========  ======
``test=counters``   7228    306 ring responses                         3.4 s      PASS
``test=gates``      591     15,712 gate enables, 5 ring responses      5.5 s      PASS
==================  ======  =========================================  =========  ======

Each bad input below was applied by sed to a copy of one RTL file, outside the
repository, and the testbench was built with that copy in place of the file.
Every run failed at its first miss, with the message shown.

==============================  ===============  ========================  ==================================================
Bad input                       File             Run                       First miss
==============================  ===============  ========================  ==================================================
whitebox_counter_carry.sed      fgu_counters.v   ``test=counters``         carry into bit 22: CNT2_LO read 0x00000003,
                                                                           expected 0x00400003
whitebox_high_hold.sed          fgu_ring.v       ``test=counters``         high halves held across the carry into bit 32:
                                                                           CNT0_HI read 0x1235, expected 0x1234
whitebox_h6_enable.sed          fgu_regfile.v    ``test=gates``            ``u_gate_h6`` enable is 1, the rule gives 0
whitebox_h6_load.sed            fgu_regfile.v    ``test=gates``            ``u_gate_h6`` enable is 1, the rule gives 0
whitebox_write_gate.sed         fgu_rf_sram.v    ``test=gates``            ``u_sram_a0`` write enable is 1 with no access
==============================  ===============  ========================  ==================================================

4. Survivors and Weaknesses
===========================

4.1 Mutants
-----------

The mutants that survived the draws of section 3.1 are listed below. A mutant
is named by its draw and its number in that draw. The column White-box names
the bad input of section 3.2 that makes the same change, and which the
white-box testbench catches.

=======  ======================================  ==========================  ============================================
Mutant   Change                                  White-box                   Reason it is not seen at the ports
=======  ======================================  ==========================  ============================================
1: 1     rtl/fgu_fadd_compare.v:31,              none                        The compare changes only when the two
         ``u_magnitude_compare.a[0]`` stuck                                  magnitudes are equal with bit 0 set. A
         at 0                                                                binary32 fraction sits at bits 51:29, so
                                                                             only binary64 operands reach it. The
                                                                             operand order then swaps between two
                                                                             identical magnitudes. Exact cancellation
                                                                             takes its sign from the rounding mode, an
                                                                             effective addition has equal signs, and a
                                                                             compare decides equality first. The
                                                                             equal-magnitude cases of ``test=pipes``
                                                                             pass with this mutant in draw 1.
1: 19    rtl/fgu_clock_gate.v:12, ENA of         whitebox_h6_enable.sed      H6 is read by W1 and by the bypass only for
         ``u_regfile.u_gate_h6`` stuck at 1      (``test=gates``)            the operation it was loaded for, so the
                                                                             extra loads are never used. Power only.
1: 95    rtl/fgu_regfile.v:156, ``h6_load``      whitebox_h6_load.sed        As mutant 1: 19.
         stuck at 1                              (``test=gates``)
1: 30    rtl/fgu_prefix_adder.v:39, counter 2    whitebox_counter_carry.sed  The prefix term of bits 21:18
         incrementer, ``group_propagate[213]``   (``test=counters``)         (``group_propagate[2][21]``) stuck at 0
         stuck at 0                                                          drops the carries into bits 22, 26 and every
                                                                             fourth bit to 46. The first shows after 2^22
                                                                             counts (section 4.2).
1: 107   rtl/fgu_ring.v:102, load of             whitebox_high_hold.sed      The hold then loads in every ring cycle but
         ``ring_high_hold`` inverted             (``test=counters``)         the low read of its counter. Bits 47:32 are
                                                                             0 in every run, so the hold returns 0 either
                                                                             way.
2: 21    rtl/fgu_clock_gate.v:12, ENA of         whitebox_write_gate.sed     The macro writes only when ``wen_in`` is
         ``u_sram_a0.u_write_gate`` stuck at 1   (``test=gates``), made in   high, so the extra clock edges change
                                                 all six copies              nothing. Power only.
=======  ======================================  ==========================  ============================================

Mutant 1: 3 was proved equivalent and replaced. Three mutants that survived
earlier draws were caught in these: 1: 2 (counter 1 incrementer) by
``test=workload``, 1: 93 (``snapshot_load`` inverted) by the exact snapshot
read of ``test=resets``, and 2: 6 (lane 2 rounding adder of GM) by the pixel
products within 256 of zero in ``test=pipes``.

4.2 Weaknesses
--------------

The following parts of the design cannot be reached at the ports by a bounded
run. The white-box runs cover part of them, outside sign-off.

==============================  ==============================================================
Part                            Reason
==============================  ==============================================================
Counter bits 13 to 47 and the   The longest count in any run of the sign-off testbench is
carries into them               4,316. A counter can only count up from 0, at most once per
                                cycle, since the clear returns it to 0 and the wrap is at 2^48,
                                so the carry into bit k first acts after 2^k counts. Bit 22
                                needs 4,194,304 cycles (4.9 ms of ``clk``), about 66 s at the
                                64,000 cycles per second of ``test=workload`` in draw 1, which
                                is more than sign-off allows all runs together (40 s).
                                ``test=counters`` checks every carry into bits 13 to 47 that
                                must rise. A prefix term stuck at 1 in those bits raises a
                                carry only when the bits below its group are all ones and the
                                group is not, and no run makes such a count.
CNTk_HI and the held high       Bits 47:32 are 0 in every run of the sign-off testbench, so a
halves                          fault that only changes the held high half stays hidden there.
                                They become non-zero after 2^32 counts (5.1 s of ``clk``).
                                ``test=counters`` checks the hold across the carry into bit
                                32.
Clock-gate enables              A gate that opens too often loads registers whose contents are
                                not read, so no port shows it. Within sign-off only the power
                                figure of ``test=workload`` would. ``test=gates`` checks every
                                enable against its rule.
Order of equal magnitudes in    Mutant 1: 1 changes no result, so no run can show it.
the FP adder
==============================  ==============================================================

The white-box runs count in neither the coverage nor the mutant figures of
sign-off, so the survivors of section 4.1 stay survivors there.

4.3 Equivalence of the netlist
------------------------------

Sign-off's ``rtl`` check proves the final netlist against the RTL point by
point. In the clean rebuilds of commits 957242c, 4dc2e15 and fe5fde1 it left
the lane-top carries ``gm_x2_mul_carry[15]``, ``[31]`` and ``[63]`` undecided
(and ``[47]`` in the seed 2 draw), because synthesis ties those four flops
low and the check's proof of the RTL side stops at 100 conflicts. It then
fell back on random runs, and the default draw reported 24 registers of
``u_gmul`` different in cycle 701, all of them registers whose next state
the same check proved equal. The seed 2 draw found none. Run again with
signoff 1.6d on the database of fe5fde1 (``--only rtl``), it left only
``[47]`` undecided and reported 45 registers different in cycle 147. Each
register it named is fed by flow clones of the GM operand registers, which
the netlist alone has. A proved register can only differ one cycle after
some other register does, and none was reported before, so the item was
held to be a fault of the command, and it stood in the pending list with
that reason.

On the netlists of runs final-3 (commit 3966983) and final-4 (commit
be5f5f8) the same signoff 1.6d left the four carries undecided and found no
difference in its 64 random runs of 20,000 cycles, so the check passed and
the pending row was removed.

A possible cause of the earlier differences has not been tested. The random
runs may start each flow clone of a GM operand register from a random state
of its own. The netlist of fe5fde1 holds 14 such clones, all of
``u_bypass.opa_r_gm`` bits (``opa_r_gm[1]_reg_clone1`` and the like). These
registers have no reset and load only through the clock gate
``u_bypass.u_gate_gm``. A clone and its original could then hold different
values until the first GM operation, or the first cycle of
``gate_override``, loads both. A test needs the states of a clone and its
original in the failing run. No command repeats that run, because the check
keeps no trace of its random runs and its command files repeat only the
export of the layout, the reading of both designs, the ABC proof and the
build of its simulator. The database of fe5fde1 is still in the build
cache, but the check reports only the registers and the cycle of each
difference, and a new run on that database cannot show those states.

The same kind of difference returned on the netlist of ECO 1 (runs/eco1.rst,
run eco1-main3): 27 registers of ``u_gmul`` in cycle 166, each of them
proved equal by the same check, on a netlist that keeps release 1.0's 11
clones of ``u_bypass.opa_r_gm`` unchanged. ``make clone-list`` now checks
that every flow clone takes its original's D net, ahead of repair buffers,
and a clock from the same gate or root, so a clone and its original hold
the same value from the first edge that loads them. With every next state
proved equal, only start states that differ can make the runs differ.

The suspected cause was then probed with the check itself on a copy of the
ECO database (``make eco1-rtl-probe``, scripts/rtl_clone_probe.tcl). In the
copy, every load of the 11 GM operand clones moves to its original's QN net,
so the clones feed no logic and the netlist's function is unchanged. The rtl
check passed on that copy with no difference in its 64 random runs, where it
had found 27 on the ECO database itself. The copy also leaves 7 fewer
registers to compare (3,395 against 3,402), so the draw is not exactly the
same, and the result supports the suspected cause without proving it. The
check's own random runs still cannot be repeated or traced.

The mechanism itself was then tested by a directed simulation of the final
netlist in Icarus with the kit's cell models (``make check-clone-start``,
scripts/clone_start_probe_tb.v, with the register names written by
scripts/clone_start_targets.py). The bench loads the 209 registers behind
``u_bypass.u_gate_gm``, the 11 clones among them, with one start state (a
PDIST opcode and three operands), resets the core, writes CTRL = 0x10 over
the ring and issues nothing. The override opens the x2 gate of ``u_gmul`` 10
cycles after the write begins, before any GM operation loads the operands,
so the x2 registers capture the x1 logic of the start state. With every
clone equal to its original, the distance pair sums to the byte distance of
the originals' values plus the accumulator bits (1015), as the RTL gives;
the target requires this. The bad case (``make check-clone-start-bad``)
starts the 11 clones inverted: the pair then sums to 981, the target's test
fails as it must, and 23 x2 registers differ from the first run,
``gm_x2_dist_carry[6]`` and ``gm_x2_dist_sum[5]`` among them, two of the
five registers that the rtl check names on the ECO netlist. The x2 valid bit
stays 0, and the outputs of the 100 cycles after the capture (each field
while its valid is high) are the same in both runs; the target compares
them. Both netlists, release 1.0's and ECO 1's, give the same result (runs
clone-start-1 and clone-start-2, runs/eco1.rst). The simulation shows that
clones that start apart from their originals give differences of the kind
reported; it does not show that the check's random runs start them apart,
which was not tested.

``scripts/check_gm_carry.py`` (``make check-gm-carry``) proves those four
points, and stood in for the item while it was open. It
proves with ``yosys sat`` that the four carries of the RTL are 0 for every
operand, which takes about a second, and finds the four flops of the
synthesized netlist on a TIELO net. Sign-off's ``equiv`` check proved the
final netlist equal to the synthesized one. The bad case adds 2^22 to the
correction row of the RTL in a copy, and the proof then fails.

5. Not Run
==========

The runs of section 3 were made on the RTL only. The whole sign-off run of
run final-4 (the clean rebuild of commit be5f5f8, with the RTL of section 3)
ran sign-off's ``gatesim`` check, which passed 16 of 16 items. It ran the
eight runs of section 2.1 on the synthesized netlist and on the final
netlist, each from three random starts and from all ones, with the kit's
cells taken from Liberty without delay and with ``scan_en`` held at 0. The
same run repeated the bench, coverage and mutants of section 3.1 with the
same figures. No gate-level run with delays was made, and timing rests on
static analysis alone.

The project's own scripts run in ``make checks``. The scan shift simulation
(scripts/scan_shift_tb.sv) runs the final netlist in Icarus with ``scan_en``
high, both clocks at 10 ns and both resets held, and shifts a pattern through
all eight chains, whose lengths and inversions are traced from the netlist
(scripts/scan_chains.py). Its bad input ties low the test enable of the first
multiplier stage's clock gate. The four-state simulation
(scripts/four_state_tb.v) runs the RTL in Icarus for 900 ns through both
resets, with loads, operations of every pipe, an unknown opcode and ring
packets. It fails when ``cmpl_*``, ``lsu_ld_ready``, ``lsu_st_*`` or
``ring_out_*`` is unknown after reset or a valid never rises. Its bad input removes the reset of
the ring control register. ``make check-four-state-netlist`` runs the same
testbench on the final netlist with the kit's cell models, and its bad input
ties the D pin of ``u_issue.w1_valid_reg`` to X. Both passed in run final-4, the scan shift through
8 chains in 624 shift cycles, and each failed on its bad input when ``make
checks-bad`` was run on the same database.

The white-box testbench runs on the RTL alone, because the hierarchical names
that it writes and reads do not exist in the flat netlists. Sign-off does not
run it. ``make check-whitebox`` runs both of its runs as part of ``make
checks``, and ``make check-whitebox-bad`` applies each bad input of section 3.2
to a copy of its RTL file and fails unless the run it names fails. It does not
check the clock gates in shift mode, which the scan shift covers.

6. Release 1.1
==============

6.1 Patched testbench and vectors
---------------------------------

Release 1.1 adds event codes 13 and 14 (specification, section 7.2). The
release 1.0 testbench, model and vectors stay as they are. The changes are
patches in eco/eco1/ (model.patch, tb.patch), which ``make eco1-src``
applies to copies under build/fgu_eco1/src/, and the patched generator
writes its vectors into build/fgu_eco1/tests/cases/. Those vectors are built
files and are not committed.

The patched model gives every operand that an opcode reads its source in the
operation's D stage, from the write valids that the producers of ages 2 to 7
hold in that cycle, as section 4.2 of the specification states. A load
accepted in the operation's own cycle to the same thread and register gives
LW2. A producer that matches inside its own use latency gives the operand no
source. A killed FA or FM producer still clears its write valid at its trap
age if it would trap, and the model decides that from the values it reads,
which are its own where each read operand comes from a live result past its
use latency, the SRAM or LW2. Codes 2 and 4 to 8 are counted three rows
after acceptance and codes 13 and 14 four rows after it, and a core reset
drops the events in flight. An event that the model cannot decide (a killed
producer whose operands it does not know, or a producer whose pipe's disable
is changing) counts as 0 or 1 and widens the expected range of the read; in
the nine runs no event is left open. A counter read's ring row also names
its counter, a related counter and an exact difference, and the patched
testbench fails when two counters read over the same events do not differ by
exactly that amount.

6.2 Run ``test=events``
-----------------------

The patched bench has a ninth run, ``test=events`` (23379 cycles). The
directed cases below and the core reset case run at four placements of
threads, registers and rows. At every placement each case runs alone, with
its codes selected before it starts, and all four counters are read once its
events have stopped. Counters 0 and 2 count one source code and counters 1
and 3 the other, swapped from case to case. At the first placement the cases
run as written and each starts 1 row after the last one ends. At the other
three, the threads of every case turn by 1, 2 and 3, its working registers
(18 to 31) turn among themselves by 5, 0 and 9 while the constants it reads
(0 to 17) stay, and each case starts 2, 3 and 4 rows after the last one
ends. At every placement the generator refuses a case whose model count
differs from the count that the case was built for. The cases, with the
counts of codes 13 and 14 at each placement, are as follows.

==================================================================  ========  ========
Case                                                                Code 13   Code 14
==================================================================  ========  ========
GA producer read at distances 1 to 8                                6         0
GM producer, distances 3 to 8                                       4         0
FA producer, distances 3 to 8                                       4         0
FM producer, distances 4 to 8                                       3         0
PDIST with all three operands bypassed (FM, FA and GA results)      1         0
LW2 with an FM result, LW2 alone, LW2 in both operands, PDIST rs1   1         4
from LW2
Unread fields matching producers (unary rs1 on a GA result and on   0         0
LW2, STORE rs1 and rs2, compare rd, FMUL8X16 rd)
Unknown opcode whose fields match a GA result and LW2               0         0
Unknown opcode over an older GA producer, whose killed readers      2         0
take the GA result
Killed producers and readers around the kill window                 4         0
Trapping FA producer at distances 3 to 6                            2         0
Trapping FM producer at distances 4 to 7                            2         0
Trapping FA producer at distances 1 to 3 (no source at 1 and 2)     1         0
Trapping FM producer at distances 1 to 4 (no source at 1 to 3)      1         0
Killed FA producer that would trap, distances 3 to 5 (its trap      2         0
clears it at age 6)
The same producer without a trap (chosen up to the window's row)    3         0
Disabled GM producer (never chosen) and disabled GM reader          1         0
(counted)
==================================================================  ========  ========

The core reset case ends each placement, with its thread and registers
turned as the cases' are: source events in flight when ``rst_n`` falls are
dropped, the first pick, at E2, reads the first load after the reset from
LW2, and the next pick reads its GA result (one event of each code).

Two more phases follow. Operations across the fall of the counter clear each
read their thread's result from distance 4 and the load of their own row,
with codes 13, 2, 14 and 4 on the four counters. The row in which the clear
falls in ``clk`` is known only to about 13 rows, so the counts are ranges,
and the testbench checks that the code 13 count exceeds the code 2 count,
and the code 14 count the code 4 count, by exactly one. This phase runs at
the four placements: at the first the codes are on counters 0 to 3 in that
order, at the others on counters turned by 1, 2 and 3, so each of the four
codes is counted across the clear on each counter; the threads and
registers turn as the cases' do, and the clear is written 0 to 3 rows later
in the stream. Random traffic with traps and reads of LW2 is then read in
mid-traffic and exactly. The ring test of the patched bench also reads codes
13 and 14 in its third counter phase.

Three of the other runs count codes 13 and 14 too. In the patched bench,
``test=bypass``, ``test=loads`` and ``test=traps`` select codes 13 and 14
on the four counters (13 on counters 0 and 2 and 14 on 1 and 3, the other
way round in ``test=loads``) right after the power-up reset, and read all
four counters, both halves, once their last operation has completed. The
generator refuses a run whose code 13 counts are zero, and its code 14
counts too in ``test=bypass`` and ``test=loads``; ``test=traps`` reads no
operand from LW2, so its code 14 counts must be zero. ``test=loads`` gains
one section for this: on every thread, operations that read a load accepted
in their own row, so from LW2, through rs1, rs2, both, the rd of STORE, the
rs1 of PDIST and the rs2 of FSTOD. The counts are exact: 549 and 18 in
``test=bypass``, 43 and 24 in ``test=loads``, 117 and 0 in ``test=traps``
(codes 13 and 14). ``test=pipes``, ``test=config``, ``test=resets`` and
``test=workload`` select no source code.

6.3 Results
-----------

The patched bench was first run on the patched RTL with
``signoff run signoff/fgu_eco1.toml --only lock,design,bench,coverage,mutants``.
All nine runs passed, in 0.42 s together. Lines were covered to 99.8% (555 of
556) and branches to 99.7% (305 of 306), the one miss being the else arm of
``counters_for`` as in release 1.0. Mutants were caught 27 of 30 (one more
proved equivalent) and 18 of 20 in control logic, with the same five
survivors as the release 1.0 draw (section 4.1).

The model then followed section 4.2 (section 6.1), and
``test=events`` gained the last four cases of section 6.2 (run
events-exact-3, ``--only bench,coverage,mutants,gatesim``). The vectors of
``test=ring`` changed in two counter reads, whose ranges of 3 became exact
values, and those of the other runs except ``test=events`` did not change.
All nine runs passed on the patched RTL (0.44 s together), and all 18 items
of ``gatesim`` on the patched netlist and on the final netlist of the ECO
database. Coverage and mutants gave the figures above, with the same five
survivors. Two more wrong copies of the model failed on the patched RTL: one
that takes a producer inside its use latency as the source failed
``test=events`` at row 3881 and ``test=ring`` at row 4980, and one in which
a killed FA producer never traps failed ``test=events`` at row 4463. The
clean ``make signoff`` of run final-9 then passed bench (13 of 13),
coverage, mutants and gatesim (18 of 18) on these vectors in the ECO
configuration's whole sign-off run.

The directed cases then ran at four placements (section 6.2, run
events-exact-4, ``--only bench,coverage,mutants,gatesim``). Only the
vectors of ``test=events`` changed, from 6440 to 8685 cycles; the generator
held every case to its counts at every placement. All nine runs passed on
the patched RTL, all 18 items of ``gatesim`` passed on both netlists, and
coverage (99.8% and 99.7%) and mutants (27 of 30 and 18 of 20, the same five
survivors) did not change. The two wrong copies of the model above, made
again from the new generator, failed at the same rows (run model-bad-6). A
third copy, which takes a producer inside its use latency as the source only
at the three later placements and reads their counters without holding the
cases to their counts, failed ``test=events`` at row 5827, the read at the
end of the second placement (the wrong model expected 0x3C, the RTL gave
0x37), which shows that those reads are compared. The clean ``make signoff`` of run final-10 then
passed bench (13 of 13), coverage, mutants and gatesim (18 of 18) on these
vectors in the ECO configuration's whole sign-off run.

The counters were then read after every case at all four placements, and the
core reset case ran at each of them (section 6.2, run events-read-1,
``--only lock,design,bench,coverage,mutants,gatesim``). Only the vectors of
``test=events`` changed, from 8685 to 22358 cycles and from 181 to 538 ring
responses; the patched testbench holds 32768 vector words, where it held
16384, and fails vectors that fill them without an end word. All nine runs
passed on the patched RTL, all 18 items of ``gatesim`` passed on both
netlists, and coverage (99.8% and 99.7%) and mutants (27 of 30 and 18 of 20,
the same five survivors) did not change. A wrong copy of the generator that
counts one code 13 event of the FA producer case in the GA producer case
instead, at the three later placements only, failed ``test=events`` at row
5676, the read after the GA producer case of the second placement (expected
8, the RTL gave 7); the same wrong copy of the generator before this change,
which read those placements at their ends, wrote vectors byte-identical to
the right ones, which passed (run model-bad-7, on a bench built by
``check-bench-end-bad`` from the same testbench and RTL, which passed both
right vector files). ``make -f eco/eco1/checks.mk check-bench-end-bad``
builds that bench, passes ``test=loads`` on it, and fails 32768 words of
``test=pipes`` vectors with no end word at load (run bench-end-1).

The counter clear phase then ran at all four placements, its codes on
counters turned by the placement (section 6.2, run events-clear-1,
``--only lock,design,bench,coverage,mutants,gatesim``). Only the vectors of
``test=events`` changed, from 22358 to 23379 cycles and from 538 to 565
ring responses. All nine runs passed on the patched RTL, all 18 items of
``gatesim`` passed on both netlists, and coverage (99.8% and 99.7%) and
mutants (27 of 30 and 18 of 20, the same five survivors) did not change. A
wrong copy of the generator that relates each source code's read to
counters 1 and 3 at every placement, as at the first, failed
``test=events`` at row 22327, in the clear phase of the third placement
(counter 2 read as counter 1 plus 0, expected plus 1), and the right vectors
passed on the same bench (run model-bad-8), which shows that the testbench
compares the reads of the turned counters. The clean ``make signoff`` of run
final-13 then passed bench (13 of 13), coverage, mutants and gatesim (18 of
18) on these vectors in the ECO configuration's whole sign-off run.

``test=bypass``, ``test=loads`` and ``test=traps`` then counted codes 13
and 14 over their whole runs (section 6.2, run sources-1, ``--only
lock,design,bench,coverage,mutants,gatesim``). Their vectors changed, from
3404, 1100 and 1117 cycles to 3727, 1576 and 1440, and those of the other
six runs did not. All nine runs passed on the patched RTL, all 18 items of
``gatesim`` passed on both netlists, and coverage (99.8% and 99.7%) and
mutants (27 of 30 and 18 of 20, the same five survivors) did not change.
Built against the release 1.0 RTL, the patched bench failed all three at
their first counter read (run sources-bad-1: rows 3631, 1484 and 1344,
expected 0x225, 0x18 and 0x75, got 0). The clean ``make signoff`` of run
final-14 then passed bench (13 of 13), coverage, mutants and gatesim (18 of
18) on these vectors in the ECO configuration's whole sign-off run.

Built against the release 1.0 RTL, which counts nothing under codes 13 and
14, the patched bench failed ``test=events`` at its first read
(``ring response of row 412: expected 22400000006 (data up to 00000006) got
22400000000``) and ``test=ring`` at row 4980. Its other seven runs passed
there, which shows that the counting edges of codes 2 and 4 to 8 match the
release 1.0 RTL. Four deliberately wrong copies of the model wrote
``test=events`` vectors that failed on the patched RTL: codes 13 and 14
counted at c+3, events kept through a core reset, a kill window that clears
one row late, and an FA trap that clears at age 7.

The ECO configuration's whole sign-off run (run eco1-main3) ran the nine
runs on the patched netlist of ``files.synth`` and on the final netlist of
the ECO database, each from three random starts and from all ones, and all
18 items of ``gatesim`` passed. Its ``equiv`` check proved the ECO database
equal to the patched netlist. Its ``rtl`` check is open on its random runs
(section 4.3). ``make eco1-checks`` ran the scan shift through all eight
chains of the ECO netlist (chain 5 now 426 flops, 626 shift cycles), and
the four-state and white-box runs of the patched RTL, and all passed. Run
final-8 also ran the GM clone start-state simulation (section 4.3) on the
ECO netlist, where it passed, and ``make -k -f eco/eco1/checks.mk
checks-bad`` then caught every bad input on the ECO database and the
patched RTL (run bad-8, runs/eco1.rst), as it did again with the end-word
case added (run bad-12, on the databases of final-12, and run bad-13, on
those of final-13).

6.4 Open points
---------------

The model decides whether a killed FA or FM producer would trap only when it
knows every operand the producer reads. Over the nine runs it decides 413
such producers (51 of them trap) and leaves 20 undecided, none of which
leaves an event open (run model-count-2, and runs model-count-3 to
model-count-5 on the vectors of events-read-1, events-clear-1 and
sources-1); in a later test one may, and its read is then judged as a
range. Codes 13 and 14 are not counted in ``test=pipes``,
``test=config``, ``test=resets`` and ``test=workload``, and code 14 is zero
in ``test=traps``, which reads no operand from LW2.
7. Release 1.2
==============

7.1 Patched model and vectors
-----------------------------

Release 1.2 takes the core reset out of the bank write enables and the
snapshot load (specification, sections 9.1 and 9.2). The patches in eco/eco2/
(model.patch, tb.patch) apply after those of ECO 1 to copies under
build/fgu_eco2/src/, and the patched generator writes its vectors into
build/fgu_eco2/tests/cases/. The model lands the register writes due at the
end of the first row of a core reset, of the age-7 operation and of LW1, and
then flushes the pipeline as before. Of the nine vector files only
``test=resets`` changes, since its three mid-traffic core resets now keep
those writes and its later random traffic follows from them. The bench built
on the release 1.1 RTL fails it at row 737, an operation that reads a
register written at the first edge of a reset (run resets-bad-1), and passes
the other eight.

7.2 Reset race run
------------------

A zero-delay simulation delivers the fall of ``rst_n`` to every capture point
at once, so the race between the clock arrivals of the copies and the reset is
made in the white-box testbench. ``test=reset_race`` compiles with
tb/fgu_skew_icg.v, a model of ``ICGx1_ASAP7_75t_R`` with the kit cell's
function, in place of the kit's cell file. For the one instance that the
testbench names, the model's clock is ``clk`` delayed by a period less 40 ps,
so that gate's edges come 40 ps early. An early gate models the skew without
letting the flops' next enable into its latch, which a late gate would do in
zero delay. ``rst_n`` then falls 20 ps before the ``clk`` edge at which a
write is due.

The run has the cases below. In each, the testbench first checks that the
write is due, that the early copy has written and the others have not, and
then that all three copies hold the new word after the edge. After the reset
ends, the first picks read the register as rs1 and rs2 (FOR) and as rd
(STORE, on ``lsu_st_data``), and a second write due one edge later must not
land.

======  ===============  =================  ==========
Thread  Bank, address    Write at the edge  Early copy
======  ===============  =================  ==========
0       0, 3             W1 (FOR)           A
1       0, 35            LW1                B
2       1, 3             W1 (FOR)           C
3       1, 35            LW1                A
======  ===============  =================  ==========

A fifth case preloads the counters and drops ``rst_n`` in the cycle that ends
with ``snapshot_timer[5:0]`` at 63. The counters must read 0 after that edge,
which shows that the reset reached it, and the snapshot must hold the counts
from before it.

``make -f eco/eco2/checks.mk check-reset-race`` runs it on the patched RTL,
and ``check-reset-race-bad`` on two bad copies, each with the reset put back
into one enable by a sed script in tests/cases/. Both are part of ``make
eco2-checks`` and of CI.

7.3 Results
-----------

In run race-1 the race run passed 40 of 40 checks on the release 1.2 RTL. The
copy with the reset in the write enables failed 16 of them, the first at
thread 0 register 3 with copy A early, where copies B0 and C0 kept the old
word. The copy with the reset in the snapshot load failed the 4 snapshot
words, which kept the snapshot before. Sign-off of the ECO database (run
eco2-3) passed bench 13 of 13, coverage 99.8% of lines and 99.7% of branches,
gatesim 18 of 18 and mutants 27 of 30 and 18 of 20, with the five survivors of
section 4.1.

7.4 Open points
---------------

The race run is a zero-delay simulation of the RTL with one gate early at a
time. It does not model skew between a write gate and its macro's
``wen_in``, or among the 192 snapshot flops, so a partly loaded snapshot is
not shown, and it does not run on the netlists, whose hierarchical names it
would need. The rs1 and rs2 results are read from copy A only. A fall that
reaches some valid bits after their capture at the first edge, which section
9.2 of the specification covers, is not made in this run; release 1.3's run
makes it at the snapshot timer, a counter and LW1 valid (section 8.2). On the
release 1.1 RTL the run fails even without
the early gate, because in zero delay no copy writes at the first edge of the
reset, so the disagreement between copies is shown by the early gate but the
verdict does not rest on it alone.

8. Release 1.3
==============

8.1 Patched model and vectors
-----------------------------

Release 1.3 clears the counters and the snapshot timer from ``rst_q``, a flop
copy of the synchronized core reset, and enables the LW1 data gate with
``lsu_ld_valid`` alone (specification, sections 5.1, 7.3, 9.1 and 9.2). The
patches in eco/eco3/ apply after those of ECO 1 and ECO 2 to copies under
build/fgu_eco3/src/, and the patched generator writes its vectors into
build/fgu_eco3/tests/cases/. The model counts the events whose counting edge
ends the first row of a core reset and clears the counters from the second
row, and its snapshot count is 0 in the second row after the reset, so the
first load after a reset comes one row later. Of the nine vector files,
``test=resets`` and ``test=ring`` change, each by one idle row that an exact
snapshot read places one row later; the other seven are byte-identical to
release 1.2's.

8.2 Late reset cases
--------------------

The reset reaches the synchronous clears through paths that are not timed,
so at the first edge after the fall some flops can capture before it arrives.
A zero-delay simulation delivers it to all at once, so ``test=reset_race``
gains two cases in which the testbench gives the named flops, just after the
edge, the values they would have taken with the reset low, read before the
edge:

- Counter 0 counts ``clk`` cycles (code 1) and is set to 319 in the cycle
  that ends with the snapshot timer going from 126 to 127. ``rst_n`` falls 20
  ps before that edge, and the timer and bits 7:0 of counter 0 miss the
  reset. After five cycles of reset, the snapshot must hold the one loaded
  before the fall or the count after the edge (305 or 320 in this case), and
  so must the CNT0_LO read on the ring about 30 ns after the release.
- Register 7 of thread 0 holds an old word, and the last load wrote register
  8, so LW1's data register holds that load's data. A load of a new word to
  register 7 is presented in the cycle of the fall, and LW1 valid misses the
  reset. After the reset every copy of register 7 must hold the old word or
  the new one.

The fifth case of section 7.2 now checks that the counters are 0 after the
second edge after the fall, not the first. ``make -f eco/eco3/checks.mk
check-reset-race`` runs the whole race run on the patched RTL, and
``check-reset-race-bad`` on four bad copies, made by sed scripts in
tests/cases/: the reset back in the write enables and in the snapshot load
(as for release 1.2), the counters and timer cleared by ``rst`` again
(reset_race_counter_clear.sed), and the LW1 data gate enabled by the load
acceptance again (reset_race_lw1_gate.sed). Each must fail on its own check.
Both targets are part of ``make eco3-checks`` and of CI.

8.3 Results
-----------

In run race-2 the race run passed 45 of 45 checks on the release 1.3 RTL: the
snapshot of counter 0 held 320, the count after the edge, and every copy of
register 7 the new word. The same testbench on the release 1.2 RTL failed 5 of
them (run race12-1): the snapshot and the CNT0_LO read held 64, and the three
copies of register 7 the previous load's word. Each bad copy failed on its own
check:

================================  ======================================================
Bad input                         First failure
================================  ======================================================
reset_race_write_enable.sed       16 of 45 checks, thread 0 register 3 after a reset
                                  during a W1 write (copy A early): copy B0 kept the old
                                  word
reset_race_snapshot_load.sed      4 of 45 checks, the snapshot of counter 0 after a reset
                                  in its load cycle kept the snapshot before
reset_race_counter_clear.sed      2 of 45 checks, the snapshot of counter 0 after a reset
                                  that reached the timer late is 64
reset_race_lw1_gate.sed           3 of 45 checks, the three copies of register 7 hold
                                  the previous load's word
================================  ======================================================

Sign-off of the ECO database (run eco3-1) passed bench 13 of 13, coverage
99.8% of lines and 99.7% of branches, gatesim 18 of 18 and mutants 27 of 30
and 18 of 20, with the five survivors of section 4.1.

8.4 Open points
---------------

The late reset cases stand for a late arrival by setting flops after the
edge; they do not time the reset's paths, which no constraint times, and
they choose one set of late flops each. The snapshot case makes the timer and
eight counter bits late, and the load case LW1 valid alone. A fall within the
setup time of ``rst_q`` itself, which moves the clearing edge of the counters
and the timer to the third edge, is not simulated, and neither is the
metastability of ``rst_q``, which samples a signal that rises asynchronously
and has a cycle less its paths' delay to settle. The cases run on the RTL
only. The points of section 7.4 stand for the rest of the run.
