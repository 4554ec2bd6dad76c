Synthesis by unit
=================

1. Run
------

The first synthesis runs mapped every module of the design on its own and
flattened the netlist afterwards, so that the cells of each unit could be
counted by their instance path. The multiplier was synthesized alone with
``flow/synth.tcl`` to size it against the plan's estimate of 14,000 cells.

2. Tool lines
-------------

The multiplier alone came out well above the estimate::

   16883 2.18E+03 cells
   Chip area for module '\fgu_fmul': 2180.336940

In the whole design, 2,436 gates had an input tied to the constant net,
1,456 of them in the multiplier's partial product tree. The adder unit then
gave one buffer for every alias of its prefix tree nets::

   Add fgu_fadd/$auto$insbuf.cc:97:execute$28719: \u_round_increment.group_propagate[0] -> \u_round_increment.group_propagate[325]

``insbuf`` added 942 such buffers in the adder alone.

3. Diagnosis
------------

Mapping module by module stops constant propagation at every module port.
The Booth tree receives zero-padded rows from its parent, so its adders on
those bits were kept with tied inputs. The prefix adders mark their level
nets with ``keep`` so that ABC does not rebuild the tree as a ripple carry.
The attribute still held after mapping, so the pass-through levels survived
as nets that only ``insbuf`` could resolve.

4. Fix
------

Each unit instance in ``fgu`` is now marked ``keep_hierarchy`` and
everything below it is flattened before mapping. Mapped cells get public
names before the final flattening, so the unit path is still in every cell
name. The ``keep`` attribute is cleared once ABC has run.

5. Before and after
-------------------

The multiplier and the adder changed as follows.

================  ================  ==================
Figure            Module by module  Flattened per unit
================  ================  ==================
fgu_fmul cells    16,883            12,361
fgu_fmul um2      2,180             1,545
alias buffers     942 (fgu_fadd)    none
================  ================  ==================

The complete design now maps to 34,878 cells and 5,611 um2, of which 1,375
um2 are the six macros by their Liberty area.

6. Not checked
--------------

The per-unit mapping gives up constant propagation across unit ports. The
remaining tied inputs were not counted.
