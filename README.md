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

## Status

The block is **not signed off**. The whole sign-off run on run main-1
(routed, filled and streamed, without the ECO's changes) ended in SIGNOFF FAIL
with 23 checks passed and five failed: setup at SS (-67.5 ps), hold at FF
(-9.7 ps), slew (102 pins), one M3 short that fails routing and LVS, and the
crossing entries, whose names have since been corrected and pass on their own
(runs/signoff_main1.rst). Each miss stands in signoff/pending with its figure.
The ECO stage's repair closes setup and hold by its own estimate, but its
route was not finished (runs/eco_first.rst).

The RTL is frozen at commit 67b5164, its last change. The sign-off run found
no functional fault (bench, gate-level runs, equivalence and RTL against the
netlist all pass), so the open items are physical. A later RTL change needs a
reason from a report, a review or a failing test.

## Targets and results

Each target of the specification is listed below against the figure that a
run measured. The runs are named as in runs/runs.csv. The sign-off of main-1
was run at commit 03889f3, and runs/signoff.csv holds its figures.

| target | specification | measured | run |
|---|---|---|---|
| setup at SS, 0.63 V, 100 C | 1.176 ns, slack >= 0 | -67.5 ps (opcode_r_fm[0] to fm_x2_pp_sum); TT +231.8 ps, FF +320.6 ps | sign-off of main-1 |
| hold | >= 0 at every corner | -9.7 ps at FF, +17.0 ps at SS | sign-off of main-1 |
| shift mode | 10 ns, slack >= 0 | setup +897 ps at SS, hold -9.7 ps at FF | sign-off of main-1 |
| use latency GA, GM, FA, FM | 1, 3, 3, 4 cycles | 1, 3, 3, 4 (test=bypass passes) | sign-off of main-1, bench |
| issue to writeback | at most 9 cycles | 8 | sign-off of main-1, bench_issue_to_completion_cycles |
| throughput, four threads | one operation per cycle | 1000 per 1000 cycles | sign-off of main-1, bench_ops_per_kcycle |
| clock insertion delay | at most 350 ps to every flop and macro | 340.0 ps (flops 206 to 340, macros 134 to 207) | main-1 route, scripts/clock_report.tcl |
| SLVT share | at most 25% of cells | 3.1% | main-1 route, scripts/clock_report.tcl |
| starting utilization | 54% | 54.0% at the floorplan, 60.3% placed after routing | main-1 floorplan, sign-off of main-1 |
| core aspect | about 1.6:1 | 129.4 x 80.7 um (1.60) | main-1 floorplan |
| signal layers | M1 to M7 | M2 to M7, nothing on M8 or M9 | sign-off of main-1 |
| static IR drop | within 3% per rail, 1.5 mW added per macro | 0.83% (5.8 mV) | sign-off of main-1 |
| power on the workload | | 28.0 mW, 20.2 mW of it in the macros | sign-off of main-1 |
| DRC and LVS | clean | DRC clean; one M3 short (VDD to net5325) | sign-off of main-1 |
| scan | eight chains, equal within 2% | 8 chains of 409 and 410 flops | main-1 placement |
| placed cells | about 48,000 | 37,889 | sign-off of main-1 |
| multiplier rows | 27 (radix-4), 18 accepted | 27 | RTL |
| RTL coverage | 90% lines and branches | 99.8% lines, 99.7% branches | sign-off of main-1 |
| mutants | 26 of 30 and 14 of 20 | 27 of 30 and 18 of 20 | sign-off of main-1 |

The placed count stays below the planned 48,000 because the synthesized
netlist came out at 34,878 cells against the plan's estimate, and no logic is
added to reach a size. The multiplier already uses the larger of the two row
counts.

## Using the repository

The test command that CI runs is `make test`.

| command | what it does |
|---|---|
| `make test` | `signoff run signoff/fgu.toml --only lock,design,bench,coverage,mutants` |
| `make ci` | the test, the flow through global placement, `signoff run --early` on the placed database, and the floorplan and scan target check with its bad case |
| `make -C model` | builds the vector generator and writes tests/cases/*.hex |
| `make place` | synthesis, floorplan, power grid and placement into build/fgu/ |
| `make final` | clock tree, global and detailed routing, ECO, fill, GDS and the layout picture |
| `make views` | LEF, Liberty at SS and at FF (one corner a session), netlist, SPEF and SDC in build/fgu/views/ |
| `make checks` | the project's own scripts: clock report, stage table, clone list, scan shift, four-state simulation |
| `make signoff` | everything above from a clean checkout, then the whole sign-off run and the own scripts |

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
| tb/ | the self-checking top-level testbench |
| model/ | the bit-exact operation model and the vector generator |
| tests/cases/ | generated test vectors and the bad inputs of the own checks |
| constraints/ | SDC of the func and shift modes |
| flow/ | one Tcl script for each stage of the flow |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration, locked limits and the pending list |
| doc/ | specification, interface, verification and design review |
| runs/ | run table, run records, report excerpts and the layout picture |
