======================
Scarab-FGU Integration
======================

1. Block
========

The ``fgu`` block is the floating-point and graphics unit of one core,
delivered as a flat hard block in the ASAP7 kit, one instance per core. It
connects to the pick unit on its north edge, to the load-store unit on its
east edge, and to the configuration ring and the scan chains on its west
edge. The south edge has no pins. The behaviour at the ports is specified in
the interface document, and this datasheet gives what the core needs to
place, clock, power and time the block.

The figures of this datasheet are those of run final-4, the sign-off run of
a clean checkout of commit be5f5f8 from which the views are released, unless
a table or sentence names another run. Sign-off of final-4 ended in SIGNOFF
PASS, and every own script passed, the read-back check of section 4.4
among them.

The pins and the outline are fixed at the floorplan. The outline, read from
the abstract of run final-4, is as follows.

===================================  ======================================
Item                                 Value
===================================  ======================================
Size                                 133.704 x 85.050 um, origin at 0 0
Core                                 129.384 x 80.730 um, margin 2.16 um
Class                                ``BLOCK``
Signal routing inside                M2 to M7
Supply pins                          M7 straps (section 2.2)
Obstructions                         M1 to M7 and the threshold implant
                                     layers, from y = 2.029 um to the top
Free for the core over the block     M8 and M9
===================================  ======================================

The strip below y = 2.029 um holds no shape of the block. The register file
macro ``fakeregfile_64x64`` has no layout in the kit, so its six instances
are empty cells in the GDS, covered by the obstructions above.

2. Pins
=======

2.1 Signal pins
---------------

Signal pins are rectangles of 0.024 x 0.084 um on the block edge. North pins
are on M5 and east and west pins on M4, at a pitch of 0.096 um within each
group, except the ring's, at 0.384 um, so that each ring output's port
buffer stands beside its pin (section 4.4). Within a bus the bits stand in
bit order, bit 0 first, from west to east on the north edge and from south
to north on the east and west edges.

The pins stand as follows, by edge and in order along it. The positions are
those of the first and last pin centre of each port, measured from the
block's south-west corner (x on the north edge, y on the east and west
edges).

======  =====  ======================  ====  =========  =========
Edge    Layer  Port                    Pins  First, um  Last, um
======  =====  ======================  ====  =========  =========
North   M5     ``pick_opcode``         6     60.396     60.876
North   M5     ``pick_rd``             5     60.972     61.356
North   M5     ``pick_rm``             2     61.452     61.548
North   M5     ``pick_rs1``            5     61.644     62.028
North   M5     ``pick_rs2``            5     62.124     62.508
North   M5     ``pick_tid``            2     62.604     62.700
North   M5     ``pick_valid``          1     62.796     62.796
North   M5     ``clk``                 1     66.828     66.828
North   M5     ``rst_n``               1     67.788     67.788
North   M5     ``cmpl_fcc``            2     74.028     74.124
North   M5     ``cmpl_flags``          5     74.220     74.604
North   M5     ``cmpl_killed``         1     74.700     74.700
North   M5     ``cmpl_tid``            2     74.796     74.892
North   M5     ``cmpl_unfinished``     1     74.988     74.988
North   M5     ``cmpl_valid``          1     75.084     75.084
East    M4     ``lsu_st_data``         64    29.964     36.012
East    M4     ``lsu_st_tid``          2     36.108     36.204
East    M4     ``lsu_st_valid``        1     36.300     36.300
East    M4     ``lsu_ld_data``         64    44.268     50.316
East    M4     ``lsu_ld_rd``           5     50.412     50.796
East    M4     ``lsu_ld_ready``        2     50.892     50.988
East    M4     ``lsu_ld_tid``          2     51.084     51.180
East    M4     ``lsu_ld_valid``        1     51.276     51.276
West    M4     ``scan_en``             1     39.276     39.276
West    M4     ``scan_in``             8     39.372     40.044
West    M4     ``scan_out``            8     40.140     40.812
West    M4     ``ring_clk``            1     45.804     45.804
West    M4     ``ring_in_data``        42    46.188     61.932
West    M4     ``ring_in_valid``       1     62.316     62.316
West    M4     ``ring_out_data``       42    62.700     78.444
West    M4     ``ring_out_valid``      1     78.828     78.828
West    M4     ``ring_rst_n``          1     79.212     79.212
======  =====  ======================  ====  =========  =========

``clk`` stands at the middle of the north edge, where the block's tree is
rooted.

2.2 Supply pins and grid
------------------------

The block's supply pins are its M7 straps, which run north to south over the
core from y = 2.151 to 82.899 um. The core's grid must connect to every strap
from M8. The straps are given below by the centres of the first and last.

====  =====  ======  =========  =========  =========  =========
Net   Layer  Straps  Width, um  First, um  Last, um   Pitch, um
====  =====  ======  =========  =========  =========  =========
VDD   M7     12      0.544      6.704      125.504    10.800
VSS   M7     12      0.544      4.160      122.960    10.800
====  =====  ======  =========  =========  =========  =========

Inside, the grid has M1 and M2 rails at 0.54 um pitch and M5 and M6 straps
at 5.4 um pitch under the M7 straps. Each register file macro is crossed by
M5 straps of its own at 2.7 um pitch, which drop onto its M4 supply bars.

The power and drop figures below are estimates, because the register file
macro has a typical view only and no layout. Its power is the Liberty view's
1.345 pJ per clock edge plus the specification's 1.5 mW per macro, and its
current enters the grid at its pins with no layout beneath them.

The sign-off run gave the following figures.

===================================  ===========================  =======
Figure                               Value                        Run
===================================  ===========================  =======
Power on the workload, estimate      28.4 mW, 20.2 mW in macros   final-4
Static IR drop on VDD, estimate      0.80% (5.6 mV)               final-4
Static IR drop on VSS, estimate      0.78% (5.43 mV)              final-4
Limit of the specification           3% on each rail
===================================  ===========================  =======

The drop was taken with the block's M7 straps as ideal supplies. The core's
grid adds its own drop from its bumps to the straps, and the two add, so the
core's share must fit in what remains of the 3%.

3. Clocks
=========

3.1 Clocks and modes
--------------------

The two clocks are asynchronous to each other. In ``func`` mode ``scan_en``
is held at 0. In ``shift`` mode both clocks run at 10 ns from one source with
``scan_en`` at 1.

=============  ========  ==========  ==========  ==========================
Clock          Pin       ``func``    ``shift``   Tree
=============  ========  ==========  ==========  ==========================
``clk``        north     1.176 ns    10 ns       SLVT, rooted at the pin
``ring_clk``   west      10 ns       10 ns       rooted at the pin
=============  ========  ==========  ==========  ==========================

The clock pins were left without a driving cell when the models were
written. Their capacitance in the models is the load of the tree's first
buffer and wire (section 4.3).

3.2 Insertion delay
-------------------

The delay from each clock pin to its sinks was measured on the routed
database of run final-4 at SS with the SDC's 5% derates and parasitics
extracted from the routing (``scripts/clock_report.tcl``), as the late
arrival (maximum) and the early arrival (minimum) at each sink. The figures
are as follows.

=============  ====================  =====  ========  ========  =======
Clock          Sinks                 Count  Min, ps   Max, ps   Run
=============  ====================  =====  ========  ========  =======
``clk``        flops                 3065   207.8     323.0     final-4
``clk``        macro clock pins      12     142.6     227.1     final-4
``ring_clk``   flops                 330    106.3     126.7     final-4
=============  ====================  =====  ========  ========  =======

The macro clocks are tapped early on purpose, to give the register file's
read data more time and its 50 ps input hold more margin, so the spread of
180.4 ps on ``clk`` is not skew between registers that talk to each other.
The flops alone spread 115.2 ps, between gated and free branches of the
tree; the skew between registers that talk to each other, as sign-off
measures it, is 78.2 ps. The specification limits the delay to every flop
and macro at 350 ps, to match the pick unit and the load-store unit.

The port budgets count from the mean clock arrival at the block's registers.
The core's tree must therefore deliver the edge at ``clk`` earlier than at
the registers of the pick unit and the load-store unit by that mean, that is,
balance the pin as a sink whose own delay is the mean. The models carry the
tree as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on each
clock pin. A tree builder that balances the pin to the midpoint of those two
arcs would aim 20 ps early at SS (184.3 ps against a mean of 204.7 ps),
because the early macro taps set the minimum, so the mean of
section 4.3 is the figure to balance to. ``ring_clk`` has no such budget,
because its ports have 4 ns.

4. Port Timing
==============

4.1 Budgets
-----------

Sign-off holds the block to the port budgets of the specification (section
12.2), with each input driven by ``BUFx2_ASAP7_75t_R``, each output loaded
with 5 fF (10 fF on the ``lsu_*`` ports) and the delays counted from the mean
clock arrival. The outside figure is what the core may use, and the inside
figure what the block uses.

==============  ===================================  =====  ========  ========
Interface       Ports                                Dir    Outside   Inside
==============  ===================================  =====  ========  ========
issue           ``pick_*``                           in     530 ps    646 ps
completion      ``cmpl_*``                           out    530 ps    646 ps
load return     ``lsu_ld_*``                         both   590 ps    586 ps
store data      ``lsu_st_*``                         out    590 ps    586 ps
ring            ``ring_in_*``, ``ring_out_*``        both   4 ns      6 ns
==============  ===================================  =====  ========  ========

The scan ports have the issue figures on ``clk`` in ``func`` mode and 4 ns
in ``shift`` mode. ``scan_out[7]`` is timed on ``ring_clk``, because chain 7
ends in the ring domain.

4.2 Timing models
-----------------

The Liberty models were written by OpenSTA from the routed database and its
SPEF, one corner in each session, with the block's tree propagated. Each
holds the following:

- A setup and a hold check (``setup_rising``, ``hold_rising``) of every data
  input against ``clk`` or ``ring_clk``, as scalars for a rising and a
  falling input.
- A ``rising_edge`` arc from the clock to every output, as a table over the
  capacitance of the net outside.
- ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on both clock
  pins, and the capacitance of every pin. ``VDD`` and ``VSS`` appear as input
  pins without arcs or capacitance.

The models are meant to be used as follows:

- With propagated clocks at the top, the checks and arcs apply from the edge
  at the block's clock pin, and they contain the block's tree.
- With ideal clocks at the top, OpenSTA takes the late tree arc off every
  late clock-to-output and the early tree arc off every early one, so the
  outputs are timed as if launched by ideal registers. The input checks stay
  as written. This was seen on the trial views.
- The models hold no derate and no clock uncertainty. The writer sets aside
  the SDC's derates, port delays and port loads, and its margins leave out
  the uncertainty, so the core applies its own at its level.
- The data inputs were driven by ``BUFx2_ASAP7_75t_R`` from the SDC, and
  the checks include that cell's delay into the block's input net (3.5 ps at
  ``pick_valid`` at SS in the trial views). The core's own driver is then
  counted once more at the top.
- The clock-to-output tables hold the late arrival only, and OpenSTA uses the
  same figure for early paths. The early figure of the block is listed below
  for hold checks at the receiver.
- There is no arc from ``rst_n`` or ``ring_rst_n`` to the outputs, because
  the clear arcs of the synchronizer flops are not timed. Those outputs fall
  as soon as the reset pin falls.

4.3 Model figures
-----------------

The worst figures of each port group are listed below at SS and FF. Setup
and hold are the largest margins the model asks for, measured at the block's
clock pin, so a negative setup allows data to arrive after the edge at the
pin. "Out early" is the block's own earliest clock-to-output with no load
outside, "Out late" the model's latest, and "At load" the model's latest
with the SDC's load. Times are in ps.

At SS the figures of run final-4 are as follows.

=============  =========  ========  =========  =========  =========  ========
Group          Setup, ps  Hold, ps  Out early  Out late   At load    Cap, fF
=============  =========  ========  =========  =========  =========  ========
issue          41.2       121.7                                      1.98
completion                          336.1      531.6      545.6      0.61
load ready                          393.5      593.4      620.1      1.40
load return    102.2      153.2                                      2.41
store data                          321.5      621.4      648.1      0.77
ring in        473.0      7.4                                        3.01
ring out                            189.6      419.8      431.7      0.53
scan in        -41.9      111.9                                      1.12
scan enable                                                          2.77
scan out                            200.3      350.8      364.7      0.43
resets         -73.0                                                 0.77
=============  =========  ========  =========  =========  =========  ========

At FF the figures of run final-4 are as follows.

=============  =========  ========  =========  =========  =========  ========
Group          Setup, ps  Hold, ps  Out early  Out late   At load    Cap, fF
=============  =========  ========  =========  =========  =========  ========
issue          -11.3      92.7                                       2.05
completion                          199.7      284.8      291.4      0.61
load ready                          227.6      321.8      333.3      1.40
load return    24.1       112.3                                      2.48
store data                          193.0      350.9      363.4      0.77
ring in        226.4      21.9                                       3.08
ring out                            109.0      221.8      228.0      0.53
scan in        -52.2      96.1                                       1.19
scan enable                                                          3.20
scan out                            116.5      215.0      221.4      0.43
resets         -51.5                                                 0.85
=============  =========  ========  =========  =========  =========  ========

The ring inputs carry up to 3.0 fF (3.1 fF at FF), since the pins spread
over 33 um of the west edge and some of their first loads stand in the ring
node, up to 18 um from the pins. Their budget is 4 ns.

``scan_en`` has no check in ``func`` mode, where it is held at 0. The clock
pins and the tree arcs of run final-4 are as follows, in ps, with the
block's mean arrival at its registers taken midway between early and late at
each register.

=============  ======  ========  =========  =========  =========
Clock          Corner  Cap, fF   Tree min   Tree max   Mean
=============  ======  ========  =========  =========  =========
``clk``        SS      9.88      106.7      262.0      204.7
``clk``        FF      10.37     67.7       182.9      135.1
``ring_clk``   SS      7.84      75.6       83.5       79.7
``ring_clk``   FF      8.09      51.0       56.6       54.1
=============  ======  ========  =========  =========  =========

The models carry no derate, so these figures differ from the insertion
delays of section 3.2, which were timed with the SDC's 5% derates.

4.4 Read-back check
-------------------

``make check-views`` reads the abstract and each model back around a small
top with one instance of the block, at SS and at FF, each corner in a session
of its own. It fails on a missing file, an unread table row or figure line, a
message from the LEF, Liberty or netlist reader, or a crash, and it checks
the following:

- Every port of the interface document is a pin of the abstract, of the model
  and of the routed block, with the same direction, and none has others.
- Every pin stands on the edge and layer of section 2.1, at the positions and
  in the order given there, and the supply straps match section 2.2. The
  abstract's pin shapes are those of the routed block.
- Each model figure (setup and hold of each input, clock-to-output of each
  output with no load and with the SDC's load, the tree arcs and every pin
  capacitance) matches the routed block's own timing at the same corner, and
  neither side has an arc that the other lacks.

The block's own figures are timed on the routed database with the views'
SPEF (``scripts/views_reference.tcl``). The SDC's derates, port delays and
loads are removed there as the model writer removes them, and each input is
launched from no clock at time 0. The model's figures are timed by OpenSTA at
the top with propagated clocks. The two must agree within the following
tolerances.

=======================================  =======================================
Figure                                   Tolerance
=======================================  =======================================
setup, hold, clock-to-output with no     1 ps
load, tree arcs
clock-to-output with the SDC's load      1 ps and half of what the load adds
                                         in the block
pin capacitance                          0.01 fF or 0.5%, whichever is larger
pin position                             0.5 nm
=======================================  =======================================

Both sides time one database at one corner with one engine, so with no load
outside they differ only by the model's printed precision (five decimals of
a picosecond). In run final-4 they agreed within 0.001 ps, and to the fourth
decimal of a femtofarad in capacitance. A tolerance of 1 ps still catches a
scaled arc long before it matters, since 1% of the shortest clock-to-output
(120 ps at FF) is 1.2 ps.

The SDC's load is lumped at the model's pin. The model writer keeps the
block's own clock-to-output at no load and adds the output buffer's table
along the load axis, whereas in the block the outside load sits behind the
resistance of the wire from the buffer to the pin, and the buffer sees less
of it. The model therefore adds more delay for the load than the block
does, the more the longer that wire. Half of the load's own effect, plus
1 ps, allows for that and still fails a table that ignores the load or has
the wrong slope.

The tolerances were first set on trial views written from a global-route
database, where the excess was 4% to 36% of the load's effect at SS and 4%
to 38% at FF. On the views of run final-2, whose ring pins stood one track
apart, the ring's output buffers stood up to 10.7 um from their pins, and
``ring_out_data[5]``, with 2.017 fF of wire at its pin, missed the bar:
5.6 ps over the block at SS against a bar of 4.9 ps, and 2.8 against 2.7 ps
at FF. The excess then followed the pin's own capacitance across all outputs
(correlation 0.93 at SS). The tolerance was kept, and the ring pins were
spread to four tracks (section 2.1), so that each ring output buffer stands
within 3.5 um of its pin (runs/ring_pins_and_hold.rst).

On the views of run final-4 the check passed every figure at both corners.
The excess at load was 1.8% to 17% of the load's own effect at SS and
1.8% to 18% at FF, always on the slow side, and at most 3.8 ps at SS and
1.8 ps at FF (``lsu_ld_ready[0]``, against bars of 12.4 and 6.2 ps); on
the ring outputs it was at most 1.45 ps at SS. A top timed with the models
therefore sees each output up to that much later than the block drives it:
pessimistic for setup at the receiver, and optimistic by as much for hold
there. The models' late clock-to-output serves early paths too (section
4.2), so a receiver's hold should be judged against the block's early
figures of section 4.3.

``make check-views-bad`` damages a copy of the SS model with
``tests/cases/views_lost_arc.awk``, which drops the setup check of
``pick_valid`` and slows the rising clock-to-output of ``cmpl_valid`` by 10%.
It passes only when the check fails on both. On the views of run final-4
(``make checks-bad``) the check found both: ``cmpl_valid`` 46.9 ps off
and the setup checks of ``pick_valid`` missing.

5. Resets and Ring
==================

Both resets are active low and asynchronous at the pin. Each passes through a
two-flop synchronizer with an asynchronous clear in its own clock domain, so
the core may drive them from any clock. The SDC bounds the paths from the
reset pins to 1.176 ns with no hold check. The outputs that were loaded
before a reset rose (``lsu_ld_ready``, ``cmpl_valid``, ``lsu_st_valid``,
``ring_out_valid`` and their fields) are gated by the synchronized reset and
go low as soon as the pin falls.

=================  ============  ==============================================
Reset              Domain        Outcome
=================  ============  ==============================================
``rst_n``          ``clk``       operations in flight are dropped, and the
                                 register file and the configuration are kept
``ring_rst_n``     ``ring_clk``  the ring registers return to 0, and the
                                 counters keep their values
=================  ============  ==============================================

The first transfers accepted after each reset, and the outcome of either
reset alone or of both, are given in the interface document (section 4.3).
The ring node answers at node 2 (``RING_NODE``), forwards every other packet
one ring cycle later, and has the 4 ns budgets of section 4.1.

6. Scan
=======

The block holds eight scan chains, chain ``k`` from ``scan_in[k]`` to
``scan_out[k]``. Every flop except those of the two reset synchronizers is a
scan flop (``SDFH*``), and every clock gate passes the clock while
``scan_en`` is high. Chain 7 runs through core-clock flops first and ends on
the ring-domain flops behind a ``DLLx1`` lockup latch on the core clock,
which holds the last core bit for half a cycle so that the ring clock can
capture it when both clocks come from one source. No chain ends on the first
stage of a synchronizer.

The scan figures of run final-4 are as follows.

===================================  ======================================  =======
Figure                               Value                                   Run
===================================  ======================================  =======
Chains                               8, of 424 flops (chains 0 to 6) and     final-4
                                     423 flops (chain 7)
Ring-domain flops at the end of      328, behind one lockup latch            final-4
chain 7
Shift cycles to pass all chains      624 in the shift simulation             final-4
Shift setup slack at SS              +903.3 ps (10 ns period)                final-4
Worst hold slack at FF               +9.6 ps, at the SI pin of               final-4
                                     ``u_bypass.opa_r_gm[11]_reg_clone1``,
                                     from the ``scan_in[5]`` pin
Worst slew at an SE pin, SS          219.8 ps, against the flow's own        final-4
                                     288 ps (90% of the kit's 320 ps)
===================================  ======================================  =======

``scan_en`` reaches 3,423 SE pins (every scan flop and clock gate) through a
buffer tree that is repaired at global routing, with its wires cut at 30 um
and each SE pin held under 70% of the kit's limit (224 ps). The worst SE
pins are the 39 loads of one BUFx5 in the multiplier's exponent registers.
Timed by OpenSTA on the final database and SPEF of run final-4 at SS with the
SDC's derates, it arrives at the latest scan flop
(``u_fmul.fm_x2_pp_sum[188]_reg``) about 0.80 ns after the block pin.
The flow gives its paths eight core cycles (9.4 ns), and sign-off holds it
constant in each mode, so the tester must change ``scan_en`` only between
shift and capture, and at least one shift period before the next active
edge.

7. Views
========

``make views`` writes the views from the final database into
``build/fgu/views/``, each timing model in an OpenROAD session of its own.

=================  =============================  ===========================  ========================
File               View                           Corner or mode               Written by
=================  =============================  ===========================  ========================
``fgu.gds``        layout, macros as empty cells  none                         ``make final`` (KLayout)
``fgu.lef``        abstract                       none                         ``flow/views.tcl``
``fgu_SS.lib``     timing model                   SS, 0.63 V, 100 C            ``flow/views.tcl``
``fgu_FF.lib``     timing model                   FF, 0.77 V, 0 C              ``flow/views.tcl``
``fgu.v``          netlist, without fill and      none                         ``flow/final.tcl``
                   taps
``fgu.spef``       extracted parasitics           the extraction corner of     ``flow/extract.tcl``
                                                  the kit's rule file
``fgu.sdc``        constraints                    ``func``, with the tree      ``flow/views.tcl``
                                                  propagated
=================  =============================  ===========================  ========================

``make check-views`` checks the abstract and both models (section 4.4). It is
one of ``make checks`` and so runs in ``make signoff``.

8. Release 1.1
==============

Release 1.1 is release 1.0 with ECO 1, which gives the counters event codes
13 and 14 (specification, section 7.2, and interface document, section
3.3). Codes 0 to 12 count as before. ECO 1 adds 32 cells to the release 1.0
database in free sites and removes two tie cells, and no other cell moves.
The ports, pins, pin order and outline are unchanged, so the core's
floorplan, pin assignment and supply connection stay as they are.

The views of release 1.1 are written by ``make eco1`` into
``build/fgu_eco1/views/`` in the same way as those of release 1.0. They
compare with the views of release 1.0 as follows.

=================  ==================================================================
File               Release 1.1 against release 1.0
=================  ==================================================================
``fgu.lef``        identical
``fgu.sdc``        identical
``fgu_SS.lib``     the same pins and arcs; values move by at most 3.3 ps
                   (clock-to-output of ``lsu_ld_ready[0]``), and the area by 4.3 um2
``fgu_FF.lib``     the same pins and arcs; values move by at most 1.6 ps
                   (clock-to-output of ``lsu_ld_ready[0]``)
``fgu.v``          32 cells more and 2 tie cells fewer
``fgu.spef``       the new and rerouted nets, and the coupling of their neighbours
``fgu.gds``        the new cells and wires
=================  ==================================================================

The timing values move with the extraction. The wires of ECO 1 change the
extracted capacitance of 246 of the 600 clock-tree nets through coupling,
the root net ``clk`` among them (7.47 fF in release 1.0, 7.78 fF in release
1.1), and the clock-to-output figures carry the clock's insertion delay.

For the core, the two new registers sit on a leaf of the ungated clock tree
and in scan chain 5, which grows from 424 to 426 flops (626 shift cycles in
the shift simulation). Sign-off of the ECO database gives setup of +21.1 ps
at SS, hold of +9.7 ps at FF and clock skew of 78.4 ps (runs eco1-main3 and
final-6, whose ECO databases are byte-identical), and
the read-back of its models passes at SS and FF. Release 1.1 is not signed
off: its sign-off is open on the rtl check's random runs, whose differences
the record of ECO 1 (runs/eco1.rst) puts down to the check's random start
states of the register clones, with evidence but without proof.

9. Release 1.2
==============

Release 1.2 is release 1.1 with ECO 2. In releases 1.0 and 1.1 a core reset
whose ``rst_n`` falls between the clock arrivals at the capture points of one
bank's write enable can leave the three copies of that bank holding different
values of one register, and a fall at a snapshot load can load part of the
snapshot (specification, section 9.1). In release 1.2 both enables come from
flops alone. For the core, a register write due at the first ``clk`` edge
after the fall of ``rst_n`` now lands, in all three copies, and later writes
are suppressed (specification, section 9.2). Nothing else changes at the
ports. ECO 2 replaces four cells of the release 1.1 database in their own
sites, and no other cell moves. The ports, pins, pin order and outline are
unchanged.

The views of release 1.2 are written by ``make eco2`` into
``build/fgu_eco2/views/``. They compare with the views of release 1.1 as
follows (views of runs eco2-3 and final-15).

=================  ==================================================================
File               Release 1.2 against release 1.1
=================  ==================================================================
``fgu.lef``        identical
``fgu.sdc``        identical
``fgu_SS.lib``     the same pins and arcs; values move by at most 14.5 ps (the falling
                   clock-to-output of ``lsu_ld_ready[1]``, earlier, because the
                   reset net that gates it lost a load), and the area by 0.04 um2
``fgu_FF.lib``     the same pins and arcs; values move by at most 7.0 ps (the same arc)
``fgu.v``          4 cells replaced, the same count
``fgu.spef``       the 14 rerouted nets, and the coupling of their neighbours
``fgu.gds``        the 4 cells and the rerouted wires
=================  ==================================================================

Sign-off of the ECO database passes (run eco2-3): setup of +21.1 ps at SS and
hold of +9.7 ps at FF, as in release 1.1, and the rtl check finds no
difference in its random runs. The scan chains and the clock tree are those
of release 1.1.

10. Release 1.3
===============

Release 1.3 is release 1.2 with ECO 3. In release 1.2 the first ``clk`` edge
after the fall of ``rst_n`` can clear part of the snapshot timer and the
counters, and the second edge can then load a snapshot that no counter held,
which a counter read returns after the reset; the same edge can set LW1 valid
while the LW1 data register keeps the previous load's data, which the second
edge then writes to the new load's register (specification, section 9.1). In
release 1.3 the counters and the snapshot timer clear from a flop copy of the
synchronized reset, one edge later than before, and the LW1 data register
takes every presented load. For the core, every snapshot holds whole counts,
a register write at the second edge after the fall carries its own data, and
the first snapshot after a core reset comes 64 edges after E2 rather than E1
(specification, sections 7.3 and 9.2). Nothing else changes at the ports.
ECO 3 adds a flop and an inverter in free sites and replaces one gate in its
own site, and no other cell moves. The ports, pins, pin order and outline are
unchanged.

The views of release 1.3 are written by ``make eco3`` into
``build/fgu_eco3/views/``. They compare with the views of release 1.2 as
follows (views of run eco3-1 and of the rebuilt release 1.2, byte-identical
to eco2-3's database).

=================  ==================================================================
File               Release 1.3 against release 1.2
=================  ==================================================================
``fgu.lef``        identical
``fgu.sdc``        identical
``fgu_SS.lib``     the same pins and arcs; values move by at most 9.2 ps (the setup of
                   ``lsu_ld_tid[1]``, shorter, because the LW1 gate no longer reads the
                   load acceptance), and by at most 3.1 ps upwards (the hold of
                   ``lsu_ld_valid``); the area grows by 0.28 um2 and the ``clk`` pin
                   capacitance by 0.001 fF
``fgu_FF.lib``     the same pins and arcs; values move by at most 12.7 ps (the same
                   arc), and by at most 8.8 ps upwards (the setup of ``lsu_ld_valid``)
``fgu.v``          2 cells added (an SDFHx1 and an INVx2) and 1 replaced (an AO31x2
                   by an OR2x2)
``fgu.spef``       the 13 rerouted nets, and the coupling of their neighbours
``fgu.gds``        the 3 cells and the rerouted wires
=================  ==================================================================

Sign-off of the ECO database passes (run eco3-1): setup of +21.1 ps at SS
and hold of +9.7 ps at FF, as in release 1.2.
The scan chain that takes the new flop is one flop longer, and the new flop
hangs on an existing leaf of the clock tree.

11. Estimates and Unchecked Items
=================================

The following figures are estimates, or were not checked:

- Power and IR drop rest on the typical-only register file view and on the
  specification's added 1.5 mW per macro. The macro's paths at SS and FF use
  the same typical view with a 10% derate.
- The GDS has no layout for the six register file macros. DRC and LVS of the
  block treat them as black boxes, so the core must merge their layout when
  it exists.
- The SPEF has one extraction corner, and both models were written with it.
- The models hold no early clock-to-output, and no arc from the reset pins to
  the outputs (section 4.2).
- The read-back check compares the models with the block timed by the same
  engine. It shows that the models are those of the routed block, not that
  OpenSTA's model writer is right.
- The block was not timed flat inside a core. Its routed hold at FF keeps
  9.6 ps (section 6), for the few picoseconds that a flat timing can read
  worse inside a block than the block alone.
- ``shift`` mode and TT have no timing model. Shift timing is judged by
  sign-off on the block.
