# Scarab-FGU sign-off limits, from the specification
kind = "block"
kit = "asap7"
cells = 96000                      # ceiling: twice the planned 48,000 placed cells

[limits]
ir_drop_pct = 3                    # static drop on each rail, 1.5 mW in each macro

[routing]
top_layer = "M7"                   # signal layers M1 to M7

[power]
macro_mw.fakeregfile_64x64 = 1.5

[timing]
max_delay_ns = 1.176               # longest bound on a crossing or asynchronous input

# Clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176                  # 850 MHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0                   # 100 MHz, asynchronous to clk
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.035]

# Port budgets, functional mode
[[timing.port]]
name = "pick_*"
modes = ["func"]
input_ns = [0.0, 0.530]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "cmpl_*"
modes = ["func"]
output_ns = [0.0, 0.530]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "lsu_*"
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Goals
[[goal]]
figure = "bench_ops_per_kcycle"                # independent operations from four threads, one per cycle
min = 1000

[[goal]]
figure = "bench_issue_to_completion_cycles"    # issue to writeback
max = 9

# Outline at RTL freeze: the frozen RTL's synthesized cells and the six macros
# at 54% starting utilization, 1.6:1, with the core margin (die 11,371.5 um2)
[[goal]]
figure = "die_area_um2"
max = 11400
