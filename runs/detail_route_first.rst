First detailed route
====================

1. Run
------

The main run's global route (overflow 0, setup -25.8 ps and hold +2.5 ps at
global route) went to detailed routing on 8 threads with an end iteration
of 64. The first stage script called ``detailed_route`` with
``-bottom_routing_layer``, which this OpenROAD refuses::

   [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.

The stage was split in two, ``global_route.tcl`` writing ``6_1_grt.odb`` and
``detail_route.tcl`` reading it, so that the router restarts from the
global route and not from the tree.

2. Tool lines
-------------

The violation count after each iteration fell as follows::

   iteration    0      1     2     3     4    5    6    7    8    9   10  11  13  16  28
   violations   19671  6410  5998  1685  1074 487  411  342  204  128  44  14  6   1   1

Pin access took 3.5 minutes, and iterations 0 to 2 about 11 minutes each.

3. Diagnosis
------------

The count fell to 6 at iteration 13 and to 1 at iteration 16, and then held.
Each later iteration takes about a minute, so the 64 iterations of the
setting end about 50 minutes after the count stopped falling.

4. Fix
------

None in this run. The places of the last markers are written to
``6_route_drc.rpt`` only when the router ends, so whether they lie at the
channel mouths of the macro row, where global routing was congested, is
not known yet.

5. Before and after
-------------------

The figures of the main run so far are these.

=======================  ==============
Figure                   Main run
=======================  ==============
global route overflow    0
setup slack (global)     -25.8 ps
hold slack (global)      2.5 ps
router violations        1 from iteration 16
=======================  ==============

6. Restart
----------

The router process ended with the session that had started it, at iteration
32 and still at one marker, so ``6_route.odb`` was never written. Detailed
routing was started again from the same ``6_1_grt.odb`` on 14 threads with
the end iteration at 24 (``route_iterations``), since the count had stopped
falling at iteration 16. The second run took the same course::

   iteration    0      1     2     3     ...  13   16  21
   violations   19671  6410  5998  1685  ...  14   1   1

Pin access and iterations 0 to 2 took about 24 minutes on 14 threads,
against about 37 on 8. The one marker left is for the ECO stage's route, which ends at
iteration 8 (``eco_route_iterations``).
