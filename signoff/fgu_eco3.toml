# ============================================================================
# fgu_eco3.toml   Sign-off of ECO 3, release 1.3
# ============================================================================
include = "signoff/fgu.limits.toml"
name = "fgu-eco3"
design = "eco/eco3/design.json"
patience = 4

[files]
synth = "build/fgu_eco3/1_synth.v"
odb   = "build/fgu_eco3/final.odb"
gds   = "build/fgu_eco3/final.gds"

# ============================================================================
# Modes
# ============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/fgu_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fgu_shift.sdc"]

# ============================================================================
# Register file macro
# ============================================================================
# The kit's model of this macro has other ports, so the project's own
# behavioural model with the LEF's pins stands in simulation.
[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

# ============================================================================
# Scan
# ============================================================================
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "chains are stitched by location after global placement"

# ============================================================================
# Port budgets outside the limits
# ============================================================================
# The limits budget the interfaces in functional mode. Every port keeps its
# delay and driver in both modes, so the scan ports, the interfaces in shift
# mode and the clock and reset pins get entries here.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.530]
output_ns = [0.0, 0.530]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "pick_*"
modes     = ["shift"]
input_ns  = [0.0, 0.530]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "cmpl_*"
modes     = ["shift"]
output_ns = [0.0, 0.530]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "lsu_*"
modes     = ["shift"]
input_ns  = [0.0, 0.590]
output_ns = [0.0, 0.590]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "ring_in_*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "ring_out_*"
modes     = ["shift"]
output_ns = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name   = "clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name   = "ring_clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name   = "rst_n"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name   = "ring_rst_n"
driver = "BUFx2_ASAP7_75t_R"

# ============================================================================
# Structure
# ============================================================================
[[allow]]
what   = "latch"
names  = ["scan_lockup_ring"]
reason = "lockup latch between the core clock and ring clock flops of scan chain 7"

# ============================================================================
# Crossings
# ============================================================================
[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
reason = "each reset clears its own two-flop synchronizer asynchronously"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.ring_ctrl[*]_reg", "u_ring.ring_evsel[*]_reg", "u_ring.ring_cnten[*]_reg"]
reason = "each configuration bit passes its own two-flop synchronizer into clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_counters.snapshot_timer[6]_reg"]
reason = "the snapshot toggle, bit 6 of the free-running count, passes a two-flop synchronizer into ring_clk"

[[crossing]]
scheme = "qualified"
from   = ["u_counters.snapshot_count[*]_reg"]
to     = ["u_ring.ring_snapshot[*]_reg"]
reason = "the ring copies the snapshot only when the synchronized toggle changes, two ring cycles after the load"

# ============================================================================
# Power
# ============================================================================
[power]
workload = "test=workload"

# ============================================================================
# Frozen release 1.2 layout
# ============================================================================
[frozen]
start  = "build/fgu_eco2/final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["u_regfile._2064_"]
reason = "ECO 3 clears the counters and the snapshot timer from a new flop copy of the core reset and takes the load acceptance out of the LW1 data gate: the gate behind that enable is replaced by the gate without those terms at its origin, the new flop and an inverter for the clears that take the reset high take free sites, and no other cell moves"

# ECO 3 adds the flop rst_q and an inverter, replaces one gate, and fills
# the remainders of their sites. About 15 nets get new pins: the reset
# inputs of the nine clear gates, the reset nets that lose them, the LW1
# enable's inputs, the clock leaf, the scan enable and the scan chain link.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 10

[[goal]]
figure = "nets_rerouted"
max = 40
