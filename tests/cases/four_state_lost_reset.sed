# ============================================================================
# four_state_lost_reset.sed   Ring control register without its reset
# ============================================================================
# CTRL then stays unknown after reset, and so do the pipe disables and the
# clock gate override that cross from it to the core clock.
/ring_ctrl  *<= 6'd0;/d
