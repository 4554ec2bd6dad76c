# ============================================================================
# whitebox_high_hold.sed   Held high halves load on every other read
# ============================================================================
s/else if (read_en && packet_addr == 4 + 2 \* counter)/else if (!(read_en \&\& packet_addr == 4 + 2 * counter))/
