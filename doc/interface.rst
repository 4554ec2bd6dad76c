====================
Scarab-FGU Interface
====================

1. Ports
========

The block ``fgu`` connects to the pick unit, the load-store unit and the
configuration ring. Its ports are listed below in the order of the module
header. The module has one parameter, ``RING_NODE`` (4 bits, default 4'd2),
which is not overridden.

Ports of the ``clk`` domain are sampled or launched at the rising edge of
``clk``, and ports of the ``ring_clk`` domain at the rising edge of
``ring_clk``. An input field is ignored in a cycle in which its valid is low.
An output field is 0 in any cycle in which its valid is low. The outputs
are registered, apart from the AND with the synchronized reset. The column
"Idle" gives the value of an output with no traffic, or the value an input
must hold when it is not in use.

1.1 Clocks, resets and scan
---------------------------

The clock, reset and scan ports are as follows.

====================  ===  =====  ========  ============================================  =======
Port                  Dir  Width  Clock     Meaning                                       Idle
====================  ===  =====  ========  ============================================  =======
``clk``               in   1      none      core clock, 1.176 ns in ``func``              running
``rst_n``             in   1      none      core reset, active low, asynchronous at the   1
                                            pin
``ring_clk``          in   1      none      ring clock, 10 ns, asynchronous to ``clk``    running
``ring_rst_n``        in   1      none      ring reset, active low, asynchronous at the   1
                                            pin
``scan_en``           in   1      none      scan shift enable and test enable of the      0
                                            clock gates, 1 only in ``shift``
``scan_in``           in   8      clk       scan chain inputs, unread in RTL and          0
                                            connected when the chains are stitched
``scan_out``          out  8      clk       scan chain outputs, 0 in RTL and the last     0 (RTL)
                                            flop of each chain after stitching (chain 7
                                            ends in the ``ring_clk`` domain), not
                                            checked in ``func``
====================  ===  =====  ========  ============================================  =======

1.2 Issue
---------

The pick unit presents at most one operation per cycle on these ports, with no
back-pressure.

====================  ===  =====  ========  ============================================  =======
Port                  Dir  Width  Clock     Meaning                                       Idle
====================  ===  =====  ========  ============================================  =======
``pick_valid``        in   1      clk       an operation is presented, and is accepted    0
                                            unless the core is in reset
``pick_tid``          in   2      clk       thread                                        any
``pick_opcode``       in   6      clk       opcode                                        any
``pick_rs1``          in   5      clk       first source register                         any
``pick_rs2``          in   5      clk       second source register                        any
``pick_rd``           in   5      clk       destination register, also read by PDIST and  any
                                            STORE
``pick_rm``           in   2      clk       rounding mode                                 any
====================  ===  =====  ========  ============================================  =======

1.3 Completion
--------------

Each accepted operation completes once, in issue order, on these ports.
``cmpl_unfinished`` and ``cmpl_killed`` are never high together.

====================  ===  =====  ========  ============================================  =======
Port                  Dir  Width  Clock     Meaning                                       Idle
====================  ===  =====  ========  ============================================  =======
``cmpl_valid``        out  1      clk       an operation completes, in cycle 8 after its  0
                                            issue
``cmpl_tid``          out  2      clk       thread of the completing operation            0
``cmpl_flags``        out  5      clk       IEEE flags                                    0
``cmpl_fcc``          out  2      clk       compare result                                0
``cmpl_unfinished``   out  1      clk       the operation trapped and wrote nothing       0
``cmpl_killed``       out  1      clk       the operation was killed and wrote nothing    0
====================  ===  =====  ========  ============================================  =======

1.4 Load return and store data
------------------------------

The load-store unit returns loads and takes store data on these ports. Load
acceptance, the ready rule and store timing are given in specification
section 5.

====================  ===  =====  ========  ============================================  =======
Port                  Dir  Width  Clock     Meaning                                       Idle
====================  ===  =====  ========  ============================================  =======
``lsu_ld_valid``      in   1      clk       a load return is presented                    0
``lsu_ld_tid``        in   2      clk       thread                                        any
``lsu_ld_rd``         in   5      clk       destination register                          any
``lsu_ld_data``       in   64     clk       load data                                     any
``lsu_ld_ready``      out  2      clk       bit p high: a load of pair p                  11
                                            (``lsu_ld_tid[1]`` = p) presented in this
                                            cycle is accepted
``lsu_st_valid``      out  1      clk       store data is presented, in cycle 8 after     0
                                            the STORE's issue
``lsu_st_tid``        out  2      clk       thread of the store                           0
``lsu_st_data``       out  64     clk       value of the STORE's rd                       0
====================  ===  =====  ========  ============================================  =======

1.5 Ring
--------

The ring ports carry the 42-bit packet of specification section 6.

====================  ===  =====  ========  ============================================  =======
Port                  Dir  Width  Clock     Meaning                                       Idle
====================  ===  =====  ========  ============================================  =======
``ring_in_valid``     in   1      ring_clk  a packet is presented                         0
``ring_in_data``      in   42     ring_clk  packet                                        any
``ring_out_valid``    out  1      ring_clk  a packet leaves, one ring cycle after it      0
                                            arrived
``ring_out_data``     out  42     ring_clk  forwarded packet or response                  0
====================  ===  =====  ========  ============================================  =======

2. Encodings
============

The rounding mode on ``pick_rm`` is encoded as follows.

=====  ==============================
Value  Rounding mode
=====  ==============================
0      to nearest, ties to even
1      toward zero
2      toward plus infinity
3      toward minus infinity
=====  ==============================

The bits of ``cmpl_flags`` are as follows.

===  ====  ====================================================
Bit  Flag  Meaning
===  ====  ====================================================
4    nv    invalid operation
3    of    overflow
2    uf    underflow, always 0 because tiny results trap
1    dz    divide by zero, always 0 because there is no divide
0    nx    inexact
===  ====  ====================================================

The codes on ``cmpl_fcc`` are as follows.

=====  ==============================
Value  Meaning
=====  ==============================
0      equal (+0 equals -0)
1      rs1 less than rs2
2      rs1 greater than rs2
3      unordered (a NaN operand)
=====  ==============================

3. Ring Registers
=================

3.1 Register map
----------------

Node ``RING_NODE`` serves the registers below at the 4-bit packet address.
The registers are 32 bits wide. A read of an undefined bit returns 0, and a
write to it is ignored.

=====  ========  ======  =====  ==================================================
Addr   Name      Access  Reset  Content
=====  ========  ======  =====  ==================================================
0      CTRL      rw      0      pipe disables, clock-gate override, counter clear
1      EVSEL     rw      0      event select of each counter
2      CNTEN     rw      0      counter enables
3      reserved  ro      0      reads 0
4      CNT0_LO   ro      none   counter 0 bits 31:0
5      CNT0_HI   ro      0      counter 0 bits 47:32, held
6      CNT1_LO   ro      none   counter 1 bits 31:0
7      CNT1_HI   ro      0      counter 1 bits 47:32, held
8      CNT2_LO   ro      none   counter 2 bits 31:0
9      CNT2_HI   ro      0      counter 2 bits 47:32, held
10     CNT3_LO   ro      none   counter 3 bits 31:0
11     CNT3_HI   ro      0      counter 3 bits 47:32, held
12-15  reserved  ro      0      reads 0
=====  ========  ======  =====  ==================================================

The counter copies behind CNTk_LO are not reset, so a read after a ring reset
returns the last snapshot copied.

3.2 CTRL
--------

CTRL holds the pipe disables, the clock-gate override and the counter clear.
Each bit reaches ``clk`` through a separate synchronizer.

=====  =============  =====  =============================================
Bits   Field          Reset  Meaning when set
=====  =============  =====  =============================================
0      DISABLE_GA     0      GA operations are unfinished
1      DISABLE_GM     0      GM operations are unfinished
2      DISABLE_FA     0      FA operations are unfinished
3      DISABLE_FM     0      FM operations are unfinished
4      GATE_OVERRIDE  0      the pipe clock gates are held open
5      COUNTER_CLEAR  0      the four counters are held at 0
31:6   none           0      reads 0, writes ignored
=====  =============  =====  =============================================

3.3 EVSEL
---------

EVSEL holds the event code of each counter. The codes and the edge at which
each is counted are listed in specification section 7.2. Release 1.1 adds
code 13 (an operation takes an operand from a pipe result or a hold register)
and code 14 (an operation takes an operand from LW2). In release 1.0 both
codes count nothing.

=====  =============  =====  =============================================
Bits   Field          Reset  Meaning
=====  =============  =====  =============================================
3:0    EVENT0         0      event code of counter 0
7:4    EVENT1         0      event code of counter 1
11:8   EVENT2         0      event code of counter 2
15:12  EVENT3         0      event code of counter 3
31:16  none           0      reads 0, writes ignored
=====  =============  =====  =============================================

3.4 CNTEN
---------

CNTEN holds the counter enables.

=====  =============  =====  =============================================
Bits   Field          Reset  Meaning when set
=====  =============  =====  =============================================
0      ENABLE0        0      counter 0 counts
1      ENABLE1        0      counter 1 counts
2      ENABLE2        0      counter 2 counts
3      ENABLE3        0      counter 3 counts
31:4   none           0      reads 0, writes ignored
=====  =============  =====  =============================================

3.5 Counters
------------

Each counter k (k = 0 to 3) is read through CNTk_LO at address 4 + 2k and
CNTk_HI at address 5 + 2k. A 48-bit value is read as CNTk_LO followed by
CNTk_HI, and the two halves then come from the same snapshot.

========  =====  ==========  =======================================================
Register  Bits   Field       Meaning
========  =====  ==========  =======================================================
CNTk_LO   31:0   COUNT_LOW   bits 31:0 of counter k in the ring-side copy. A read
                             also loads bits 47:32 of the same copy into the held
                             high half.
CNTk_HI   15:0   COUNT_HIGH  the held high half, loaded at the last CNTk_LO read
CNTk_HI   31:16  none        reads 0
========  =====  ==========  =======================================================

4. Contention and Ordering
==========================

4.1 Register file and loads
---------------------------

Where a load, a register write and a read can meet on one bank or register,
the outcome is as follows.

==============================  ==============================================================
Case                            Outcome
==============================  ==============================================================
Load of pair p while the        ``lsu_ld_ready[p]`` is low and the load is not accepted. The
operation of age 6 in pair p    load-store unit keeps presenting it.
has a register-writing opcode
Load of pair p while a store,   The load is accepted. It is written from LW1 in the next
compare or unknown opcode of    cycle, while that operation is at age 7 and writes nothing.
pair p is at age 6
Load of pair p while the age-6  ``lsu_ld_ready[p]`` is low as for any register-writing opcode,
operation of pair p has a       and the write slot goes unused.
register-writing opcode but is
later unfinished or killed
Load of one pair while an       Both banks are written at the same edge, with no interaction.
operation of the other pair
writes
SRAM read at the edge that      The read returns the old data. The new value is forwarded from
writes the same address         W2 to an operation at distance 6, and from LW2 to an operation
                                issued in the cycle the load was accepted.
Operation issued in cycle a     Issued in cycle a or later, it reads the loaded value. Issued
reading the register that a     before cycle a, it reads the old value.
load accepted in cycle a
writes
Load and operation writing one  Not allowed to the pick unit (specification section 5.2), and
register of one thread          the testbench asserts against it. If it happens, the register
                                ends with whichever write reaches the bank last, and readers
                                in between can see either value.
Two operations of one thread    The bypass gives the younger producer's value, and the bank is
writing one register, both in   written in issue order, so the younger value remains.
flight
One register number in two      No interaction. Tags compare the thread as well as the
threads                         register.
Operation reading a register    The killed operation does not match, and the value before it
that a killed operation would   is read.
have written
Load to a thread inside its     Accepted and written as usual. Kill applies to operations
kill window                     only.
==============================  ==============================================================

4.2 Ring and counters
---------------------

Where a ring access meets operations in flight, another access or a counter
update, the outcome is as follows.

==============================  ==============================================================
Case                            Outcome
==============================  ==============================================================
Ring write to a disable bit of  An operation whose D stage falls in the window of
CTRL while operations are in    specification section 7.1 may see either setting. One whose D
flight                          stage comes later sees the new setting, and one already past D
                                is not affected.
Ring write to GATE_OVERRIDE     No effect on any port.
while operations are in flight
Ring write to EVSEL or CNTEN    An event whose counting edge ends a cycle of the window of
while events occur              specification section 7.1 may count under either setting, or
                                under a select that mixes the bits of the two. Later events
                                count under the new setting. A select is written in an
                                earlier ring write than the enable of its counter.
COUNTER_CLEAR set or cleared    The bit is seen in ``clk`` as specification section 7.1 gives,
while events occur              and the counters are held at 0 while it is seen set. Events
                                in flight are not cleared. An operation whose counting edge
                                comes after the clear falls in ``clk`` is counted, so near the
                                fall one operation can count under code 13 or 14 (release
                                1.1) and not under code 2.
Read of a register in the       The write takes effect at the edge that serves it, so the read
packet after a write to it      returns the new value.
Write to a read-only or         Ignored. The response echoes the written data.
reserved address
Packet for another node, or     Forwarded unchanged one ring cycle later.
any response
Counter read at the ring edge   The read returns the copy from before the edge, and the next
that reloads the copy           read sees the reload. The held high half comes from the same
                                copy as the low half.
Counter read while the counter  The value is at most about 120 ns old (specification section
counts                          7.3). A count is exact once its events have stopped for longer
                                than that. A counter of ``clk`` cycles (code 1) can be judged
                                only within that age.
==============================  ==============================================================

4.3 Resets
----------

Each reset acts on the domain of its clock. The outcome at the ports during and after
each reset is as follows.

==============================  ==============================================================
Case                            Outcome
==============================  ==============================================================
Core reset alone (``rst_n``     From the fall of ``rst_n``, ``lsu_ld_ready`` is 00 and
low)                            ``cmpl_*`` and ``lsu_st_*`` are 0. ``pick_valid`` is ignored
                                and no load is accepted. The ring ports carry on, and the
                                configuration and register file contents are kept.
Operation or load in flight     An operation in flight does not complete. A register write, of
when ``rst_n`` falls            an operation or of a load, lands in all three copies of its
                                bank if its edge came before the fall or is the first edge
                                after it, and later writes are suppressed (specification
                                section 9.2). A fall close to the first edge can let a write at
                                the second edge land as well, with its own data and in all
                                three copies, a load presented in the cycle of the fall among
                                them; in release 1.2 such a load can be written with the
                                previous load's data. In releases 1.0 and 1.1 a write at an
                                edge after the fall is suppressed.
First cycle after the core      The first pick and load accepted are those presented in the
reset ends                      cycle that ends at E2 (specification section 9.4).
                                ``lsu_ld_ready`` rises after E1. A pick presented in an
                                earlier cycle is ignored.
Counter read after a core       Until the first snapshot after E2 reaches the ring side,
reset                           about 120 ns later, a read returns the last snapshot that the
                                ring side copied, which can be the one before the last load
                                (specification section 7.3). Every snapshot holds whole counts;
                                in release 1.2 one loaded at the second edge after the fall
                                can hold counts that the reset cleared in part. Events of operations accepted
                                before the reset are not counted after it, under any code.
Ring reset alone                From the fall of ``ring_rst_n``, ``ring_out_valid`` and
(``ring_rst_n`` low)            ``ring_out_data`` are 0 and any presented packet is dropped.
                                The ring registers return to 0 at the next ``ring_clk`` edge,
                                and the ``clk`` copies follow as after a write served at that
                                edge (specification section 7.1). Until the
                                cleared enables arrive, a counter can count under its old
                                select or under one whose bits are partly cleared, and a
                                counter held by COUNTER_CLEAR can count as well
                                (specification section 9.3). The counters then keep their
                                values.
First ring cycle after the      The first packet accepted is the one presented in the ring
ring reset ends                 cycle that ends at R2, and its copy or response leaves at R2.
Both resets at once, or         Each domain behaves as it does alone. The order of release is
overlapping                     free.
==============================  ==============================================================
