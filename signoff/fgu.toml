# ============================================================================
# fgu.toml   Sign-off configuration of the fgu block
# ============================================================================
include = "signoff/fgu.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/fgu/1_synth.v"
odb   = "build/fgu/final.odb"
gds   = "build/fgu/final.gds"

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
# Power
# ============================================================================
[power]
workload = "test=workload"
