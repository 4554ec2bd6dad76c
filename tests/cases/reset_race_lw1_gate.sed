# ============================================================================
# reset_race_lw1_gate.sed   LW1 data gate enabled by the load acceptance again
# ============================================================================
s/\.enable      (lsu_ld_valid | gate_override)/.enable      (load_accept | gate_override)/
