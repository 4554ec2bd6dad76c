Clock tree and register file gates
==================================

1. Run
------

The clock tree stage was first run on a copy of the repaired placement. The
twelve register file gates (``u_read_gate`` and ``u_write_gate`` of each
``fgu_rf_sram``) were taken off ``clk`` before the tree was built and hung
on a tree buffer afterwards. Every gate was swapped to its SLVT twin of the
same drive (``ICGx1_ASAP7_75t_SL``). The first version picked the nearest
buffer whose name carried a tree level of 1 or 2.

2. Tool lines
-------------

The level in a buffer name belongs to the net that the buffer was built for,
so gated branches and the ring clock tree matched too::

   tap u_regfile.u_sram_a0.u_read_gate.u_icg   on clknet_2_1__leaf_ring_clk
   tap u_regfile.u_sram_a1.u_read_gate.u_icg   on clknet_2_0_0_u_regfile.u_gate_w1.gated_clk
   tap u_regfile.u_sram_c0.u_write_gate.u_icg  on clknet_2_3_0_u_fmul.u_x2_gate.gated_clk

That run was stopped. With the buffers found by a walk from the ``clk``
port, the latest macro clock was still late, because the x1 gate drives the
macro clock pin (25 fF) with no buffer after it::

   1  25.55  269.57  118.34  ^ u_regfile.u_sram_a0.u_write_gate.u_icg/GCLK (ICGx1_ASAP7_75t_SL)
             202.28    3.29  ^ u_regfile.u_sram_a0.u_macro/wclk (fakeregfile_64x64)

3. Diagnosis
------------

A macro gate has the largest load of any gate and the slowest edge, and the
pipe gates each drive a BUFx12 tree root through an x1 output. The tap by
name also had no tie to the arrival that the tap gives.

4. Fix
------

The buffers for the taps are found by a walk from the ``clk`` port through
buffers only. A gate is hung on the nearest one whose output arrives within
30 ps of the median flop arrival less 140 ps (100 ps of lead and 40 ps for
the gate). The macro gates take ``ICGx4_ASAP7_75t_SL`` and the pipe gates
``ICGx2_ASAP7_75t_SL``.

The same run showed ``scan_en`` as one net of 3,307 pins on the port,
because both modes hold it by case analysis and placement repair skipped
it. The stage now lifts the case, inserts a port buffer and repairs the net
(81 buffers) before the tree is built.

5. Before and after
-------------------

The figures are from ``scripts/clock_report.tcl`` at SS with placement
parasitics, on the trial and on the main run's ``5_cts.odb``.

=============================  ==============  ==============
Figure                         ICGx1, by name  Sized, by time
=============================  ==============  ==============
latest flop arrival            347.4 ps        319.8 ps
earliest flop arrival          211.6 ps        211.6 ps
macro clock arrivals           213 to 306 ps   142 to 216 ps
slew at ``sram_a0`` ``wclk``   202 ps          55 ps
setup slack after repair       -30.2 ps        -5.8 ps
hold slack after repair        4.8 ps          4.9 ps
cells                          37,772          37,494
=============================  ==============  ==============

6. Not checked
--------------

The arrivals here rest on placement parasitics and on the macro's typical
view. The routed figures are in the run table.
