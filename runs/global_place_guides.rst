Placement guides
================

1. Run
------

The plan places the multiplier alone in the south band, the other pipes with
issue and completion in the north band, and the ring node at the west edge.
The first floorplans drew three guides for this, as ``INCLUSIVE`` regions
with a group each: the south band for ``fgu_fmul``, the north band for
``fgu_issue``, ``fgu_complete``, ``fgu_fadd``, ``fgu_gadd`` and
``fgu_gmul``, and a west strip of the north band for ``fgu_ring``. The
trials ran plain global placement at a density of 0.70 on an early netlist
of the block, before the ring node RTL was complete.

2. Tool lines
-------------

Each region was placed as a problem of its own and finished, but the cells
outside every region did not spread::

   [INFO GPL-1016] Region 'north_band' placement finished at iteration 437
         2600 |   0.9967 |  9.191984e+05 |   +0.04% |  9.78e+32 |
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

A second trial with the three boxes tiling the core, so that no two overlap,
diverged in the same way at an overflow of 0.63.

3. Diagnosis
------------

The global placer keeps every cell that is not in a region out of the
region's box, whatever its type. With three guides, the bypass, register file
and counter cells were left with the macro row band alone, which the six
macros and their halos cut into narrow pieces, and the top-level problem did
not converge.

4. Fix
------

Only the multiplier keeps a guide, the south band. The north band and the row
band are then open to all other units. The pins and the operand registers
draw the north units toward the row and under their pins, and the ring
node's own pins draw it to the west edge, as the plan asks.

5. Before and after
-------------------

The two floorplans placed as follows in the same plain global placement.

==========================  ====================  ===================
Figure                      Three guides          Multiplier guide
==========================  ====================  ===================
top-level overflow          0.9967 at iter. 2600  0.10 at iter. 401
result                      GPL-0305              converged in 55 s
==========================  ====================  ===================

6. Not checked
--------------

Whether the north units stay in the north band is not enforced. It was seen
on a picture of the trial placement and is not tested by any check.
