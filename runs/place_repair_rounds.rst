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

Setup repair and legalization now run twice. The second round starts from a
legal placement and only has the few endpoints that legalization broke.

5. Before and after
-------------------

The two runs ended as follows at SS.

=========================  ===========  ===========
Figure                     One round    Two rounds
=========================  ===========  ===========
WNS before repair          -304.3 ps    -281.7 ps
endpoints before repair    469          505
WNS after legalization     -10.1 ps     +10.1 ps
TNS after legalization     -23.4 ps     0.0 ps
SLVT share                 1.0 %        1.1 %
cells                      36,278       36,299
=========================  ===========  ===========

The second run also had newer RTL of the adder, so the figures before repair
differ. In its second round, repair found four endpoints below zero, the
worst at -8.8 ps, and fixed them with two buffers and two resized cells.

6. Not checked
--------------

Hold is not repaired or reported before the clock tree. Routing congestion
was judged only by the placer's estimate (weighted congestion 0.93).
