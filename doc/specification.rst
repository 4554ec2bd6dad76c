========================
Scarab-FGU Specification
========================

1. Design
=========

Scarab-FGU (module ``fgu``) is the floating-point and graphics execution unit
of one core of a 32-core, four-thread server processor. It is hardened as one
flat ASAP7 block that closes a 1.176 ns clock (850 MHz) at the SS corner
(0.63 V, 100 C). The block contains four pipes, a register file of
4 threads x 32 x 64 bits held in six ``fakeregfile_64x64`` macros, a bypass
network into three operand registers, a fixed-depth completion stage and a node
of the configuration ring.

The pick unit sends at most one decoded operation per cycle and never waits on
the FGU. All operations write their results at the same depth and completes
eight cycles after issue, in issue order. One issue per cycle therefore gives
at most one register write and one completion per cycle for any mix of pipes,
and independent operations from four threads complete at one per cycle. The
load-store unit returns loads into the register file through a valid/ready
port and takes store data from the completion stage.

The design descends from the FGU of the processor described in "A 64-b
microprocessor with multimedia support" (IEEE Journal of Solid-State Circuits,
1995). The graphics adder (four 16-bit adders and a byte shifter) and the
graphics multiplier (four 8 x 16 multipliers and the pixel distance tree)
follow section III-D of that paper, and the fixed-depth completion follows the
completion unit of section III-A. The divider and the second issue slot of the
ancestor are not carried over.

The main figures of the block are listed below.

==============================  ==========================================
Item                            Value
==============================  ==========================================
Core clock ``clk``              1.176 ns (850 MHz) at SS, 0.63 V, 100 C
Ring clock ``ring_clk``         10 ns, asynchronous to ``clk``
Issue                           one operation per cycle, no back-pressure
Use latency GA, GM, FA, FM      1, 3, 3, 4 cycles
Register write                  end of cycle 7 after issue
Completion                      cycle 8 after issue, in issue order
Register file                   4 x 32 x 64 bits in six 64 x 64 macros
Modes                           ``func`` and ``shift``
Placed cells                    38,784 in run final-4 (planned 48,000)
==============================  ==========================================

The block is built from the modules below. The cell counts are estimates from
the unit structure, and the synthesis figures are recorded in ``runs/``.

===================================  ===============================================  =====
Module                               Content                                          Cells
===================================  ===============================================  =====
``fgu_fmul``                         53 x 53 Booth multiplier, 106-bit adder, round   14,000
``fgu_fadd``                         align, add, normalize, round, compare, convert   7,000
``fgu_gmul``                         four 8 x 16 multiplies, pixel distance           3,000
``fgu_gadd``                         four 16-bit adders, logicals, byte alignment     1,500
``fgu_bypass``                       operand multiplexers and registers               3,500
``fgu_regfile``                      six ``fgu_rf_sram``, H4 to W2, LW1, LW2          1,800
``fgu_issue``, ``fgu_complete``      decode, tags, selects, kill, completion          2,000
``fgu_ring``, ``fgu_counters``       ring node, configuration, four counters          1,500
===================================  ===============================================  =====

Macros, clock gates and synchronizers sit behind wrappers (``fgu_rf_sram``,
``fgu_clock_gate``, ``fgu_sync``). The unit estimates add up to about 34,000
cells, and synthesis of the frozen RTL gives 35,190 cells and 3,278 flops
(run final-4, commit be5f5f8), which is close to the estimate. The placed
count was first planned near 48,000, because repair, hold buffers, scan and
the clock tree were expected to add some 14,000 cells. They add far fewer.
Scan rebuilds the plain flops as scan flops in place and adds one lockup
latch, and 2,930 buffers and inverters of the synthesized netlist are gone
from the placed one. Run final-4 places 38,784 cells (taps and fill aside),
so the block is smaller than first planned. No logic is added to reach a
size.

The cells of run final-4 change as follows from the synthesized netlist to
the final one, counted by instance name.

==========================================  =======
Step                                        Cells
==========================================  =======
Synthesized netlist                         35,190
Buffers and inverters of synthesis removed  -2,930
Repair and port buffers                     +3,094
Hold buffers                                +2,098
Clock tree buffers                          +566
Register clones and their fanout trees      +357
Tie cells                                   +408
Scan lockup latch                           +1
Placed cells                                38,784
==========================================  =======

The multiplier has 27 partial-product rows (radix-4 Booth, ``PP_ROWS`` = 27).
Radix-8 with 18 rows, with latency and throughput unchanged, was held in
reserve for a placed count that ran large and is not used.

2. Operations
=============

2.1 Opcodes
-----------

The opcode is the 6-bit field ``pick_opcode``. A code not in the table
below is unknown and traps (section 8).

=========  ============  ====  ============  ======  =============================================
Code       Name          Pipe  Sources       Writes  Result
=========  ============  ====  ============  ======  =============================================
0x01       FPADD16       GA    rs1, rs2      rd      four 16-bit lanes, rs1 + rs2 modulo 2^16
0x02       FPADD32       GA    rs1, rs2      rd      two 32-bit lanes, rs1 + rs2
0x03       FPSUB16       GA    rs1, rs2      rd      four 16-bit lanes, rs1 - rs2
0x04       FPSUB32       GA    rs1, rs2      rd      two 32-bit lanes, rs1 - rs2
0x05       FAND          GA    rs1, rs2      rd      rs1 AND rs2
0x06       FOR           GA    rs1, rs2      rd      rs1 OR rs2
0x07       FXOR          GA    rs1, rs2      rd      rs1 XOR rs2
0x08       FANDNOT       GA    rs1, rs2      rd      rs1 AND NOT rs2
0x0F       STORE         ST    rd            none    ``lsu_st_data`` = value of rd
0x10-0x17  FALIGNDATA    GA    rs1, rs2      rd      bits 127:64 of ({rs1, rs2} << 8 x opcode[2:0])
0x20       FMUL8X16      GM    rs1, rs2      rd      four 16-bit lanes, see below
0x21       PDIST         GM    rs1, rs2, rd  rd      rd + sum of the eight byte distances, modulo 2^64
0x28       FMULS         FM    rs1, rs2      rd      binary32 rs1 x rs2
0x29       FMULD         FM    rs1, rs2      rd      binary64 rs1 x rs2
0x30       FADDS         FA    rs1, rs2      rd      binary32 rs1 + rs2
0x31       FADDD         FA    rs1, rs2      rd      binary64 rs1 + rs2
0x32       FSUBS         FA    rs1, rs2      rd      binary32 rs1 - rs2
0x33       FSUBD         FA    rs1, rs2      rd      binary64 rs1 - rs2
0x34       FCMPS         FA    rs1, rs2      none    binary32 compare, ``cmpl_fcc``
0x35       FCMPD         FA    rs1, rs2      none    binary64 compare, ``cmpl_fcc``
0x36       FSTOD         FA    rs2           rd      binary32 to binary64
0x37       FDTOS         FA    rs2           rd      binary64 to binary32
0x38       FXTOS         FA    rs2           rd      signed 64-bit integer to binary32
0x39       FXTOD         FA    rs2           rd      signed 64-bit integer to binary64
0x3A       FSTOX         FA    rs2           rd      binary32 to signed 64-bit integer
0x3B       FDTOX         FA    rs2           rd      binary64 to signed 64-bit integer
=========  ============  ====  ============  ======  =============================================

FMUL8X16 computes lane i (bits 16i+15:16i, i = 0 to 3) from the unsigned pixel
u = rs1[8i+7:8i] and the signed fixed-point scale s = rs2[16i+15:16i]. The
signed 25-bit product p = u x s is rounded as (p + 128) >>> 8, and the lane
takes its low 16 bits. PDIST adds abs(rs1 byte j - rs2 byte j) over the eight
bytes to the accumulator rd.

A binary32 operand is bits 31:0 of its register, and bits 63:32 are ignored. A
binary32 result writes zeros into bits 63:32. Unary operations read rs2 only,
and graphics operations ignore ``pick_rm``. The encodings of the rounding mode,
flags and condition codes are given in the interface document.

2.2 Floating-point rules
------------------------

Results are bit-exact against the reference model, which follows IEEE 754 with
the rules below.

* FP operations round by ``pick_rm``. A conversion to integer rounds to
  an integral value first and then checks the range.
* An FP operand with a zero exponent field and a non-zero fraction, in its
  format, is subnormal and makes the operation unfinished. Zero is not
  subnormal, and the integer operand of FXTOS or FXTOD never is.
* A result is tiny when the exact result is non-zero and its magnitude is below
  2^-126 (binary32) or 2^-1022 (binary64). Tininess is decided before
  rounding, so a result that would round up to the smallest normal still traps.
  A tiny result of an add, subtract, multiply or FDTOS makes the operation
  unfinished.
* Unfinished takes priority over all other outcomes. An unfinished operation
  reports flags 0 and fcc 0 and writes nothing.
* A NaN result is always the default quiet NaN, 0x7FC00000 in binary32 (bits 63:32
  zero) and 0x7FF8000000000000 in binary64. Operand payloads are not
  propagated.
* Invalid (nv) is set for a signaling NaN operand, an effective subtraction of
  infinities, 0 x inf, and FSTOX or FDTOX of a NaN, an infinity or an
  out-of-range value. A compare with a quiet NaN gives fcc 3 without nv.
* Overflow (of) is set when the result rounded with an unbounded exponent
  exceeds the largest finite number, and it sets nx as well.
* Inexact (nx) is set when the rounded result differs from the exact one. A
  conversion to integer that sets nv does not set nx.
* Underflow (uf) stays 0, because tiny results trap. Divide by zero (dz) stays
  0, because there is no divide.
* x + (-x) and x - x give +0, or -0 when rounding toward minus infinity.
  (-0) + (-0) gives -0. The sign of a product is the XOR of the operand signs.
* FSTOD of a normal number is exact. FSTOD and FDTOS of a quiet NaN give the
  default NaN without nv, and of a signaling NaN the default NaN with nv.
  FXTOS and FXTOD of 0 give +0.
* Compares write no register, and +0 equals -0.
* Graphics operations, stores and killed operations report flags 0. fcc is 0
  except for a compare that completes normally.

An overflowed result depends on the rounding mode as follows.

=========================  ==================================================
Rounding mode              Overflowed result
=========================  ==================================================
to nearest even            infinity of the result's sign
toward zero                largest finite number of the result's sign
toward plus infinity       +inf if positive, else the negative largest finite
toward minus infinity      -inf if negative, else the positive largest finite
=========================  ==================================================

A value is out of range for FSTOX or FDTOX when, rounded by ``pick_rm``, it
lies outside [-2^63, 2^63 - 1]. The invalid results are as follows.

=====================================  ======================
Operand                                Result
=====================================  ======================
NaN                                    0x7FFFFFFFFFFFFFFF
+inf or positive out of range          0x7FFFFFFFFFFFFFFF
-inf or negative out of range          0x8000000000000000
=====================================  ======================

3. Pipeline
===========

3.1 Stages
----------

Cycle 0 is the cycle in which an operation is on the pick ports, and the age of
an operation is the number of cycles since its issue. A pipeline register
carries its stage in its name (``fm_x2_pp_sum``, ``opa_r``, ``h4_data``,
``w1_data``). The stages are as follows.

=========  ==========  =================================================================
Stage      Cycle       Work
=========  ==========  =================================================================
I          0           pick ports captured at the end of the cycle
D          1           decode, SRAM read address and enable, bypass tag compare,
                       one-hot bypass selects
R          2           SRAM read data, bank select, bypass multiplexer, operand registers
                       captured at the end of the cycle
X1 to XL   3 to 2+L    execution, with the result combinational in cycle 2+L
H4 to H6   4 to 6      hold registers for the result of the operation of age 4, 5 or 6
W1         7           write register, SRAM written at the end of the cycle
W2         8           held copy of W1, completion and store data on the ports
=========  ==========  =================================================================

The hold registers form one pipeline indexed by age, since at most one
operation has each age. A result enters the hold register that follows its
result cycle. The pipes are as follows.

====  ===  ============  ========================  ======================
Pipe  L    Result cycle  First hold register       Operations
====  ===  ============  ========================  ======================
GA    1    3             H4                        graphics add
GM    3    5             H6                        graphics multiply
FA    3    5             H6                        FP add and conversions
FM    4    6             W1                        FP multiply
ST    0    none          H4 (R-stage value of rd)  store
====  ===  ============  ========================  ======================

3.2 Use latency and completion
------------------------------

A consumer that reads register r of thread t (as rs1, rs2, or as rd for PDIST
and STORE) may issue L cycles or more after the youngest earlier operation of
thread t whose opcode writes r, whatever its later fate, where L belongs to
that producer's pipe. Older writers of r do not bind the consumer. At L cycles
its operand register captures the producer's result in the cycle that result
appears. The pick unit keeps this rule, and the RTL may assume it.

Issue to register write takes eight cycles (issue in cycle 0, write at the end
of cycle 7), one inside the limit of nine. The spare cycle is held in reserve
for the R stage.

Every accepted operation completes in cycle 8 on ``cmpl_*``, in issue order and
at most one per cycle, unfinished and killed operations included. A store
drives ``lsu_st_*`` in the same cycle unless it is killed. The completion and
store outputs come from registers of age 8.

4. Register File and Bypass
===========================

4.1 Banks and copies
--------------------

Bank p (p = tid[1]) holds threads 2p and 2p+1 at address {tid[0], reg[4:0]}.
Each source has its own read copy, so the register file is the following six
macros.

====  =================  ==================  ==================
Copy  Read for           Bank 0 (threads     Bank 1 (threads
                         0, 1)               2, 3)
====  =================  ==================  ==================
A     rs1                A0                  A1
B     rs2                B0                  B1
C     rd (PDIST, STORE)  C0                  C1
====  =================  ==================  ==================

A write goes to all three copies of its bank at one edge. The read address and
enable are driven in D and the macro reads at the edge that ends D, so its data
is used in R. A read at the same edge as a write returns the old data. The
write mask is tied high. The kit's simulation model of the macro has other
ports, so the project keeps a behavioural model with the pins of the LEF.
The macro has only a typical timing view, and figures that rest on its timing
are estimates.

4.2 Bypass
----------

Each operand register selects among the SRAM copy of its own bank, the late
results of GA, GM, FA and FM, the hold registers H4, H5 and H6, W1, W2 and LW2.
For a producer issued in cycle c and a consumer issued in cycle c+d, the source
at the consumer's R stage is as follows.

=========  ==================================  ==========================================
Distance   Source                              Producers
=========  ==================================  ==========================================
1          GA late result                      GA
2          H4                                  GA
3          H5, or the GM or FA late result     GA from H5, GM and FA late
4          H6, or the FM late result           GA, GM and FA from H6, FM late
5          W1                                  all
6          W2                                  all (the SRAM read meets the write edge)
7 or more  SRAM                                all
=========  ==================================  ==========================================

When several producers match, the youngest wins. A producer matches only with
a valid register write and the same thread and register, so compares, stores,
unknown opcodes and killed operations never match. The bypass does not check
for unfinished producers, because any consumer that could read one falls
inside its kill window (section 8). An operation issued in the cycle in which a
load is accepted takes the load from LW2 (section 5.1).

The choice is made in the consumer's D stage from what the tags hold in that
cycle, and release 1.1 counts it (section 7.2), so it is stated exactly here.
A producer drops out of the choice once its write valid is cleared in the
tags. An unknown opcode or a disabled pipe clears it from the producer's own
D stage. An FA trap clears it at age 6 and an FM trap at age 7, so a producer
that will trap is still chosen at distances 3 and 4 (FA) or 4 and 5 (FM). A
kill window that opens in cycle k (section 8.2) clears the write valids of the
killed producers at the edge that ends cycle k, so a consumer whose D stage is
cycle k still chooses them. Such a consumer is itself killed and writes
nothing, so only the event counts of section 7.2 show the choice. A trap
clears the write valid at its age whether or not the producer is also being
killed. A producer that matches inside its own use latency, which the pick
unit allows only where that producer, or a younger writer of the same
register, is killed or unfinished, gives the operand no source, unless a load
in LW2 matches as well, so that operand counts under neither code 13 nor
code 14.

The selects are one-hot, computed in D and R from the tags of each age, and
registered. Only the late results arrive late, and they enter the last AND-OR
level of the multiplexer. Each pipe and the store have their own copy of the
operand registers, each behind a separate clock gate.

5. Loads and Stores
===================

5.1 Loads
---------

A load is accepted in cycle a when ``lsu_ld_valid`` and
``lsu_ld_ready[lsu_ld_tid[1]]`` are both high. It sits in LW1 in cycle a+1, is
written at the end of cycle a+1, and is held in LW2 in cycle a+2. From release
1.3 the LW1 data register takes the data of every presented load, accepted or
not; only an accepted load sets LW1 valid and is written. Operations
issued in cycle a or later read the loaded value, from LW2 when issued in cycle
a and from the SRAM when issued later. Operations issued before cycle a read the
old value.

``lsu_ld_ready[p]`` in cycle a is low when the operation accepted in cycle a-6
belongs to pair p and has a register-writing opcode, and high otherwise. The
register-writing opcodes are those of GA, GM and FM and those of FA other than
FCMPS and FCMPD. The rule follows the opcode whatever the operation's later
fate (disabled pipe, trap or kill). The ready bit comes from a flop set a cycle
ahead from age 5 and does not depend on the presented load. It is low in
reset (section 9).

In cycle 7 bank p writes from W1 when the operation of age 7 has a valid
register write to bank p, that is when it writes a register and is neither
unfinished nor killed. Otherwise bank p writes from LW1 when LW1 holds an
accepted load for bank p. A store or compare of pair p at age 7 therefore
leaves the slot to a load in LW1.

5.2 Pick unit obligations
-------------------------

When a load to register r of thread t is accepted in cycle a, no operation of
thread t that writes r may have been accepted in cycles a-6 to a-1. Each bank
is kept ready for at least one cycle in every 16, so a load waits at most 16
cycles. The testbench holds both rules as assertions.

5.3 Stores
----------

A STORE reads rd through copy C in its R stage. The value rides H4 to W2 and
appears on ``lsu_st_data`` in cycle 8 with ``lsu_st_valid`` and
``lsu_st_tid``, together with the store's completion. A store cannot trap. It
can only be killed, and ``lsu_st_valid`` then stays low.

6. Configuration Ring
=====================

The ring carries one 42-bit packet per ``ring_clk`` cycle with these fields.

=====  ========  =====  ==================================================
Bits   Field     Width  Meaning
=====  ========  =====  ==================================================
41     rsp       1      0 request, 1 response
40     wr        1      0 read, 1 write
39:36  node      4      target node
35:32  addr      4      register address
31:0   data      32     write data, or read data in a response
=====  ========  =====  ==================================================

At each ``ring_clk`` edge ``ring_out_valid`` and ``ring_out_data`` register
what ``ring_in`` presented, so a packet passes the node in one ring cycle. A
valid request (rsp 0) whose node equals the parameter ``RING_NODE`` (4'd2) is
served, and the node sends back the same packet with rsp set to 1. A read
returns the register's value in the data field. A write updates the register,
if it is writable, and echoes the data unchanged. Any other valid packet,
responses included, is forwarded unchanged. A cycle without a valid packet
sends valid 0 and data 0. Writes to read-only addresses are ignored and still
answered. The register map is given in the interface document.

7. Configuration and Counters
=============================

7.1 Configuration
-----------------

The ring node holds the pipe disables, the clock-gate override, the counter
clear, four event selects and four counter enables. Each configuration bit
reaches ``clk`` through a separate two-flop synchronizer, which is not reset, so
a core reset keeps the configuration. The ``clk`` cycle that contains the ring
edge serving a write and the two cycles after it are the window of that write.
A D stage in the window, or a counting edge that ends a cycle of the window,
can see either setting. Later D stages and counting edges see the new
setting.

Bits of one register can reach ``clk`` a cycle apart. To keep a counter from
counting an event of a mixed select, a select is written in an earlier ring
write than the enable of its counter. One ring cycle is 8.5 core cycles, so the
select has settled before the counter starts. The counter clear is a level bit
and needs no pulse crossing.

7.2 Counters and events
-----------------------

Four counters of 48 bits count in ``clk``. Counter k adds one in each cycle in
which its enable is set and the event chosen by its select occurs. It wraps at
2^48 and is held at 0 while the counter clear is set or the core is in reset.
The event codes are as follows.

====  ===========================  ====  ===========================
Code  Event                        Code  Event
====  ===========================  ====  ===========================
0     none                         8     store accepted
1     ``clk`` cycle                9     load accepted
2     operation accepted           10    unfinished completion
3     completion (``cmpl_valid``)  11    killed completion
4     GA operation accepted        12    load stall cycle
5     GM operation accepted        13    none
6     FA operation accepted        14    none
7     FM operation accepted        15    none
====  ===========================  ====  ===========================

A load stall cycle is one in which ``lsu_ld_valid`` is high and the load is
not accepted. Codes 4 to 8 count operations by the pipe of their opcode,
whatever their later fate.

Release 1.1 gives codes 13 and 14 the events below. Release 1.0 counts
nothing under them, and codes 0 to 12 are the same in both releases.

====  ==============================================================================
Code  Event (release 1.1)
====  ==============================================================================
13    operand from a pipe result: an accepted operation takes at least one operand
      that its opcode reads from the late result of GA, GM, FA or FM, or from H4,
      H5, H6, W1 or W2
14    operand from the load return: an accepted operation takes at least one
      operand that its opcode reads from LW2
====  ==============================================================================

The operands that an opcode reads are those of section 2.1: rs1 and rs2, rs2
alone for the unary operations FSTOD to FDTOX, rd alone for STORE, and rs1,
rs2 and rd for PDIST. Compares read rs1 and rs2. An unknown opcode reads
nothing and never counts. An operand's source is the one chosen by the bypass
for the operation's R stage (section 4.2), so a field that the opcode does not
read is never counted, whatever producer it matches. An operation counts at
most once under each code, and under both when one operand comes from LW2 and
another from a pipe result. Like codes 4 to 8, both codes count whatever the
operation's later fate: an operation of a disabled pipe, one that traps and
one that is killed count as their sources say.

Every event passes two registers before it reaches the counters, and codes
13 and 14 are counted a cycle after the other codes of the same operation,
because its sources are known only in its R stage. A cycle that ends at an
edge at which the core reset is held has no events. Each code is counted at
the ``clk`` edge given below, for an operation accepted in cycle c (on the pick
ports in cycle c) or a load presented in cycle a.

=========  ===================  ================================================
Code       Counted at the edge  Event
           that ends
=========  ===================  ================================================
1          cycle x+2            ``clk`` cycle x
2, 4 to 8  cycle c+3            operation accepted in cycle c
13, 14     cycle c+4            operation accepted in cycle c (release 1.1)
3, 10, 11  cycle c+9            completion in cycle c+8
9, 12      cycle a+2            load accepted or stalled in cycle a
=========  ===================  ================================================

A counter counts an event if, at its counting edge, its enable and select as
seen in ``clk`` choose the event and neither the counter clear nor the core
reset holds it. So:

- The core reset clears every event in flight. An event whose counting edge
  is the first edge after ``rst_n`` falls is still counted, but the counters
  are cleared after it (section 7.3), so no event of an operation accepted
  before a core reset is counted after it. The first operation
  accepted after the reset, presented in the cycle that ends at E2
  (section 9.4), is counted under codes 13 and 14 at the edge that ends the
  fourth cycle after E2, as any other.
- The counter clear holds the counters at 0 but does not clear the events in
  flight. An event whose counting edge comes after the clear has fallen, as
  seen in ``clk``, is counted. An operation accepted in the last cycles of a
  clear can therefore count under code 13 or 14 and not under code 2, since
  its counting edge for those codes comes one cycle later.

7.3 Counter reads
-----------------

The ring reads a copy of the counters. Each time bit 6 of a free-running 7-bit
count in ``clk`` changes (every 64 cycles), a snapshot of all four counters,
which is not reset, is loaded. That bit crosses to ``ring_clk`` through a
synchronizer, and the ring side copies the snapshot when it sees the change.
The count is 0 in the cycle that follows E2 of a core reset (section 9.4), so a
snapshot is loaded at every 64th rising ``clk`` edge after E2 and holds every
event counted at an edge before its load. Each edge detector resets to its own
synchronizer's output, so a reset of either side causes at most one extra copy
of a stable snapshot.

A core reset clears the count and the counters at one edge: the second
rising ``clk`` edge after ``rst_n`` falls, or the third when the fall comes
within the setup time of ``rst_q`` (section 9.1). Until that edge both run on, and the count then holds at 0 until E2. A
core reset makes no load of its own: between the fall and the clearing edge a
load comes only at an edge where the count reads 63, as at any other, so at
most once, and it holds whole counts, as they stood after the edge before
it.

A core reset can also cost one copy. Bit 6 rises at every other load, the
first after E2 included. When ``rst_n`` falls less than about one ring cycle
after such a load, the reset can clear the bit before the ring side samples
it, and that snapshot is then never copied. A load at the clearing edge at
which the bit would rise leaves it at 0 and is not copied either. A load at
which the bit falls is always copied, because the reset holds the bit at 0.

A snapshot is replaced after at most 64 core cycles (75.3 ns). The crossing
and the copy add up to three ring cycles (30 ns), and the registered response
one more (10 ns). A value read is therefore at most 115 ns old, stated as about
120 ns. Reading the low half of a counter holds its high half for the
next read of the high half, so a 48-bit value is read whole.

8. Traps and Kill
=================

8.1 Unfinished operations
-------------------------

An operation is unfinished for one of the causes below. It writes nothing and
completes with ``cmpl_unfinished`` high, flags 0 and fcc 0. All these decisions are
made by the end of cycle 6, before any write.

==========================  ==========================================  ===========
Cause                       Applies to                                  Decided
==========================  ==========================================  ===========
Unknown opcode              any code not in section 2.1                 D stage
Disabled pipe               GA, GM, FA or FM operation whose CTRL       D stage
                            disable bit is set as seen in ``clk``
Subnormal operand           FA and FM operations on FP operands         by cycle 6
Tiny result                 add, subtract, multiply, FDTOS              by cycle 6
==========================  ==========================================  ===========

8.2 Kill window
---------------

When operation U of thread t, accepted in cycle c, completes unfinished and is
not itself killed, the operations of thread t accepted in cycles c+1 to c+9
are killed. A killed operation writes no register, sends no store, is not chosen
by the bypass, and completes with ``cmpl_killed`` high, ``cmpl_unfinished``
low, flags 0 and fcc 0. Operations of other threads and loads are not
affected.

Kill has priority over unfinished. A killed operation never starts a kill
window, even when it would also have been unfinished, so a dependent chain of
traps in one thread reports one trap.

The pick unit sees the unfinished completion in cycle c+8 and issues nothing
more for thread t until it restarts the thread. Operations of thread t issued
in cycles c+8 and c+9 are still killed, so a restart takes effect from cycle
c+10. By then all writes of operations older than U have landed, and the
restarted thread reads the state left before U.

When the operation of age 7 is unfinished and not killed, the register-write
valid of each younger operation of its thread is cleared in all tag stages
(ages 1 to 6) and in the port capture (age 0), and the next two issues of that
thread (age 0 in cycles c+8 and c+9) are killed. A cleared write valid takes
the operation out of the bypass as well as out of the write, so a restarted
thread cannot read a killed result.

9. Resets
=========

9.1 Structure
-------------

Each reset is asynchronous at its pin and passes through a two-flop
synchronizer in its own domain, built from flops with an asynchronous clear.
Inside, the synchronized resets are active high (``rst`` and ``ring_rst``).
The remaining flops reset synchronously or not at all, so they can be scan
flops. Outputs that were loaded from flops before the reset rose
(``lsu_ld_ready``, ``cmpl_valid``, ``lsu_st_valid``, ``ring_out_valid`` and
their fields) are ANDed with the synchronized reset, whose flops clear
asynchronously. They go low as soon as the pin falls.

From release 1.2 the enables of state that a core reset keeps, the bank write
enables and the snapshot load, come from flops alone. Every copy of a bank
and every snapshot bit therefore sees one value of its enable at each edge,
and the synchronous clears stop the enables at an edge. In releases 1.0 and
1.1 the bank write enables are also ANDed with the synchronized reset and the
snapshot load with its inverse. A fall of ``rst_n`` between the clock
arrivals at two capture points of one enable can then leave the three copies
of a bank holding different values of one register, or load part of a
snapshot.

The synchronized reset reaches the synchronous clears through paths that are
not timed, so at the first edge after the fall each flop that it clears may
take the clear or miss it. In release 1.3 no state that a core reset keeps is
loaded from flops that can disagree in that way. The counters and the
snapshot timer clear from ``rst_q``, a flop copy of the synchronized reset
whose paths are timed (section 7.3). The LW1 data register takes every
presented load (sections 5.1 and 10.1), so whenever LW1 valid is set at an
edge, the data of the same load is taken at that edge. In release 1.2 the
first edge can clear part of the timer and the counters, and the second edge
then loads a snapshot that no counter held; and the first edge can set LW1
valid while the LW1 data gate, enabled by the load acceptance, stays shut,
so that the second edge writes the previous load's data.

9.2 Core reset alone
--------------------

While ``rst_n`` is low, all valid bits are cleared, so operations in flight do
not complete. ``pick_valid`` is ignored, and the outputs above are low from
the moment ``rst_n`` falls. The valid bits clear at the first edge after the
fall, so a register write due at that edge (an operation in W1 or a load in
LW1) still lands, in all three copies of its bank, and later writes are
suppressed. A fall close to that edge can reach some valid bits after their
capture, and a write due at the second edge then lands in all three copies as
well, with the data of its own operation or load, a load presented in the
cycle of the fall among them. In releases 1.0 and 1.1 a write whose edge
comes after the fall is suppressed. The counters and the snapshot count are
cleared and held as section 7.3 gives. The register file contents and
the configuration (ring registers and their ``clk`` copies) are kept. The ring
keeps serving packets. Until the first snapshot after the reset reaches the
ring side, a counter read returns the last snapshot that the ring side copied
(section 7.3).

9.3 Ring reset alone
--------------------

While ``ring_rst_n`` is low, the ring accepts no packet and sends none, and a
packet presented during the reset is dropped. The ring registers return to
their defaults (all 0) at the first ``ring_clk`` edge after the pin falls, and
the ``clk`` copies follow as after a write served at that edge (section 7.1).

The reset clears each select at the same ring edge as the enable of its
counter, and each of their bits crosses to ``clk`` alone, so the order of
writes in section 7.1 does not hold. Until the cleared enables arrive, a
counter can count under its old select or under one whose bits are partly
cleared, which can choose another event (select 13 can pass through 1 and
count ``clk`` cycles). A counter held at 0 by COUNTER_CLEAR can count as
well, when the clear is seen to fall before the enable. The counters then keep
their values.

9.4 First transfer after a reset
--------------------------------

For the core reset, E0 is the first rising ``clk`` edge at which ``rst_n`` is
sampled high, and E1 is the next edge, at which the internal reset falls. The
ring reset has edges R0 and R1 on ``ring_clk`` by the same rule. The first
transfers accepted after each reset are as follows.

======  ========================================  ====================================
Reset   First transfer accepted                   Note
======  ========================================  ====================================
core    pick and load presented in the cycle      ``lsu_ld_ready`` rises after E1
        that ends at E2 (the edge after E1)
ring    packet presented in the ring cycle        its copy or response leaves at R2
        that ends at R2 (the edge after R1)
======  ========================================  ====================================

10. Clock Gating and Scan
=========================

10.1 Clock gates
----------------

``fgu_clock_gate`` wraps the kit cell ``ICGx1_ASAP7_75t_R``. The data registers
of each pipe stage and the operand registers of each pipe sit behind a gate
whose enable is the valid bit of the stage that feeds them (for the LW1 data
register, ``lsu_ld_valid`` from release 1.3), or the override (CTRL bit 4),
and whose test enable is ``scan_en``. Valid bits, tags, the
completion delay line and control are not gated. A disabled pipe receives no
valid operations, so its data clocks stay off. Inside ``fgu_rf_sram`` the
macro's read clock is gated by its read enable and the write clock by its write
enable. The override forces the pipe gates open and has no effect on function.

10.2 Scan
---------

Scan uses eight chains whose lengths are equal within 2%, stitched by location
after global placement. Flops are swapped to ``SDFH*`` by a database script,
because the kit's scan flop has only QN and no asynchronous reset. The flops of
the two reset synchronizers have an asynchronous clear and stay out of the
chains. Ring-domain flops stand at the end of chain 7 behind a ``DLLx1``
lockup latch, and no chain ends on the first stage of a synchronizer. In
``shift`` mode both clocks run at 10 ns with ``scan_en`` high. Run final-4
has 3,391 scan flops, clones included, in chains of 424 and 423 flops.

``scan_en`` reaches every scan flop and clock gate (3,414 SE pins) through a
buffer tree. The tree is repaired after the last placement change with its
wires cut at 30 um, and every SE pin must keep a tenth of the kit's 320 ps
transition limit in hand in ``shift`` mode.

11. Floorplan
=============

11.1 Core and macro row
-----------------------

The outline was fixed at RTL freeze. The core holds the synthesized area A of
the frozen RTL (standard cells and macros) at 54% utilization in a 1.6:1
rectangle, long edge north, and the die adds a margin of 2.16 um on each side.
The settings of the floorplan stage hold the results below, so a later
synthesis moves neither the die nor the macro row, and the floorplan check
holds the die to them and to the specification's outline of 11,400 um2.

=================================  ============  ==========================================
Quantity                           Value         Derivation
=================================  ============  ==========================================
Standard-cell area at freeze       4,235.0 um2   synthesis of the frozen RTL
Macro area                         1,404.5 um2   6 x 8.36 x 28 um
Core height                        80.73 um      sqrt((4,235.0 + 1,404.5) / 0.54 / 1.6),
                                                 rounded to 299 rows of 0.27 um
Core width                         129.384 um    10,443.5 um2 / 80.73 um, rounded to 2,396
                                                 sites of 0.054 um
Die                                133.704 x     core plus 2 x 2.16 um
                                   85.05 um
Die area                           11,371.5 um2  at most 11,400 um2
Multiplier area at freeze          1,585.2 um2   FM cells, flops counted as scan flops
Macro row bottom                   25.92 um      2.16 + 1,585.2 / (0.54 x 129.384) + 2.0
                                                 halo, rounded to the 2.16 um grid
=================================  ============  ==========================================

The six macros stand in one row across the middle of the core, because the
operand registers that they feed are the hub of all four pipes. Each macro is
8.36 um wide and 28 um tall, with all pins on its west edge on M4. Each copy's
two banks face each other across a channel of about 15 um, the west one
mirrored so that both pin edges face the channel. The channel holds that copy's
bank select, the first bypass level and room for hold buffers. Copy C stands at
the east end, nearest the store and load ports, with copies A and B to its
west. The first estimate, made before synthesis, gave the following sizes.

=================================  ===========  =====================================
Quantity                           Value        Derivation
=================================  ===========  =====================================
Macro area                         1,404 um2    6 x 8.36 x 28 um
Standard-cell area                 5,900 um2    estimate from section 1
Core area                          13,520 um2   (5,900 + 1,404) / 0.54
Core height                        92 um        sqrt(13,520 / 1.6)
Core width                         147 um       1.6 x 92 um
Row height                         28 um        one macro, 30% of the core height
Copy width                         31.7 um      8.36 + 15 + 8.36 um
Gaps at the ends and between       13 um each   (147 - 3 x 31.7) / 4
copies
Free area in the row               2,710 um2    147 x 28 - 1,404 um2
Band height, north and south       32 um        (92 - 28) / 2
=================================  ===========  =====================================

The utilization that the script reports is recorded with each run in
``runs/``.

11.2 Bands
----------

The south band holds FM alone, the largest unit at about 40% of the cells. The north band
holds issue, tags and completion under their pins, with FA, GA and GM next to
the row, and the ring node at the west edge. Splitting the estimated cell area
by the module counts of section 1 gives the following fill.

=============  ========================================  ==========  ====
Region         Units                                     Cells, um2  Fill
=============  ========================================  ==========  ====
South band     FM                                        2,430       52%
Macro row      bypass, register file logic               920         34%
North band     FA, GM, GA, issue, completion, ring       2,600       55%
=============  ========================================  ==========  ====

These are estimates. The band heights, and with them the position of the row,
were set from the units' synthesized area at RTL freeze. The macros and soft guides for the
pipes are placed by script, and the placement of cells is left to the placer.
The multiplier's guide holds it in the south band during global placement and
is removed before legalization, so that its repair buffers, hold buffers and
register clones stand among its cells and not in the halo above the band.

11.3 Pins
---------

The pins are placed by side as follows, with ``clk`` at the middle of the north
edge. The east edge is the densest, at one pin per 0.65 um. Within a group
the pins stand one track (0.096 um) apart, except the ring's, which stand
four tracks (0.384 um) apart over the upper part of the west edge, so that
each of the ring's 43 output buffers can stand beside its pin and the
output's wire inside the block stays short.

=====  ============================================================  =====
Edge   Ports                                                         Pins
=====  ============================================================  =====
North  ``pick_*``, ``cmpl_*``, ``clk``, ``rst_n``                    40
East   ``lsu_ld_*``, ``lsu_st_*``                                    141
West   ``ring_*``, ``ring_clk``, ``ring_rst_n``, ``scan_*``          105
South  none                                                          0
=====  ============================================================  =====

11.4 Power grid
---------------

The grid uses M1 and M2 rails, M5 and M6 straps, and M7 straps as the block's
supply pins. Signal routing uses M2 to M7. At least two M5 straps of each net
cross each macro and drop onto its M4 supply pins. This holds wherever a macro
sits when the straps of each net are at most 4.18 um apart over the row (half
the macro width).

Static drop is judged within 3% on each rail. The macro Liberty charges
1.345 pJ on each edge of each macro clock, which is 4.6 mW per macro at
850 MHz with both clocks running. The drop analysis adds 1.5 mW per macro on
top of that, so the macro share is conservative.

12. Clocking and Timing
=======================

12.1 Clocks and modes
---------------------

The two clocks are asynchronous. In ``func`` mode ``clk`` runs at 1.176 ns and
``ring_clk`` at 10 ns with ``scan_en`` held at 0, and ``shift`` mode is set as
in section 10.2. Uncertainty is 35 ps for setup and 8 ps for hold in both modes,
and cells and nets carry a 5% derate early and late. The macro carries 10%,
because it has only a typical view. Paths between the clocks and from the reset
pins are bounded by a maximum delay of 1.176 ns with the hold check removed.

Hold inside the block keeps about 10 ps at every corner beyond the 8 ps of
uncertainty, because a core timed flat can read hold inside a block a few
picoseconds worse than the block alone. The flow repairs hold at global
routing with 15 ps in hand, and again on the routed database, with
extracted parasitics, wherever less than 10 ps is left.

12.2 Port budgets
-----------------

Port budgets count from the mean clock arrival at the registers, and each port
is driven by ``BUFx2_ASAP7_75t_R``. The budgets are as follows.

==============  ===================================  =====  ========  =========  =====
Interface       Ports                                Dir    Outside   Inside     Load
==============  ===================================  =====  ========  =========  =====
issue           ``pick_*``                           in     530 ps    646 ps     5 fF
completion      ``cmpl_*``                           out    530 ps    646 ps     5 fF
load return     ``lsu_ld_*``                         both   590 ps    586 ps     10 fF
store data      ``lsu_st_*``                         out    590 ps    586 ps     10 fF
ring            ``ring_in_*``, ``ring_out_*``        both   4 ns      6 ns       5 fF
==============  ===================================  =====  ========  =========  =====

12.3 Stage budget
-----------------

A stage holds about 900 ps of logic and wire at SS. The figure is derived from
the period as follows.

===================================  ======  ====================================
Item                                 ps      Basis
===================================  ======  ====================================
Period                               1,176
Scan flop clock to output            -125    ``SDFH*`` at SS, 97 to 125 ps
Scan flop setup                      -35     ``SDFH*`` at SS, 25 to 45 ps
Setup uncertainty                    -35
Skew allowance                       -30     estimate
Before derate                        951
5% late derate                       -45     951 - 951 / 1.05
Logic and wire                       906     about 900
===================================  ======  ====================================

FA's and FM's last stages must each leave about 150 ps of this for the bypass
multiplexer that follows them. The graphics adder must stay under about 600 ps
from its operand flops to its result, because that result crosses the bypass
into three operand registers in the same cycle.

12.4 Critical paths
-------------------

The requirements name three risk paths. The multiplier operand drives every
Booth row, so the multiplicand register is cloned per group of rows and the
Booth selects are buffered per row. FM's operand registers hold a binary32
operand already moved to the top of the binary64 layout, with its exponent
field zero-extended. The move is made in R by the bypass selects, masked with
the format bit of the opcode, which are registered a cycle early, so X1 starts
at the Booth recoding and the format bit no longer drives the 104 operand
multiplexers of X1 (963 loads after synthesis). The late results must reach three operand
registers in the cycle they appear, so the one-hot selects are registered a
cycle early, the late result enters the last level, and each pipe has its own
operand register copy. The SRAM read data crosses the block, so the macros stand
in the middle beside the multiplexers and their clocks are tapped early.

The macro's read data leaves about 240 ps after its clock (218 ps in the
typical view plus the 10% derate, an estimate). That leaves about 660 ps for
the channel, the bank select and two bypass levels. Tapping the macro clocks one
level early gives this path about 55 ps more and helps the macro's 50 ps input
hold. Registers are cloned from placed timing, and each cloned register's
fanout before and after is reported from the routed database.

12.5 Insertion delay
--------------------

Insertion delay is at most 350 ps to all flops and macros, to match the pick
unit and the load-store unit on the core's tree. The tree is rooted at the
north-centre pin, built in SLVT with clock wires on M5 and M6, and has the clock
gates in the last level above the leaf buffers. The gates are instantiated as
``ICGx1_ASAP7_75t_R`` and changed to the SLVT cell of the same function with the
tree. A gate level adds 40 to 70 ps,
so each level has a budget, as follows. The cell figures are SS delays
from the kit's Liberty at 40 ps input slew and 20 to 45 fF load, and remain
estimates until the clock tree report of a run.

===============================================  ======
Level                                            ps
===============================================  ======
Pin and trunk to the core centre (M5, M6)        30
Root buffer (``BUFx12``, SLVT)                   55
Branch buffers (``BUFx8``, SLVT)                 55
Clock gate, or a matching buffer when ungated    55
Leaf buffers (``BUFx4`` to ``BUFx8``, SLVT)      55
Leaf wires and clock pins                        25
Total                                            275
Margin to 350 ps                                 75
===============================================  ======

The margin covers the 5% derate (14 ps) and the imbalance between levels. The
clock slew at each register pin must stay within 60 ps at the typical corner.
The hold registers and the write registers of the row are spread along the
macro row, so a leaf of their gated clocks can span 40 um or more, which
gave 92 ps at TT in one run. A leaf whose registers span more than 25 um
therefore gets a second buffer on the same input net after the tree is
built, and the far half of its registers move to it, so the depth of the
tree does not change.
SLVT is limited to 25% of the cells, and the clock tree and its gates are
counted in that share.

13. Verification
================

A C model of the operations is the reference. The model and the testbench are
written from this specification, apart from the RTL. The testbench plays the
pick unit and the load-store unit, holds the latency and bank rules as
assertions, and checks each ``clk``-domain output in each cycle and each ring
response. Its runs are ``test=pipes``, ``test=bypass``, ``test=loads``,
``test=traps``, ``test=config``, ``test=ring``, ``test=resets`` and
``test=workload``, and the design review table names the run that covers each
finding. The workload prints ``FIGURE ops_per_kcycle``, which must be at least
1000, and ``FIGURE issue_to_completion_cycles``, which must be at most 9.

The project's scripts run a scan shift simulation through all eight chains and a
four-state simulation in which no control output is unknown after reset. They
also measure insertion delay, skew, utilization and the SLVT share. Measured
figures are kept in ``runs/``.
