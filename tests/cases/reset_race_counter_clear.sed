# ============================================================================
# reset_race_counter_clear.sed   Counters and timer cleared by rst again
# ============================================================================
s/if (rst_q || counter_clear)/if (rst || counter_clear)/
s/if (rst_q)$/if (rst)/
