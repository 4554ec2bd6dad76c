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

The picture is drawn from the routed database of run final-2 before fill,
with the cells shaded by unit and the pins on their edges.
flow/layout_boxes.tcl and flow/layout_picture.py generate it in `make final`.

## Status

The block is **not signed off**. `make signoff` was run from a clean clone of
commit fe5fde1 with build/ empty (run final-2, 49 minutes). It built every
stage from synthesis to GDS, the views, the whole sign-off run and the own
scripts. Sign-off ended in SIGNOFF OPEN, with 27 checks passed, none failed
and one item open, in both modes at SS, TT and FF. The lock check passed.
Every own script passed but the read-back of the views, which found one
output slower in the model than in the block, and every own script failed
on its bad input (`make checks-bad`, run afterwards on the same database). Both open items stand in
signoff/pending:

| item | figure | cause |
|---|---|---|
| `fgu:rtl:random` | registers of u_gmul reported different all in one cycle of the random runs (24 in the default draw, 45 in the release run's draw, none with seed 2) | a fault of the command: its proof leaves 3 of 11,148 compare points undecided (`gm_x2_mul_carry[15]`, `[31]`, `[63]`, which synthesis ties low), and the random runs then report differences in registers that the same check proved equal. `make check-gm-carry` proves those carries 0 in the RTL and finds them tied low in the netlist, and stands in for the item |
| `check_views` | `ring_out_data[5]`: model 5.6 ps (SS) and 2.8 ps (FF) slower than the block at the SDC's 5 fF load, where the bar is 1 ps plus half of the load's own 7.8 ps | the model's tables lump every load at the driver and cannot hold the resistance of the output wire; this output has the longest (2.0 fF, the largest pin capacitance), the excess follows pin capacitance across all outputs, the model is the slower side, and every other figure of both models is within its tolerance (doc/integration.rst, section 4.4) |

Routed setup before the ECO was +14.2 ps, so the ECO made no threshold swap.
The earlier clean rebuilds of this session are recorded in
runs/clean_rebuild_957242c.rst and runs/clean_rebuild_4dc2e15.rst.

The build repeats byte for byte: two clones of fe5fde1 at different paths
gave identical netlists and identical databases at every stage through the
final database at the pinned thread counts, and SPEF and GDS that differ in
their dates alone (runs/synth_repeat.rst).

Known weaknesses:

- Hold at FF has 8.1 ps of slack, on the scan input of an FM operand
  register.
- The register file macro has only a typical view and no layout, so power,
  IR drop and the figures on its paths are estimates.
- Sign-off's mutant figures keep the survivors that only the white-box runs
  catch, because its bench may not reach inside the block
  (doc/verification.rst, section 4).
- The placed count is 39,000 cells against the planned 48,000, because the
  synthesized netlist came out at 35,190 cells, and no logic is added to
  reach a size.

## Release 1.0

Release 1.0 is built from commit fe5fde1. The commits after it change only
the release target's recipe, the reasons in the pending list, the documents
and the records. It is **not signed off**:
it is released from the database of run final-2, the best routed database,
with the two open items above. The release run (`make release`, the release bars, nothing open) on that
database ended in SIGNOFF FAIL with 28 checks passed, on the open rtl item
alone (runs/release_1_0.txt).

What run final-2 judged and passed: function (bench, coverage, mutants,
gate-level simulation of the synthesized and final netlists), equivalence of
the final to the synthesized netlist, structure, crossings, timing of both
modes at SS, TT and FF with extracted parasitics, clocks, electrical rules,
placement, macros, grid, routing, DRC, LVS, power and IR drop, and the
outline goal. What stays open or estimated: the two items above, and the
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

## Targets and results

Each target of the specification is listed below against the figure of run
final-2, the whole sign-off run from a clean checkout of fe5fde1, whose
figures stand in runs/signoff.csv, or of its own scripts.

| target | specification | measured in final-2 |
|---|---|---|
| setup at SS, 0.63 V, 100 C | 1.176 ns, slack >= 0 | +14.2 ps (opb_r_fm[47] to fm_x2_pp_sum[290]); TT +239.8 ps, FF +306.4 ps |
| hold | >= 0 at every corner | +8.1 ps at FF, +18.0 ps at TT, +30.2 ps at SS |
| shift mode | 10 ns, slack >= 0 | setup +894.6 ps at SS, hold +8.1 ps at FF |
| use latency GA, GM, FA, FM | 1, 3, 3, 4 cycles | 1, 3, 3, 4 (test=bypass passes) |
| issue to writeback | at most 9 cycles | 8 |
| throughput, four threads | one operation per cycle | 1000 per 1000 cycles |
| clock insertion delay | at most 350 ps to every flop and macro | 303.6 ps (flops 214.5 to 303.6, macros 149.7 to 218.3), scripts/clock_report.tcl |
| clock skew, port skew, clock-pin slew at TT | sign-off limits | 52.2 ps, 10.7 ps (limit 58.8), 47.0 ps (limit 60) |
| SE pin slew | 90% of the kit's 320 ps | 83.9 ps, scripts/clock_report.tcl |
| SLVT share | at most 25% of cells | 2.5% |
| outline | die at most 11,400 um2 | 133.704 x 85.05 um, 11,371.5 um2; 54.3% at the floorplan, 62.0% placed after routing |
| signal layers | M1 to M7 | M2 to M7, nothing on M8 or M9 |
| static IR drop | within 3% per rail, 1.5 mW added per macro | 0.70% (4.9 mV), an estimate |
| power on the workload | | 28.4 mW, 20.2 mW of it in the macros, an estimate |
| DRC and LVS | clean | clean |
| scan | eight chains, equal within 2% | 8 chains of 422 and 423 flops, shifted through in 623 cycles in simulation |
| register clones | from placed timing | clone list of 771 registers, runs/clone_list.tsv |
| placed cells | about 48,000 | 39,000 |
| multiplier rows | 27 (radix-4), 18 accepted | 27 |
| RTL coverage | 90% lines and branches | 99.8% lines, 99.7% branches |
| mutants | 26 of 30 and 14 of 20 | 27 of 30 and 18 of 20 (90%) |

## Using the repository

The test command that CI runs is `make test`.

| command | what it does |
|---|---|
| `make test` | `signoff run signoff/fgu.toml --only lock,design,bench,coverage,mutants` |
| `make ci` | the test, the flow through global placement, `signoff run --early` on the placed database, and the floorplan and scan target check with its bad case |
| `make -C model` | builds the vector generator and writes tests/cases/*.hex |
| `make place` | synthesis, floorplan, power grid and placement into build/fgu/ |
| `make final` | clock tree, global and detailed routing, ECO and its threshold swaps, fill, GDS and the layout picture |
| `make views` | GDS, LEF, Liberty at SS and at FF (one corner a session, no driving cell on the clocks), netlist, SPEF and SDC in build/fgu/views/ |
| `make checks` | the project's own scripts: clock report with the SE slew, stage table, clone list, scan shift, four-state simulation, white-box runs, GM carry proof and the read-back of the views; `make checks-bad` runs each on its bad input |
| `make signoff` | everything above from a clean checkout, then the whole sign-off run with `--record` and every own script |
| `make release` | the whole sign-off run with the release bars, on the built database |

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
| signoff/ | sign-off configuration, locked limits and the pending list |
| doc/ | specification, interface, integration datasheet, verification and design review |
| runs/ | run table, run records, report excerpts (runs/reports_final2.txt), the stage table, the clone list and the layout picture |
