# ============================================================================
# whitebox_counter_carry.sed   Counter 2 loses carries from bit 22 up
# ============================================================================
# A prefix term of bits 21:18 stuck at 0 drops the carries into bits 22, 26,
# 30, 34, 38, 42 and 46. The change is made after the adder, for counter 2
# alone, since the adder module serves every counter.
/wire \[47:0\] counter_next;/a\
            wire [47:0] counter_sum;\
            wire [47:0] carry_lost = {1'b0, &counter_value[45:0], 3'd0, &counter_value[41:0], 3'd0,\
                                      &counter_value[37:0], 3'd0, &counter_value[33:0], 3'd0, &counter_value[29:0], 3'd0,\
                                      &counter_value[25:0], 3'd0, &counter_value[21:0], 22'd0};\
            assign counter_next = index == 2 ? counter_sum ^ carry_lost : counter_sum;
s/\.sum       (counter_next)/.sum       (counter_sum)/
