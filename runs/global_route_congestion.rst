Global route congestion and repair order
========================================

1. Run
------

Global routing was run on the clock tree database with signal layers M2 to
M7 and clock nets on M5 and M6. The first setting reserved 50% of M2, 35% of
M3 and 20% of M4 to M7 for pin access.

2. Tool lines
-------------

The router could not clear its overflow and was stopped after 13 of 50
extra iterations, at about a minute each::

   [INFO GRT-0101] Running extra iterations to remove overflow.
   [INFO GRT-0102] Start extra iteration 13/50

Short trials of eight iterations each gave the following overflow::

   0.25 on every layer, clocks M5-M6       Total   14 / 17 / 927
   0.25 on every layer, clocks M4-M7       Total   12 / 20 / 917
   0.25 on M2, 0.2 on M3, 0.1 above        Total   10 / 12 / 185
   0.1 on every layer                      Total    6 /  6 /  90

3. Diagnosis
------------

The block used only 41% of its routing at 0.25, so the layers were not
short. Every overflowing gcell lay in the row at y = 23.4 um, just below the
macro row, under the mouths of the channels of copies A and B (x = 20 to 30
um and 60 to 70 um). The nets there are the multiplier's own: the placer
packs the top of the south band, where the operand registers pull the
multiplier cells toward the channels. Moving the clock nets changed
nothing.

4. Fix
------

The adjustment is 0.1 on every layer. The full run then cleared the
overflow in 5 minutes, at 33% usage::

   Total          1796091        587348           32.70%             0 /  0 /  0

The first route with that setting met setup after the setup repair (+20.3
ps), but the 614 hold buffers that followed were legalized in the packed
south band and cost the x3 product paths 100 ps::

   u_fmul.fm_x3_product[78]_reg/D (SDFHx1_ASAP7_75t_L) 1378.64 1461.32  -82.68 (VIOLATED)

The gate before detailed routing (-50 ps) stopped that run. The stage now
repairs setup again on the legal placement after the hold round.

5. Before and after
-------------------

The figures are at SS with global route parasitics.

===========================  ==================  ===================
Figure                       0.5/0.35/0.2        0.1 on every layer
===========================  ==================  ===================
overflow                     not cleared         0
setup slack after hold       not reached         -82.7 ps
total negative slack         not reached         -981.9 ps
hold slack                   not reached         4.8 ps
===========================  ==================  ===================

6. Not checked
--------------

A soft blockage at the channel mouths, which would give the detailed router
more room there, was not tried, because it changes the placement stage.
