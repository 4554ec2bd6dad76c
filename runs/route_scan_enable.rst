Scan enable during timing repair after the tree
===============================================

1. Run
------

The first global route stage of the main run read the clock tree database
with ``scan_en`` left free, as the shared stage setup now leaves it so that
its buffer tree is repaired.

2. Tool lines
-------------

The setup repair after global routing began with every scan enable pin of
the block as an endpoint::

   Iter | ... |    WNS    |   StTNS   |    EnTNS    |  Viol | Worst
     0* | ... | -1376.031 |  -2078.1  | -1078937.0  |  3213 | u_ring.ring_snapshot\[184\]_reg/SE

The run was stopped there.

3. Diagnosis
------------

With ``scan_en`` free, its input delay on ``clk`` reaches the SE pins of the
ring clock flops, so each becomes a path from ``clk`` to ``ring_clk`` with no
bound. Those paths exist in neither sign-off mode, because both hold
``scan_en`` by case analysis. Repair would have spent its passes and buffers
on them.

4. Fix
------

The routing and ECO stages hold ``scan_en`` at 0 after reading the
constraints, as functional mode does. The scan enable tree was already built
in the clock tree stage, and the scan inputs of the flops stay timed in
functional mode, so shift paths keep their hold repair.

5. Before and after
-------------------

The figures are at SS with global route parasitics, before the setup repair
of the stage.

=====================  ================  ==================
Figure                 ``scan_en`` free  ``scan_en`` held
=====================  ================  ==================
worst setup slack      -1376.0 ps        -66.0 ps
violating endpoints    3213              500
=====================  ================  ==================

6. Not checked
--------------

The SE pins are not timed in either mode, so the scan enable tree's own
slew is judged only by the electrical check.
