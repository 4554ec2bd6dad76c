# ============================================================================
# whitebox_write_gate.sed   Macro write clocks left running
# ============================================================================
# Every copy gets the change, since the wrapper serves all six macros.
s/\.enable      (write_enable)/.enable      (1'b1)/
