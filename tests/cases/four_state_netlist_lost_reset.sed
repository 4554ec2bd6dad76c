# ============================================================================
# four_state_netlist_lost_reset.sed   Completion valid flop loaded with X
# ============================================================================
# The D pin of the age-7 valid flop is tied to X in the final netlist, as a
# lost synchronous reset would leave it after power-up.
/\\u_issue\.w1_valid_reg /,/;/ s/\.D([^)]*)/.D(1'bx)/
