# Scarab-FGU

Scarab-FGU (`fgu`) is the floating-point and graphics unit of one core of a
32-core, four-thread server processor. It executes binary32 and binary64 add,
subtract, compare, format and integer conversions and multiply (radix-4
Booth), and partitioned graphics add, logical, byte-align, 8 x 16 pixel
multiply and pixel distance operations. Its register file of 4 threads x 32 x
64 bits is held in six `fakeregfile_64x64` macros, with a bypass from every
pipe and from the load return into three operand registers. Every operation
completes 8 cycles after issue, one per cycle and in issue order. The block is
hardened flat in ASAP7 for 1.176 ns (850 MHz) at SS, 0.63 V, 100 C.

![Layout of the fgu block](runs/fgu_layout.png)

The picture is drawn from the routed database of run final-4 before fill,
with the cells shaded by unit and the pins on their edges.
flow/layout_boxes.tcl and flow/layout_picture.py generate it in `make final`.

## Status

Release 1.3 (ECO 3 on the release 1.2 database) is **signed off** in run
eco3-1 (section Release 1.3). It clears the event counters and the snapshot
timer from a flop copy of the core reset and takes the load acceptance out of
the LW1 data gate, so that no state that a core reset keeps is loaded from
flops that the reset has cleared or updated in part. Release 1.2 (ECO 2 on
the release 1.1 database) is **signed off** in run eco2-3 and again in the
clean rebuild final-16 (section Release 1.2). It carries the event codes 13
and 14 of release 1.1 and takes the core reset out of the register file write
enables and the snapshot load, whose asynchronous AND in releases 1.0 and 1.1
can leave the three copies of a bank disagreeing after a core reset. Release
1.0 is **signed off**, again in runs final-15 and final-16, and release 1.1 (ECO 1, which adds event codes 13 and 14 to the
counters) is built on its database and is **open on one tool item**:
sign-off of the ECO database passes every check except rtl, whose random runs
report registers of u_gmul that the same check proves equal (section
Release 1.1). The rest of this section is about release 1.0.

Release 1.0: `make signoff` was run from a clean clone of
commit be5f5f8 with build/ empty (run final-4, 48 minutes). It built every
stage from synthesis to GDS, the views, the whole sign-off run with
`--record` and the own scripts. Sign-off ended in **SIGNOFF PASS**, with 28
checks passed in both modes at SS, TT and FF, none open and the pending list
empty, and every own script passed. Every own script failed on its bad input
(`make checks-bad`, run afterwards on the same database). The release run
(`make release`, the release bars, nothing open) on that database ended in
SIGNOFF PASS with 29 checks passed, the record check among them
(runs/release_1_0_be5f5f8.txt). The commits after be5f5f8 change only
documents, records, and the report excerpt script with its make target. A
second clean `make signoff` of f0f3966, which carries those changes (run
final-5, 50 minutes), passed with identical databases and figures
(runs/clean_rebuild_be5f5f8.rst, section 5).

The earlier clean rebuild of run final-2 (commit fe5fde1) ended open on two
items, both closed for release 1.0 (runs/ring_pins_and_hold.rst): the
read-back miss at its cause, and the rtl item because the check passes on
the new netlist. The suspected cause of its earlier differences could not
be tested (doc/verification.rst, section 4.3), and the same kind of
difference returns on the ECO 1 netlist:

| item | figure in final-2 | now |
|---|---|---|
| `fgu:rtl:random` (tool) | sign-off's rtl check left 3 compare points undecided and its random runs reported registers of u_gmul different in one cycle | on the netlists of final-3 and final-4 the same signoff 1.6d finds no difference in its 64 random runs; 4 points (`gm_x2_mul_carry[15]`, `[31]`, `[47]`, `[63]`, which synthesis ties low) rest on those runs, and `make check-gm-carry` proves them 0 in the RTL and tied low in the netlist. The suspected cause was not tested |
| `check_views` | `ring_out_data[5]`: model 5.6 ps (SS) and 2.8 ps (FF) slower than the block at the SDC's load, over the bar of 4.9 and 2.7 ps | the ring pins stand four tracks apart, every ring output buffer within 3.5 um of its pin, and the worst excess is 1.45 ps on the ring and 3.8 ps on any output (bar 12.4 ps); both models pass |

Hold at FF was +5.6 ps after routing with the ring pins spread (run main-7,
signed off, and its clean rebuild final-3 at 3966983). The ECO now holds
10 ps of hold on the routed database, for the few picoseconds that a flat
timing at the core can read worse inside a block; it added 33 buffers, and
sign-off hold at FF is +9.6 ps.

The build repeats byte for byte: two clones of fe5fde1 at different paths
gave identical netlists and databases at every stage through the final
database at the pinned thread counts (runs/synth_repeat.rst). main-7 and
its clean rebuild final-3 gave identical databases from the netlist through
the routed database (runs/ring_pins_and_hold.rst), and main-8 and its clean
rebuild final-4 identical ones through the final database, netlist and DEF
(runs/clean_rebuild_be5f5f8.rst).

Known weaknesses of release 1.0, which stay in releases 1.1 and 1.2 and
are left for a later release:

- Hold at FF has 9.6 ps of slack, on the path from the `scan_in[5]` pin
  into the first flop of chain 5; setup at SS has 21.2 ps.
- Flop insertion delay runs from 207.8 to 323.0 ps against the limit of
  350 ps, a spread of 115 ps, and clock skew as sign-off measures it is
  78.2 ps.
- The worst setup path loses 62 ps to skew: `u_bypass.opb_r_fm[30]` is
  clocked at 289 ps through the bypass's FM gate and three buffers, and
  `u_fmul.fm_x2_pp_sum[41]` at 227 ps (runs/reports_final4.txt).
- The register file macro has only a typical view and no layout, so power,
  IR drop and the figures on its paths are estimates.
- Sign-off's mutant figures keep the survivors that only the white-box runs
  catch, because its bench may not reach inside the block
  (doc/verification.rst, section 4).
- The placed count is 38,784 cells against the planned 48,000, because the
  synthesized netlist came out at 35,190 cells, and no logic is added to
  reach a size.
- The worst SE pin slew is 219.8 ps, under the flow's own 288 ps bar but
  with less margin than final-2's 83.9 ps: one BUFx5 drives 39 SE pins of
  the multiplier's exponent registers.
- The locked limits give `cells = 96000` as "twice the planned 48,000
  placed cells", but sign-off reads `cells` as the planned size itself, so
  its size bar (1.5 times, 144,000) is twice as loose as meant. The size
  check passes at 32,210 logic cells either way, and the locked file is
  kept as it is.

Releases 1.0 and 1.1 have a fault that release 1.2 mends. Their bank write
enables are ANDed with the synchronized core reset, which falls
asynchronously, and each enable is captured by the write gates and macros of
three copies whose clocks arrive up to 85 ps apart. A core reset whose
`rst_n` falls between two of those arrivals while a write is due writes one
copy and not the others, and a fall at a snapshot load can load part of the
snapshot (specification, section 9.1; runs/eco2.rst).

Release 1.2 has a fault that release 1.3 mends. The reset
reaches the synchronous clears through paths that are not timed, so the
first `clk` edge after `rst_n` falls can clear part of the snapshot timer and
the counters. In release 1.2 the second edge can then load a snapshot that
no counter held, which a counter read returns after the reset, and the first
edge can set LW1 valid while the LW1 data gate, enabled by the load
acceptance and so by the reset, stays shut, so that the second edge writes
the previous load's data to the new load's register (specification, section
9.1; runs/eco3.rst). Releases 1.0 and 1.1 do not have it, because the reset
in their snapshot load and write enables blocks both loads at the second
edge.

## Release 1.0

Release 1.0 is built from commit be5f5f8, from the database of run final-4,
which is signed off (SIGNOFF PASS). Its release run, with the release bars
and nothing open, passed (runs/release_1_0_be5f5f8.txt). An earlier hand-off
of views from commit fe5fde1 (run final-2) was not signed off; its release
run failed on the open rtl item (runs/release_1_0.txt), and it is replaced
by this one.

What run final-4 judged and passed: function (bench, coverage, mutants,
gate-level simulation of the synthesized and final netlists), equivalence of
the final to the synthesized netlist and of the final netlist to the RTL,
structure, crossings, timing of both modes at SS, TT and FF with extracted
parasitics, clocks, electrical rules, placement, macros, grid, routing, DRC,
LVS, power and IR drop, and the outline goal. What stays estimated: the
power, IR drop and macro path figures that rest on the typical-only macro
view.

Core integration takes the following views, which `make views` writes into
build/fgu/views/ from the final database, each timing model in a session of
its own. doc/integration.rst is their datasheet, and runs/stage_table.tsv
and runs/clone_list.tsv are the stage table and the clone list of the
release database, written by `make checks`.

| file | view |
|---|---|
| `fgu.gds` | layout, register file macros as empty cells |
| `fgu.lef` | abstract |
| `fgu_SS.lib`, `fgu_FF.lib` | timing models at SS and at FF, clock ports without a driving cell |
| `fgu.v` | netlist |
| `fgu.spef` | extracted parasitics |
| `fgu.sdc` | constraints of the `func` mode |

## Release 1.1

Release 1.1 is release 1.0 with ECO 1, a functional change made on the
release 1.0 database after hand-off. It gives the counters two event codes
(specification, section 7.2): code 13 counts operations that take an operand
from a pipe result or a hold register, and code 14 those that take one from
LW2. Codes 0 to 12 count as before, and the ports, pins, pin order and
outline are unchanged. doc/integration.rst, section 8, lists what changed
for the core and which views differ, and runs/eco1.rst is the record.

Release 1.0 stays as it is and is rebuilt by the same `make`. The RTL, model
and testbench changes of release 1.1 are patches in eco/eco1/, which
`make eco1-src` applies to copies under build/fgu_eco1/src/. The ECO is the
script eco/eco1/eco1.tcl on build/fgu/final.odb: it adds 2 scan registers,
28 gates and 2 inverters in free sites by query, removes the two tie cells
that held event inputs 13 and 14 low, moves no cell, stitches the registers
into chain 5 and onto a clock leaf, and routes again only the nets whose pins
changed. The patched RTL, synthesized with the base's script, is the ECO
configuration's netlist for `equiv`, and signoff/fgu_eco1.toml holds the
frozen table with release 1.0's database as its start.

Release 1.1 is built from commit fabc5dd, and commits eff3911, 8a74bde and
c419ff2 build the same databases byte for byte; ff9a99e builds those of
16e3c7b (run final-11) byte for byte, which were not compared with the
earlier ones, and so do 3f1de5d (run final-13) and 7d27747 (run
final-14) and 770b09e (run final-15, 57 minutes, on a new machine, with
the same sign-off results). Run final-14 was `make signoff` from a clean clone of 7d27747,
whose `test=bypass`, `test=loads` and `test=traps` count codes 13 and 14,
with build/ empty (71 minutes): release 1.0 SIGNOFF PASS (28 checks), ECO 1
SIGNOFF OPEN on rtl alone (bench 13 of 13 and gatesim 18 of 18 on the new
vectors), every own script passing on both databases, final.odb, final.v
and final.def of both databases byte-identical to final-11's, and
runs/signoff.csv rewritten unchanged. CI passed with an empty HOME on a
clean clone of 7d27747 (10.2 minutes). Run final-13 was `make
signoff` from a clean clone of 3f1de5d, whose `test=events` runs the
counter clear phase at all four placements, with build/ empty (85
minutes): release 1.0 SIGNOFF PASS (28 checks), ECO 1 SIGNOFF OPEN on rtl
alone (bench 13 of 13 and gatesim 18 of 18 on the new vectors), every own
script passing on both databases, final.odb, final.v and final.def of both
databases byte-identical to final-11's, and runs/signoff.csv rewritten
unchanged. CI passed with an empty HOME on a clean clone of 3f1de5d (11.8
minutes). Run final-12 was `make signoff` from a clean clone of ff9a99e, whose
`test=events` reads the counters after every case at all four placements,
with build/ empty (81 minutes): release 1.0 SIGNOFF PASS (28 checks), ECO 1
SIGNOFF OPEN on rtl alone (bench 13 of 13 and gatesim 18 of 18 on the new
vectors, mutants with the same five survivors), every own script passing on
both databases, final.odb, final.v and final.def of both databases
byte-identical to final-11's (runs/final_11_sha256.txt), and
runs/signoff.csv rewritten unchanged. CI passed with an empty HOME on a
clean clone of ff9a99e (9.7 minutes). Run final-11 was `make
signoff` from a clean clone of 16e3c7b with build/ empty on a new machine
(82 minutes): release 1.0 SIGNOFF PASS (28 checks), ECO 1 SIGNOFF OPEN on
rtl alone, every own script passing on both databases, the same sign-off
figures (runs/signoff.csv rewritten unchanged), and the sha256 sums of
both databases' final.odb, final.v and final.def written to
runs/final_11_sha256.txt; final-10's databases were not kept, so the
byte comparison starts from this run. Run final-10 was `make
signoff` from a clean clone of c419ff2, whose `test=events` runs its
directed cases at four placements of threads, registers and rows, with
build/ empty (75 minutes): release 1.0 SIGNOFF PASS (28 checks), ECO 1
SIGNOFF OPEN on rtl alone (bench 13 of 13, gatesim 18 of 18), every own
script passing on both databases, final.odb, final.v and final.def
byte-identical to final-9's on both, and runs/signoff.csv rewritten
unchanged. CI passed with an empty HOME on a clean clone of c419ff2 (9
minutes); the commits after c419ff2 change only documents. Run final-9 was `make signoff` from
a clean clone of 8a74bde, whose patched model follows the bypass choice of
specification section 4.2, with build/ empty (78 minutes): release 1.0
SIGNOFF PASS (28 checks), ECO 1 SIGNOFF OPEN on rtl alone, every own script
passing on both databases, final.odb, final.v and final.def byte-identical
to final-8's on both, and runs/signoff.csv rewritten unchanged. CI passed
with an empty HOME on clean clones of 8a74bde (10 minutes) and 196419b (9
minutes), whose generator writes the same vectors byte for byte. Run final-8 was `make signoff` from a clean
clone of eff3911 with build/ empty (77 minutes), with the clone start-state
simulation among the own scripts: release 1.0 SIGNOFF PASS, ECO 1 SIGNOFF
OPEN on rtl alone, every own script passing on both databases, and
final.odb, final.v and final.def byte-identical to final-7's on both. CI
passed with an empty HOME on clean clones of eff3911 (9 minutes), 772baa5
(10 minutes), 546d7cc (10 minutes) and e1d8268 (10 minutes); the commits
after e1d8268 change only documents. Run
final-7 was `make signoff`
from a clean clone of fabc5dd with build/ empty (83 minutes). It signed
release 1.0 off again (SIGNOFF PASS) with final.odb, final.v and final.def
byte-identical to final-4's, built ECO 1 on that database, and ended ECO 1's
sign-off in **SIGNOFF OPEN** on the rtl item alone, with every own script
passing on both databases. `make -k checks-bad` on its release 1.0 database
then caught every bad input. CI (.ci/run, with the ECO configuration's
bench) passed on a clean clone of 71bf77a with an empty HOME in 10 minutes.
The runs before it are as follows. Run final-6 was `make signoff`
from a clean clone of 1fa6442 with build/ empty: release 1.0 signed off
again (SIGNOFF PASS, 28 checks, every own script passing), and its
final.odb, final.v and final.def are byte-identical to those of run final-4.
The ECO part stopped at its layout picture, whose rule lacked the patched
synthesis as a prerequisite. With that rule mended (fabc5dd),
`make eco1-signoff` in the same tree built the rest and ended in **SIGNOFF
OPEN**: 28 checks passed, frozen, equiv, timing, DRC and LVS among them,
every own script passed on the ECO database (`make eco1-checks`), and rtl is
open. Its ECO databases are byte-identical to those of run eco1-main3.

The rtl check's random runs report 27 registers of u_gmul different in
cycle 166, every one of them a register whose next state the same check
proves equal to the RTL. A copy of the database with the loads of the 11 GM
operand clones moved to their originals passes the same check with no
difference (`make eco1-rtl-probe`), which points at the check's random start
states of the clones. A directed simulation of the netlist
(`make check-clone-start`, runs clone-start-1 and -2) shows the mechanism: the GM
operand registers have no reset, the clock-gate override opens the GM x2
gate before any GM operation loads them, and with the 11 clones started
apart from their originals the x2 distance pair no longer sums as in the
RTL and 23 x2 registers change, two of them among those that the check
names; started equal, the pair sums as in the RTL. Whether the check's random runs start the clones apart was not
tested, since the check keeps no repeat command. Run again with the same
signoff 1.6d on 2026-12-21 (runs eco1-rtl-retry and rtl-retry-2 to rtl-retry-11, and
final-11, rtl-retry-12 to rtl-retry-14 on a new installation of it, and
final-15 on 2026-12-22), the check reported the same 27 registers in cycle
166. The item stands open in signoff/pending as a
tool row, with `make check-gm-carry`, `make clone-list` and
`make check-clone-start` in its place, so release 1.1 is not signed off. Its release run (`make eco1-release`, the release
bars, nothing open) on the ECO database of final-6 passed 29 checks, the
record check among them, and failed on rtl alone (runs/release_1_1_eco1.txt).

| figure | release 1.0 (final-4) | release 1.1 (final-6 to final-15) |
|---|---|---|
| setup at SS | +21.2 ps | +21.1 ps |
| hold at FF | +9.6 ps | +9.7 ps |
| cells moved, added, removed | | 0, 32, 2 (goal: 0, at most 80) |
| nets routed again | | 105 (goal: at most 120) |
| placed cells | 38,784 | 38,814 |
| scan chains | 7 of 424 and 1 of 423 flops | chain 5 at 426, the others unchanged |
| power, IR drop on VDD | 28.4 mW, 0.80% | 28.4 mW, 0.80% |

The patched bench's ninth run, `test=events`, checks codes 13 and 14 on
all four counters through ring reads against the patched model, which
follows the bypass choice of specification section 4.2: a producer read
inside its use latency gives no source, and a killed FA or FM producer that
would trap leaves the choice at its trap age, which the model decides
where it knows the values that producer reads (no event of the nine runs
is left open, runs model-count-2 to model-count-5). Its directed cases,
the core reset case and the counter clear phase run at four placements of
threads, registers and rows, the clear phase with its codes on counters
turned by the placement, and the counters are read after every case. Runs
events-read-1 and events-clear-1 passed bench, coverage, mutants and
gatesim with that model and those reads.
Three wrong copies of the model failed on the earlier vectors (run
model-bad-6), and a fourth, which moves one count from one case to another,
failed on these vectors, while the earlier reads at the end of each
placement could not see it (run model-bad-7). A fifth, which relates the
clear phase's reads to the first placement's counters at every placement,
failed in the clear phase of the third placement (run model-bad-8).
`test=bypass`, `test=loads` and `test=traps` also count both codes over
their whole runs and read the counters at their end, and `test=loads`
reads loads from LW2 on every thread (run sources-1 passed bench,
coverage, mutants and gatesim; the bench built against the release 1.0 RTL
fails all three, run sources-bad-1; doc/verification.rst, section 6).

The views of release 1.1 are written by `make eco1` into
build/fgu_eco1/views/, with the same files as release 1.0. The LEF and SDC
are identical to release 1.0's. runs/fgu_eco1_layout.png shows the ECO
database with the 32 new cells marked in black, and runs/stage_table_eco1.tsv
and runs/clone_list_eco1.tsv are its stage table and clone list.

## Release 1.2

Release 1.2 is release 1.1 with ECO 2, a fix made on the release 1.1
database. Both the bank write enables and the snapshot load come from flops
alone, so every copy of a bank and every snapshot bit sees one value at each
edge, and the synchronous clears of the write valids and the snapshot timer
stop them at the first edge after `rst_n` falls. A register write due at
that edge lands in all three copies, and later writes are suppressed
(specification, section 9.2). Nothing else changes at the ports, and the
ports, pins, pin order and outline are unchanged. doc/integration.rst,
section 9, lists what changed for the core and which views differ, and
runs/eco2.rst is the record.

Releases 1.0 and 1.1 stay as they are and are rebuilt by the same `make`.
The RTL, model and testbench changes of release 1.2 are patches in eco/eco2/,
which `make eco2-src` applies after those of ECO 1 to copies under
build/fgu_eco2/src/. The ECO is the script eco/eco2/eco2.tcl on
build/fgu_eco1/final.odb. It finds by query every gate that takes the reset
into an enable, replaces three of them by the gate without the reset input,
and keeps the fourth, the snapshot load select, for the snapshot timer, whose
bit 6 shares it, putting a gate without the reset in place of the buffer it
drives. Each new cell takes the old cell's site, and no cell moves. The
patched RTL, synthesized with the base's script, is the ECO configuration's
netlist for `equiv`, and signoff/fgu_eco2.toml holds the frozen table with
release 1.1's database as its start.

Run eco2-3 was `make eco2-signoff` on the databases of run final-15 (a
clean `make signoff` of 770b09e, 57 minutes, whose databases are
byte-identical to final-11's). It ended in **SIGNOFF PASS** with 29 checks
passed: frozen 6 of 6, equiv with all 3417 registers proved, rtl with no
difference in its 64 random runs, bench 13 of 13, gatesim 18 of 18, coverage
99.8% of lines and 99.7% of branches, and mutants 27 of 30 and 18 of 20 with
the five survivors of release 1.1. Every own script passed on the ECO
database (run eco2-checks-1), and each failed on its bad input (run
eco2-bad-1). The release run (`make eco2-release`, the release bars, nothing
open) on that database passed 30 checks, the record check among them
(runs/release_1_2_eco2.txt). Release 1.2 is built from commit 898ce85.
Run final-16 was `make signoff` from a clean clone of 8a19dfa, which builds
the same, with build/ empty (85 minutes, status 0): release 1.0 SIGNOFF PASS,
release 1.1 SIGNOFF OPEN on rtl alone, release 1.2 SIGNOFF PASS, every own
script passing on all three databases, the databases of releases 1.0 and 1.1
byte-identical to final-11's and that of release 1.2 to eco2-3's
(runs/final_16_sha256.txt), and runs/signoff.csv rewritten unchanged.

| figure | release 1.1 (final-15) | release 1.2 (eco2-3) |
|---|---|---|
| setup at SS | +21.1 ps | +21.1 ps |
| hold at FF | +9.7 ps | +9.7 ps |
| cells moved, added, removed | | 0, 4, 4 (goal: 0, at most 10) |
| nets routed again | | 14 (goal: at most 40) |
| placed cells | 38,814 | 38,814 |
| power, IR drop on VDD | 28.4 mW, 0.80% | 28.4 mW, 0.80% |

The race that zero-delay simulation cannot show is made in the white-box
testbench's `test=reset_race` (`make -f eco/eco2/checks.mk
check-reset-race`): a cell model of the clock gate clocks the write gate of
one copy 40 ps early, and `rst_n` falls 20 ps before the `clk` edge of a due
write, from W1 and from LW1 on both banks, and in the cycle of a snapshot
load. All three copies and the rs1, rs2 and rd reads must give the new word,
and the snapshot the counts from before the reset. With the reset put back
into either enable, the run fails (`check-reset-race-bad`). The vectors'
`test=resets` expects the writes of the first edge of a reset, and the
release 1.1 RTL fails it at row 737 (run resets-bad-1).

The views of release 1.2 are written by `make eco2` into
build/fgu_eco2/views/. The LEF and SDC are identical to release 1.1's.
runs/fgu_eco2_layout.png shows the ECO database with the 4 new cells marked
in black, and runs/stage_table_eco2.tsv and runs/clone_list_eco2.tsv are its
stage table and clone list (run eco2-checks-1).

## Release 1.3

Release 1.3 is release 1.2 with ECO 3, a fix made on the release 1.2
database. The counters and the snapshot timer clear from `rst_q`, a flop
copy of the synchronized core reset, whose paths to them are timed, so all
of them clear at one edge, the second after `rst_n` falls; a snapshot loaded
before that edge holds whole counts. The LW1 data register takes every
presented load, so its gate's enable holds no reset, and a load that LW1
valid takes at an edge is always taken with its data. After a core reset the
first snapshot comes 64 edges after E2, one edge later than in release 1.2
(specification, sections 7.3 and 9.2). Nothing else changes at the ports,
and the ports, pins, pin order and outline are unchanged.
doc/integration.rst, section 10, lists what changed for the core and which
views differ, and runs/eco3.rst is the record.

Releases 1.0 to 1.2 stay as they are and are rebuilt by the same `make`.
The RTL, model and testbench changes of release 1.3 are patches in eco/eco3/,
which `make eco3-src` applies after those of ECO 1 and ECO 2 to copies under
build/fgu_eco3/src/. The ECO is the script eco/eco3/eco3.tcl on
build/fgu_eco2/final.odb. It finds by query the nine gates that take the
reset into the clears of the 7 timer flops and 192 counter flops, adds the
scan flop `u_counters.rst_q_reg` and an inverter in free sites, moves the
nine reset inputs to them, and replaces the LW1 gate's enable, an AO31x2 of
`lsu_ld_valid`, the two acceptance terms and the override, by an OR2x2 of
`lsu_ld_valid` and the override in its own site. No cell moves. The new flop
joins the scan chain of its nearest register and takes that register's clock
leaf. The patched RTL, synthesized with the base's script, is the ECO
configuration's netlist for `equiv`, and signoff/fgu_eco3.toml holds the
frozen table with release 1.2's database as its start.

Run eco3-1 was `make eco3` and then `make eco3-signoff` on the databases of
releases 1.0 to 1.2 rebuilt in this tree from 8a4769b, whose final
databases are byte-identical to final-16's. Sign-off ended in **SIGNOFF
PASS** with 29 checks passed: frozen 6 of 6, equiv with all 3418 registers
proved, rtl with no difference in its 64 random runs, bench 13 of 13, gatesim
18 of 18, coverage 99.8% of lines and 99.7% of branches, and mutants 27 of 30
and 18 of 20 with the five survivors of release 1.1. Every own script passed
on the ECO database (run eco3-1), and each failed on its bad input (run
eco3-bad-1). The release run (`make eco3-release`, the release bars,
nothing open) on that database passed 30 checks, the record check among them
(runs/release_1_3_eco3.txt). Release 1.3 is built from commit 7779675. A
clean `make signoff` of that commit (run final-17, finished in two parts
after its time-out) rebuilt releases 1.0 to 1.2 byte for byte with their
verdicts as before and release 1.3 with SIGNOFF PASS; its release 1.3
netlist is byte-identical to eco3-1's, and its database differs only in the
order of one net's pins, since eco3.tcl orders its edits by database handle
(runs/eco3.rst, section 4).

| figure | release 1.2 (eco2-3) | release 1.3 (eco3-1) |
|---|---|---|
| setup at SS | +21.1 ps | +21.1 ps |
| hold at FF | +9.7 ps | +9.7 ps |
| cells moved, added, removed | 0, 4, 4 | 0, 3, 1 (goal: 0, at most 10) |
| nets routed again | 14 | 17 (goal: at most 40) |
| placed cells | 38,814 | 38,816 |
| power, IR drop on VDD | 28.4 mW, 0.80% | 28.4 mW, 0.80% |

The white-box testbench's `test=reset_race` gains two cases in which the
reset reaches some flops after their capture at the first edge (`make -f
eco/eco3/checks.mk check-reset-race`; doc/verification.rst, section 8). In
the first, the snapshot timer and bits 7:0 of counter 0 miss the reset at
the edge that takes the timer from 126 to 127 with the counter at 319: the
release 1.2 RTL loads and returns 64, and the release 1.3 RTL loads and
returns 320, the count after that edge. In the second, LW1 valid misses the
reset in the cycle of a load: the release 1.2 RTL writes the previous load's
data to the new load's register in all three copies, and the release 1.3 RTL
writes the new data (run race12-1). With the counter clears or the LW1 gate
put back as in release 1.2, the run fails (`check-reset-race-bad`).

The views of release 1.3 are written by `make eco3` into
build/fgu_eco3/views/. The LEF and SDC are identical to release 1.2's.
runs/fgu_eco3_layout.png shows the ECO database with the 3 new cells marked
in black, and runs/stage_table_eco3.tsv and runs/clone_list_eco3.tsv are its
stage table and clone list (run eco3-1).

## Targets and results

Each target of the specification is listed below against the figure of run
final-4, the whole sign-off run from a clean checkout of be5f5f8, whose
figures stand in runs/signoff.csv, or of its own scripts. Report excerpts
(worst paths, layer usage, insertion delay, utilization) are in
runs/reports_final4.txt.

| target | specification | measured in final-4 |
|---|---|---|
| setup at SS, 0.63 V, 100 C | 1.176 ns, slack >= 0 | +21.2 ps (opb_r_fm[30] to fm_x2_pp_sum[41]); TT +232.3 ps, FF +312.8 ps |
| hold | >= 0 at every corner | +9.6 ps at FF, +18.2 ps at TT, +28.6 ps at SS |
| shift mode | 10 ns, slack >= 0 | setup +903.3 ps at SS, hold +9.6 ps at FF |
| use latency GA, GM, FA, FM | 1, 3, 3, 4 cycles | 1, 3, 3, 4 (test=bypass passes) |
| issue to writeback | at most 9 cycles | 8 |
| throughput, four threads | one operation per cycle | 1000 per 1000 cycles |
| clock insertion delay | at most 350 ps to every flop and macro | 323.0 ps (flops 207.8 to 323.0, macros 142.6 to 227.1), scripts/clock_report.tcl |
| clock skew, port skew, clock-pin slew at TT | sign-off limits | 78.2 ps, 19.8 ps (limit 58.8), 47.5 ps (limit 60) |
| SE pin slew | 90% of the kit's 320 ps | 219.8 ps, scripts/clock_report.tcl |
| SLVT share | at most 25% of cells | 2.4% |
| outline | die at most 11,400 um2 | 133.704 x 85.05 um, 11,371.5 um2; 54.3% at the floorplan, 61.4% placed after routing |
| signal layers | M1 to M7 | M2 to M7, nothing on M8 or M9 |
| static IR drop | within 3% per rail, 1.5 mW added per macro | 0.80% (5.6 mV) on VDD, 0.78% on VSS, an estimate |
| power on the workload | | 28.4 mW, 20.2 mW of it in the macros, an estimate |
| DRC and LVS | clean | clean |
| scan | eight chains, equal within 2% | 8 chains of 424 and 423 flops, shifted through in 624 cycles in simulation |
| register clones | from placed timing | clone list of 780 registers, runs/clone_list.tsv |
| placed cells | the synthesized count plus what the flow adds (specification, section 1), first planned near 48,000 | 38,784 (35,190 synthesized), no logic added to reach a size |
| multiplier rows | 27 (radix-4), 18 accepted | 27 |
| RTL coverage | 90% lines and branches | 99.8% lines, 99.7% branches |
| mutants | 26 of 30 and 14 of 20 | 27 of 30 and 18 of 20 (90%) |

## Using the repository

The test command that CI runs is `make test`. CI (.ci/run) also runs the
flow to global placement with its early checks, applies the release 1.1,
1.2 and 1.3 patches and runs each ECO configuration's lock, design and
bench, and runs the reset races of releases 1.2 and 1.3 with their bad
cases.

| command | what it does |
|---|---|
| `make test` | `signoff run signoff/fgu.toml --only lock,design,bench,coverage,mutants` |
| `make ci` | the test, the flow through global placement, `signoff run --early` on the placed database, and the floorplan and scan target check with its bad case |
| `make -C model` | builds the vector generator and writes tests/cases/*.hex |
| `make place` | synthesis, floorplan, power grid and placement into build/fgu/ |
| `make final` | clock tree, global and detailed routing, ECO and its threshold swaps, fill, GDS and the layout picture |
| `make views` | GDS, LEF, Liberty at SS and at FF (one corner a session, no driving cell on the clocks), netlist, SPEF and SDC in build/fgu/views/ |
| `make checks` | the project's own scripts: clock report with the SE slew, stage table, clone list, scan shift, four-state simulation of the RTL and of the final netlist, white-box runs, GM carry proof, the GM clone start-state simulation of the final netlist and the read-back of the views; `make checks-bad` runs each on its bad input |
| `make signoff` | everything above from a clean checkout, then the whole sign-off run with `--record` and every own script, then the same for ECO 1, ECO 2 and ECO 3 |
| `make release` | the whole sign-off run with the release bars, on the built database |
| `make eco1-src` | the release 1.1 patches applied to copies of rtl/, tb/ and model/ in build/fgu_eco1/src/, and the patched vectors |
| `make eco1` | ECO 1 on the release 1.0 database: patched netlist, ECO, final database, GDS, picture and views in build/fgu_eco1/ |
| `make eco1-signoff` | the whole sign-off run of signoff/fgu_eco1.toml with `--record`, then `make eco1-checks`, the own scripts on the ECO database and the patched RTL |
| `make eco1-release` | the ECO configuration with the release bars |
| `make eco2-src`, `make eco2`, `make eco2-signoff`, `make eco2-release` | the same for ECO 2 on the release 1.1 database, in build/fgu_eco2/; `make eco2-checks` adds the reset race runs of the white-box testbench |
| `make eco3-src`, `make eco3`, `make eco3-signoff`, `make eco3-release` | the same for ECO 3 on the release 1.2 database, in build/fgu_eco3/; `make eco3-checks` adds the reset race runs with the late reset cases |
| `make eco1-rtl-probe` | the rtl check alone on a copy of the ECO database with the GM operand clones' loads moved to their originals |
| `make excerpts RUN=NAME` | short report excerpts of the last sign-off run (worst setup and hold paths, layer usage, insertion delay, utilization) into runs/reports_NAME.txt |

The project needs these tools: the sign-off command `signoff`, Yosys (with
read_slang), OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 and a C
compiler, with the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.
`build/` may be a link to a cache folder. Every stage depends on the content
of its inputs, not on file dates.

The block is flat, so a flat timing run across a hierarchy does not apply.

## Contents

| folder | content |
|---|---|
| rtl/ | Verilog, one module per file; rtl/macros/ holds the behavioural model of the register file macro |
| tb/ | the self-checking top-level testbench and the white-box testbench of the RTL |
| model/ | the bit-exact operation model and the vector generator |
| tests/cases/ | generated test vectors and the bad inputs of the own checks |
| constraints/ | SDC of the func and shift modes |
| flow/ | one Tcl script for each stage of the flow |
| scripts/ | the project's own checks |
| signoff/ | sign-off configurations of release 1.0 and of ECO 1 to 3, locked limits and the pending list |
| eco/eco1/, eco/eco2/, eco/eco3/ | ECO 1 of release 1.1, ECO 2 of release 1.2 and ECO 3 of release 1.3: RTL, model and testbench patches, the ECO scripts, each design file and make rules |
| doc/ | specification, interface, integration datasheet, verification and design review |
| runs/ | run table, run records, report excerpts (runs/reports_final4.txt, written by scripts/report_excerpts.py), the stage table, the clone list and the layout picture |
