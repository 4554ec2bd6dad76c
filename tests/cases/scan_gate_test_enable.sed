# ============================================================================
# scan_gate_test_enable.sed   Clock gate whose test enable is tied low
# ============================================================================
# The first multiplier stage's gate then passes the clock in shift only when
# its functional enable happens to be high, so chains through fm_x2 break.
/\\u_fmul\.u_x2_gate\.u_icg /,/;/ s/\.SE([^)]*)/.SE(1'b0)/
