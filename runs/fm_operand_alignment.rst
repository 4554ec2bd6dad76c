FM operand alignment in R
=========================

1. Runs
-------

Two runs were taken to global route on this machine, both with the
scan-enable repair that global route now makes after its last move.

=========  ===============================================================
Run        Design
=========  ===============================================================
base-7     RTL of commit 9d4ea3b, FM aligns binary32 operands in X1
align-1    RTL of commit 957242c, FM's operand registers are aligned in R
=========  ===============================================================

Both netlists came from the synthesis script before the sort that makes it
repeat (runs/synth_repeat.rst), so each is one sample of its RTL.

2. Cause
--------

Every setup miss of main-6 before its ECO ended at ``fm_x2_pp_sum``, and the
paths started at FM's operand registers or at its format bit. In the worst
path of main-6's sign-off the operand bit passes the format multiplexer of X1
(``AO21x1``, 63 ps) before the Booth recoding, and the format bit itself
drove the 104 multiplexers and the exponent logic, 963 loads, through 49
register copies made by the clone step::

   0.3497 v u_bypass.opb_r_fm[6]_reg/QN (SDFHx1_ASAP7_75t_L)
   0.4106 ^ u_bypass._2492_/Y (INVx1_ASAP7_75t_SL)
   0.4732 ^ u_fmul._12948_/Y (AO21x1_ASAP7_75t_SL)
   0.5093 v u_fmul._12957_/Y (NAND2x1_ASAP7_75t_R)

The same registers are loaded in R, whose selects are registered a cycle
early. The stage table of main-6 gave the operand registers 24.2 ps, all of
it on the late results that enter the last AND-OR level of the bypass, so the
move had to leave that level alone.

3. Fix
------

FM's operand registers now hold a binary32 operand already moved to the top
of the binary64 layout. The move is made by two copies of the bypass selects,
one masked with the format bit and one with its inverse, so the late results
still pass one AND-OR level, now twice as wide above bit 28. X1 reads the
fields without a multiplexer. The bench passed on the changed RTL
(``signoff run --only lock,design,bench``: 12 of 12 items, 1000 operations
per kilocycle, 8 cycles from issue to completion).

4. Results
----------

The figures below are from the logs of global placement, placement repair and
global route of each run.

===================================  ==========  ==========
Figure                               base-7      align-1
===================================  ==========  ==========
Synthesized cell area                4,235.0     4,270.2 um2
Cells after placement repair         37,348      36,083
Placed area, macros included         6,257       6,161 um2
Copies of ``opcode_r_fm[0]``         49          0
Setup endpoints repaired, first      575         407
Cells resized, first setup round     395         157
Second setup round                   66, 134     none needed
                                     resized
Hold buffers                         1,108       1,118
SE nets repaired after the last      3           2
move
Setup at global route (margin 40)    +40.1 ps    +40.7 ps
Hold at global route, FF             +14.4 ps    +14.8 ps
===================================  ==========  ==========

Both runs meet the repair margin at global route, so the gain shows in the
work that repair needed. The worst path of align-1 at global route starts at
``opb_r_fm[17]`` and enters the Booth recoding at once. Its recoded select
drives 23 loads with 210 ps of slew, which detailed route and the ECO may
still have to buffer.

5. Not run
----------

Neither run was taken to detailed route. The routed figures of the changed
RTL come from the clean rebuild of commit 957242c.
