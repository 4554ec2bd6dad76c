First ECO on the routed block
=============================

1. Run
------

The ECO stage read ``6_route.odb`` of run main-1 with the SPEF extracted from
it, at SS and FF. Before any change the block stood as follows::

   before ECO
     setup_ps       -67.45
     tns_ps         -2898.96
     hold_ps        -9.69
     slew            102
     capacitance       0

The first attempt stopped in OpenSTA while counting fanout violations
(``Signal 11`` in ``sta::CheckFanouts::check``). The block sets no fanout
limit, so the count was taken out of the stage.

2. Tool lines
-------------

The repair itself ran in a few minutes::

   [INFO RSZ-0034] Found 11 slew violations.
   [INFO RSZ-0051] Resized 118 instances: 13 up, 0 up match, 0 down, 105 VT
   [INFO RSZ-0046] Found 73 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 76 hold buffers.
   ECO: 794 nets to route again

The route that followed began far from clean::

   iteration    0      1     2     3
   violations   11366  3386  2555  1951

3. Diagnosis
------------

Destroying the wires of 794 nets and routing them again between the old
wires gives the router about as much to clear as the first detailed route
did, and it clears it at about the same pace. With 20 iterations it would
have taken about as long as the main route (about 55 minutes).

4. Fix
------

The ECO route was stopped at iteration 3, because the whole sign-off run
had to start within the session. The sign-off run of main-1 reads the routed
database without the ECO's changes (``7_eco.odb`` is a copy of
``6_route.odb``), so its timing shows the misses above. The next ECO should
keep every unchanged net's wires and route only the 794 changed nets (the
closing notes describe destroying the wires of just those nets, which this
stage does, so the cause of the 11,366 markers is still to be found), or
repair with ``repair_timing`` before detailed routing at global route with a
larger setup margin, so that the routed block needs no ECO.

5. Before and after
-------------------

The repair's own estimate after its changes, with the rerouted nets on
estimated parasitics, is below. None of it is in the sign-off database.

===================  =============  ====================
Figure               Routed         After repair, est.
===================  =============  ====================
setup WNS            -67.5 ps       +0.1 ps
hold WNS             -9.7 ps        +2.1 ps
slew violations      102            11 found, repaired
router markers       1              not routed
===================  =============  ====================

6. Not checked
--------------

The repaired database was never routed clean, so its extracted timing is not
known.
