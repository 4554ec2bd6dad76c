Constraints before routing
==========================

1. Run
------

``signoff run --early`` was run on the globally placed and stitched database
(``build/fgu/4_1_place_gp.odb``) with both mode files, ``fgu_func.sdc`` and
``fgu_shift.sdc``.

2. Tool lines
-------------

The first run failed two checks::

   FAIL  exceptions   2 of 3 items passed, 88 s
         fail reasons: 4 of 18 exceptions have no reason (a comment of three words or more right above or after it, or -comment): set_max_delay at constraints/fgu_func.sdc:106, set_false_path at constraints/fgu_func.sdc:107, ...
   FAIL  sdc          15 of 23 items passed, 88 s
         fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 5 more: no [[timing.port]] gives input_ns (the SDC has [0, 0.53] ns as written at SS)
         fail driver/func: clk, ring_clk, ring_rst_n and 9 more: driven by BUFx2_ASAP7_75t_R, and no [[timing.port]] gives its driver
         fail input_delay/shift: lsu_ld_data[0], lsu_ld_data[10], lsu_ld_data[11] and 69 more: no [[timing.port]] gives input_ns ...

3. Diagnosis
------------

The reset exceptions had their reason above the input delays of the reset
pins, with other lines between. The reason must stand on the lines right
next to the exception.

The port budgets of the limits cover the interfaces in functional mode only.
A trial that left out the scan port delays in functional mode and the
interface delays in shift mode failed the constrained check instead::

   fail input_delay/func: 8 inputs have no set_input_delay: scan_in[0], scan_in[1], ...
   fail input_delay/shift: 141 inputs have no set_input_delay: lsu_ld_data[0], ...

A trial that set drivers on the budgeted inputs alone failed with ``no
set_driving_cell for both edges, min and max``. Every port therefore keeps
its delay and its driver in both modes, and the sign-off configuration must
give a budget for each of them.

4. Fix
------

The reason of the reset exceptions now stands right above them. The sign-off
configuration needs ``[[timing.port]]`` entries for the scan ports in both
modes, for the interface ports in shift mode (the functional budgets, at the
10 ns period), and for the drivers of ``clk``, ``ring_clk``, ``rst_n`` and
``ring_rst_n``. The SDC values are those in the following table.

=============================  =====  ==========  ===========  =====
Ports                          Mode   Input (ns)  Output (ns)  Load
=============================  =====  ==========  ===========  =====
``scan_*``                     func   0.530       0.530        5 fF
``scan_*``                     shift  4.0         4.0          5 fF
``pick_*``, ``cmpl_*``         shift  0.530       0.530        5 fF
``lsu_*``                      shift  0.590       0.590        10 fF
``ring_in_*``, ``ring_out_*``  shift  4.0         4.0          5 fF
=============================  =====  ==========  ===========  =====

``scan_out[7]`` is timed on ``ring_clk`` at 4.0 ns in functional mode,
because chain 7 ends on ring clock flops, and meets the 0.530 ns entry.

5. Before and after
-------------------

A run with those entries added to a copy of the configuration passed every
check that an early run makes.

=============  ===========  ===========
Check          First run    With fixes
=============  ===========  ===========
exceptions     2 of 3       3 of 3
constrained    19 of 19     19 of 19
sdc            15 of 23     23 of 23
verdict        FAIL         PARTIAL
=============  ===========  ===========

6. Not checked
--------------

The early run judges no slack, no clock latency and no reference pin, so the
budgets against the mean clock arrival are first judged after the clock tree.
The entries are not yet in ``signoff/fgu.toml``, so CI's early run fails on
``sdc`` until they are added.
