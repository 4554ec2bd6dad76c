# ============================================================================
# reset_race_write_enable.sed   Bank write enables ANDed with the reset again
# ============================================================================
s/wire bank\([01]\)_write = bank\1_from_w1 | bank\1_from_load;/wire bank\1_write = (bank\1_from_w1 | bank\1_from_load) \& rst_sync_n;/
