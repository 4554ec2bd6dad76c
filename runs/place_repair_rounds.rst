Setup repair after legalization
===============================

1. Run
------

The first complete run through placement used one round of electrical
repair, legalization and setup repair at SS with a margin of 20 ps, followed
by a final legalization. Both Liberty corners were loaded, and the clocks
were ideal.

2. Tool lines
-------------

Setup repair met its margin, and the final legalization lost it again on
the multiplier's product register::

   Iter | ... |    WNS   |   StTNS    |   EnTNS    |  Viol  |  Worst
      0*| ... | -304.254 |   -12477.4 |   -23654.6 |    469 | u_fmul.fm_x2_pp_sum\[307\]_reg/D
   final| ... |   20.314 |        0.0 |        0.0 |      0 | u_fmul.fm_x2_pp_sum\[26\]_reg/D

   u_fmul.fm_x3_product[98]_reg/D (SDFHx1_ASAP7_75t_L) 1106.76 1116.81  -10.05 (VIOLATED)

3. Diagnosis
------------

Repair sized 390 cells to a faster threshold and added 25 buffers in place,
overlapping their neighbours. Legalization then moved cells by up to 31 um,
and the product adder's paths, which had the least margin, lost up to 30 ps.

4. Fix
------

A second full round of setup repair and legalization fixed that run
(+10.1 ps), but not the next, where the final legalization again moved a
cell by 28 um and left -17.8 ps on the same product register. The second
round now only swaps thresholds, sizes up and swaps pins. On that database it
ended at +20.5 ps, and legalization moved nothing::

   [INFO RSZ-0100] Repair move sequence: VTSwapSpeed SizeUpMove SwapPinsMove
   final |  0 |  8 |  0 |  0 |  3 | +0.0% | 20.530 | 0.0 | 0.0 | 0 | u_bypass.opb_r_fa\[28\]_reg/D
   max displacement            0.0 u

5. Before and after
-------------------

The runs ended as follows at SS.

=========================  =========  ==========  ===========  =============
Figure                     One round  Two rounds  Two rounds   Sizing round
=========================  =========  ==========  ===========  =============
WNS before repair          -304.3 ps  -281.7 ps   -240.6 ps    -240.6 ps
endpoints before repair    469        505         447          447
WNS after legalization     -10.1 ps   +10.1 ps    -17.8 ps     +20.5 ps
TNS after legalization     -23.4 ps   0.0 ps      -36.5 ps     0.0 ps
=========================  =========  ==========  ===========  =============

The runs had newer RTL and floorplan settings from left to right, so the
figures before repair differ. The last column is the sizing round run on the
database of the third. The flow with one full round and the sizing round
then gave the same +20.5 ps on 36,963 cells, with 0.6% of them SLVT.

6. Not checked
--------------

Hold is not repaired or reported before the clock tree. Routing congestion
at this stage is judged only by the placer's estimate.
