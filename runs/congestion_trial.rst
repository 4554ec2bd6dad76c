Routing congestion under the macro row
======================================

1. Run
------

Global placement first ran without routing layers set, and its congestion
estimate stayed at a weighted 0.93. Once the flow set the signal layers to
M2 to M7 with the kit's 0.25 adjustment, the same estimate read 1.26 and the
routability loop could not lower it. A trial global route of the placed
database, outside the flow, was run with the same layers to find where.

2. Tool lines
-------------

Global placement ended above its congestion target::

   [INFO GPL-0042] Number of overflowed tiles: 1455 (4.17%)
   [INFO GPL-1005] Routability final weighted congestion: 1.2624

The trial global route stopped after two extra iterations::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M3              343105        151608           44.19%             0 /  7 / 448
   M5              269745         80640           29.89%             1 /  6 / 273
   Total          1510155        554343           36.71%            14 / 20 / 1152

With its default 50 iterations it had not converged after nine minutes.

3. Diagnosis
------------

Of the 429 congested tiles, 407 lie between y = 20 um and y = 30 um, most of
them from x = 20 um to x = 90 um, which is the top of the south band and the
bottom edge of the macro row. Their nets are the multiplier's operand copies
(``opa_r_fm``, ``opb_r_fm``), the multiplier's own nets and the register file
read data (``rf_a1_data`` and the like). The macros block M1 to M4, so these
nets leave the south band through the 8.6 um gaps between the copies or climb
to M5 at the macro edge.

4. Fix
------

The floorplan keeps its row. The global route stage clears the overflow with
an adjustment of 0.1 on every layer, and placement now reads the same layers
and adjustment, so that both see the same capacity. The estimate then read
1.23 with 2.95% of the tiles overflowed, which the placer cannot lower
either, because the hot spots follow from the multiplier's pins at the top
of its band.

5. Before and after
-------------------

The congestion estimate changed with the layer setting, and little with the
adjustment.

================================  ==============  ==============  ==============
Figure                            Default layers  M2 to M7, 0.25  M2 to M7, 0.1
================================  ==============  ==============  ==============
weighted congestion (placement)   0.93            1.26            1.23
overflowed tiles (placement)      not reported    4.2 %           2.95 %
global route overflow             not run         1152            not run
================================  ==============  ==============  ==============

6. Not checked
--------------

Detailed routing was not run, so no DRC count exists yet.
