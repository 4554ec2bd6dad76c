Ring pins and hold margin
=========================

1. Runs
-------

=============  ==============================================================
Run            What changed
=============  ==============================================================
final-2        clean rebuild of commit fe5fde1 (runs/clean_rebuild_fe5fde1.rst)
main-7         ring pins at four M4 tracks (commit 3966983), whole flow from
               the floorplan, views, sign-off and the own checks
grt-hold20     main-7's global route with 20 ps of hold margin in place of
               15, taken to global route only
main-8         main-7's routed database with the ECO holding 10 ps of hold
               at every corner, then final, views, sign-off and the own
               checks
=============  ==============================================================

Each run used the pinned thread counts (8, and 14 for detailed routing) and
the same synthesized netlist (35,190 cells), which repeats byte for byte
(runs/synth_repeat.rst).

2. Ring pins
------------

The read-back of the views of final-2 failed on one figure: the models gave
``ring_out_data[5]`` 5.6 ps (SS) and 2.8 ps (FF) more clock-to-output at the
SDC's 5 fF than the routed block, over the bar of 1 ps plus half of what the
load adds in the block (4.9 and 2.7 ps).

OpenSTA's model writer keeps the block's own clock-to-output at no load and
adds the output buffer's table along the load axis, so the whole load is
lumped at the buffer. In the block the outside load sits behind the
resistance of the wire from the buffer to the pin, and the buffer sees less
of it. The SPEF of final-2 gave that net 2.017 fF and 360 ohm, and the
buffer stood 10.3 um from its pin. The ring's 88 pins stood at one M4 track
(0.096 um), 8.4 um of edge for 43 output buffers, so the buffers were
legalized in a cluster up to 10.7 um from their pins. Across all outputs of
final-2 the excess followed the pin's own capacitance (correlation 0.93 at
SS).

The floorplan now places the ring group in bit order at four tracks
(0.384 um), from 45.804 to 79.212 um on the west edge, centred at 73.5% of
the edge's height, within the span that the group had before
(flow/floorplan.tcl). The other groups are unchanged.

==========================================  ==========  ==========
Figure                                      final-2     main-7
==========================================  ==========  ==========
Farthest ring output buffer from its pin    10.7 um     3.5 um
Largest ring output pin capacitance         2.017 fF    0.526 fF
Worst model excess at load, ring, SS        5.6 ps      1.45 ps
Worst model excess at load, any output, SS  5.6 ps      3.80 ps
Worst excess as share of the load's effect  72% (SS)    17% (SS)
Read-back check                             fails       passes
Placement setup slack                       40.2 ps     40.1 ps
Global route setup slack                    38.0 ps     39.5 ps
Global route hold slack, FF                 9.2 ps      14.1 ps
Routed setup slack before the ECO           14.2 ps     21.2 ps
Sign-off setup slack, SS                    +14.2 ps    +21.2 ps
Sign-off hold slack, FF                     +8.1 ps     +5.6 ps
Clock-pin slew, TT                          47.0 ps     47.5 ps
Placed cells                                39,000      38,751
Cell area                                   4,999.0     4,933.2 um2
==========================================  ==========  ==========

The buffer distances are Manhattan distances from the pin's centre to the
buffer's origin, for final-2 on its final database and for main-7 on its
placed database (4_place.odb); the
excess figures from ``make check-views`` on each run's views; the sign-off
figures from each run's report. Sign-off of main-7 ended in SIGNOFF PASS
with 28 checks passed, and every own script passed. Its rtl check proved
all but 4 of 11,309 compare points (``gm_x2_mul_carry[15]``, ``[31]``,
``[47]``, ``[63]``, which synthesis ties low) and found no difference in its
64 random runs; the same signoff 1.6d had reported 45 differences from
cycle 147 on the netlist of final-2 (run of ``--only rtl`` on the final-2
database). The cause of those differences was not found; the registers it
named are fed by flow clones of the GM operand registers, which the netlist
alone has.

3. Hold margin
--------------

In main-7 hold at FF fell from 14.1 ps at global route to 5.6 ps after
detailed routing, on short scan paths into the operand registers. A top
that times the block flat reads hold inside a block a few picoseconds worse
than the block alone, so the routed block should keep about 10 ps.

grt-hold20 raised the global route's hold margin from 15 to 20 ps. The
repair then found 2,454 endpoints under the margin in place of 1,114 and
inserted 2,804 hold buffers in place of 1,296; hold at global route rose
from 14.1 to 18.9 ps. 1,508 more buffers for about 5 ps was not taken, and
the setting stays at 15 ps.

main-8 instead repairs hold on the routed database with extracted
parasitics, with 10 ps in hand (flow/eco.tcl). In main-7's routed database
33 endpoints at FF were under 10 ps, 30 of them scan inputs of operand
registers, and the ECO inserted 33 hold buffers and routed 66 nets again.

==========================================  ==========  ==========
Figure                                      main-7      main-8
==========================================  ==========  ==========
Hold buffers added by the ECO               0           33
Nets routed again by the ECO                0           66
Routed hold slack, worst corner, ECO        5.6 ps      10.1 ps
Routed setup slack, SS, ECO                 21.2 ps     21.2 ps
Sign-off hold slack, FF                     +5.6 ps     +9.6 ps
Sign-off setup slack, SS                    +21.2 ps    +21.2 ps
Placed cells                                38,751      38,784
Cell area                                   4,933.2     4,935.6 um2
==========================================  ==========  ==========

The ECO figures are the ECO's own, with the SPEF of the ECO route
(build/fgu/7_eco.rpt). Sign-off of main-8 ended in SIGNOFF PASS with 28
checks passed, and every own script passed. Its worst hold at FF, 9.6 ps,
is on the path from the ``scan_in[5]`` port into a scan input, with the
SDC's input delay, which the ECO's repair (core paths at 10.1 ps) did not
reach.

4. Clean rebuild of main-7
--------------------------

``make signoff`` from a clean clone of commit 3966983 with build/ empty
(run final-3, 43 minutes) gave SIGNOFF PASS with 28 checks passed and every
own script passing, with the figures of main-7. The databases of main-7 and
final-3 are identical from the synthesized netlist through the routed
database (sha256 of 1_synth.v, 2_floorplan.odb, 4_place.odb, 5_cts.odb and
6_route.odb).
