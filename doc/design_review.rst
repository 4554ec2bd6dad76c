========================
Scarab-FGU Design Review
========================

1. Findings
===========

The plan was reviewed against the requirements before design work, by working
concrete cases through it in three classes: ordinary operation (O), limits,
errors and mode changes (E), and budgets (B). Three further cases (R) were
found later by reading the plan again. Each finding below has been fixed in
the specification. A serious finding breaks function or a stated target, and a
minor one breaks a stated figure or leaves a margin short.

The table gives each failing case, its severity, the fix, and the testbench run
(named by its plusargs) or the flow stage and report that covers it.

==  ==================================  ========  ==============================  ==================
ID  Failing case                        Severity  Fix                             Covered by
==  ==================================  ========  ==============================  ==================
O1  An FA issues in cycle 0 and         serious   Valid bits, tags and the        test=pipes
    nothing follows. X1's gate stays              completion delay line are       (isolated
    off once R is empty, so X1 keeps              clocked each cycle. Only data   operations
    the operation with its valid high,            registers are gated.            followed by idle
    and X2 and X3 reload it each                                                  cycles),
    cycle. A stale result is written                                              test=loads
    each cycle, holds
    ``lsu_ld_ready[0]`` low and wins
    the bypass over newer values.
O2  Ready was low in the cycle whose    serious   ``lsu_ld_ready[p]`` in cycle a  test=loads
    write slot was taken, but an                  is low when the operation of
    accepted load is written one cycle            age 6 writes bank p. The flop
    later. An FA of thread 0 issued in            is set a cycle ahead from age
    cycle 0 held bank 0 in cycle 6,               5.
    and a thread-1 load presented in
    cycle 5 was accepted into the same
    slot, so one write was lost.
O3  With writes at each pipe's own      serious   All results are written at the  test=pipes (mixed
    latency, FM (thread 2) in cycle 0,            end of cycle 7 through the      pipes),
    FA (thread 0) in cycle 1 and GM               age-indexed hold registers H4   test=workload
    (thread 3) in cycle 2 leave no                to H6, which are bypassed.      (``FIGURE
    bank free for an independent GA in                                            ops_per_kcycle``)
    cycle 3. The pick unit must issue
    a bubble, which breaks one
    completion per cycle.
O4  Thread 0 runs a dependent GA chain  serious   The pick unit leaves each bank  test=loads
    at one per cycle while thread 1               ready for at least one cycle    (16-cycle bound)
    waits on a load. Bank 0 is written            in every 16, so a load waits
    each cycle, so ``lsu_ld_ready[0]``            at most 16 cycles. The
    stays low.                                    testbench asserts both sides.
E1  Thread 0 issues an FM with a tiny   serious   Operations of the thread        test=traps
    result in cycle 0 and a dependent             issued in the nine cycles
    FA in cycle 4. The FA reads a                 after the unfinished one are
    value that is not written, writes             killed and complete with
    its destination and completes                 ``cmpl_killed``. All writes
    normally, and a GA issued in cycle            happen at the end of cycle 7,
    1 has already written. The trap is            after the unfinished
    not precise.                                  decisions, and store data
                                                  leaves in cycle 8.
E2  The D stage's gate opens only on    serious   As for O1, and all valid bits   test=resets, the
    ``pick_valid``, which is ignored              reset.                          four-state reset
    in reset, so a valid bit left from                                            simulation,
    power-up survives reset and later                                             gate-level runs
    writes a random register.                                                     from random and
    ``cmpl_valid`` and                                                            all-ones starts
    ``lsu_ld_ready`` stay unknown in a
    four-state simulation.
E3  ``lsu_ld_ready`` is loaded before   serious   ``lsu_ld_ready``, the bank      test=resets
    the synchronized reset rises, so              write enables and the output
    it can be high in the first cycle             valids are ANDed with the
    of reset. The accepted load is                synchronized reset.
    then cleared from the write
    register while a result in flight
    is still written.
E4  A ring reset returned the clear     minor     The clear is a level bit. The   test=ring,
    toggle to 0, so the core cleared              snapshot is not reset and is    test=resets
    its counters or not depending on              reloaded from the top bit of a
    how many clears had gone before. A            free-running count. Each edge
    reset edge detector could copy the            detector resets to its
    snapshot while it changed. The                synchronizer's output. The age
    stated snapshot age of 100 ns was             is stated as about 120 ns.
    115 ns.
E5  Each configuration bit has a        minor     Selects and enables sit in      test=ring
    separate synchronizer, so bits                different ring registers, and
    written together can reach ``clk``            a select is written in an
    a cycle apart. A counter enabled              earlier ring write than its
    in the same write as its select               enable.
    can count one event of a mixed
    select.
B1  The macro row takes 28 um of a 92   serious   FM alone takes the south band,  floorplan stage,
    um core and leaves two bands of 32            and FA joins GA and GM in the   floorplan report
    um. FM and FA need about 3,800 um2            north. The band heights come    (band areas,
    at synthesis, about 80% of the                from each unit's synthesized    utilization),
    south band before scan and repair,            area.                           global placement
    while the north band is a quarter                                             report (overflow)
    full.
B2  A tree of this size is expected to  serious   The tree and gates are SLVT,    clock tree stage,
    take about 300 ps in LVT, and one             clock wires are on M5 and M6,   clock tree report
    clock-gate level at SS adds 37 to             the gates sit in the last       (insertion delay
    56 ps in LVT and more in RVT,                 level above the leaf buffers,   to every flop and
    against a limit of 350 ps.                    and each level has a delay      macro)
                                                  budget.
B3  The scan flop's clock-to-output at  minor     The budget is stated as 900     synthesis stage
    SS is 97 to 125 ps, so a stage                ps, and FA's last stage is      (unit timing at
    holds about 900 ps of logic, not              checked against it first.       1176 ps),
    1,000 ps.                                                                     placement timing
                                                                                  report, stage
                                                                                  table from the
                                                                                  routed database
B4  The Liberty view charges 1.345 pJ   minor     The macro clocks are gated by   power grid stage,
    per edge on each macro clock,                 their enables, at least two M5  power grid report,
    about 4.6 mW per macro at 850 MHz             straps of each net cross each   sign-off static IR
    and four times the power first                macro, and the drop is judged   drop
    assumed. Sign-off adds 1.5 mW on              with both figures.
    top.
B5  A 150 x 94 um core holds 7,300 um2  minor     The floorplan script sizes the  floorplan stage,
    at 51.8%, not 54%.                            core from the synthesized area  floorplan report
                                                  and reports the utilization it  (utilization),
                                                  gives.                          floorplan check in
                                                                                  CI
R1  A thread restarts right after its   serious   A kill clears the               test=traps
    kill window, and its first                    register-write valid in all     (restart right
    operation reads a killed                      tag stages, so a killed         after the kill
    operation's result through the                operation does not match in     window at every
    bypass.                                       the bypass.                     bypass distance)
R2  A killed operation that is also     serious   Kill has priority over          test=traps
    unfinished (a dependent chain of              unfinished, and a killed        (dependent
    subnormal results) raises a second            operation does not start a      subnormal chain
    trap and opens a second kill                  kill window.                    with an immediate
    window.                                                                       restart)
R3  A load is accepted while a store    serious   W1 is chosen only when the      test=loads (loads
    or compare of the same pair is at             age-7 operation has a valid     against stores and
    age 6. In the next cycle the bank             register write, and LW1         compares, read
    is given to W1 by age alone, and              otherwise.                      back after LW2
    the load in LW1 is lost.                                                      expires)
==  ==================================  ========  ==============================  ==================

Measured figures for the budget findings are recorded with the runs in
``runs/``.
