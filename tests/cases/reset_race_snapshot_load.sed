# ============================================================================
# reset_race_snapshot_load.sed   Snapshot load gated by the reset again
# ============================================================================
s/wire snapshot_load = (snapshot_timer\[5:0\] == 6'h3f);/wire snapshot_load = ~rst \& (snapshot_timer[5:0] == 6'h3f);/
