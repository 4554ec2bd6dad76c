Register cloning after global placement
=======================================

1. Run
------

The clone step (``flow/clone_registers.tcl``) was run on the block's power
grid database after the scan flop swap and timing-driven global placement,
followed by the scan stitch, the placement checks and one legalization, as
the global placement stage will run them. Both Liberty corners were loaded,
the clocks were ideal, and parasitics were estimated from placement. All
slacks are setup slacks at SS. The same placed database was also stitched and
legalized without the clone step to give the reference figures.

A register is cloned when more than 24 loads hang on its output, counted
through inverters and buffers, and its worst path through that output has
less than 150 ps of slack. Each register gets one copy per 20 loads. The loads
are split by location with a capacity-limited k-means, and every copy, the
original included, is placed at the centre of its group.

2. Tool lines
-------------

The step reported the following before and after cloning::

   clone registers: before cloning
   worst slack max -137.35
   tns max -17700.72
   clone registers: 29 registers above 24 sinks and below 150 ps, 0 skipped for ports
   clone registers: not cloned u_fadd.fa_x3_norm[67]_reg                64 sinks     69.2 ps
   clone registers: not cloned u_fadd.fa_x3_to_int_reg                 177 sinks     62.6 ps
   clone registers: not cloned u_fadd.fa_x3_to_single_reg              163 sinks     97.3 ps
   clone registers: not cloned u_fmul.fm_x3_double_reg                  39 sinks     40.2 ps
   clone registers: not cloned u_fmul.fm_x3_product[105]_reg           111 sinks    -26.9 ps
   u_bypass.opcode_r_fm[0]_reg                     963     49        20       -137.4        -28.4
   clone registers: after cloning
   worst slack max -54.20
   tns max -1509.32

The scan stitch that followed still balanced the chains::

   chain    flops    ring  first                                    last
   0          422       0  u_fmul.fm_x2_pp_sum\[297\]_reg           u_fmul.fm_x2_pp_sum\[298\]_reg
   7          421     328  u_counters.g_counter\[3\].counter_value\[29\]_reg u_ring.ring_snapshot\[170\]_reg

3. Diagnosis and fixes
----------------------

The first version connected the loads that need the inverted output straight
to the copy's QN pin. The SDFHx1 output then drove twelve pins with a
341 ps slew, and ``opb_r_fm[0]`` fell from +67.7 ps to -204.3 ps, the worst
path of the block. Each copy now drives only one INVx4 and one BUFx4, one per
polarity, which serve its group. This gave -84.3 ps on the same register.

The original register then still sat where global placement had put it,
while its repeaters were at the centre of its group. The QN net of
``opb_r_fm[0]`` carried 15.2 fF on three pins. The original now moves to the centre
of its own group like the clones, and the register ends at +39.0 ps.

Those first runs also cloned five FA and FM stage registers. The clone list
(``scripts/clone_list.tcl``) takes its synthesis fanout only for the per-pipe
operand and opcode registers, so it failed on those five with "has no
original in the synthesized netlist". Cloning is now limited to the operand
and opcode registers by a name pattern. The other five are printed and left
to setup repair. The worst of them, ``fm_x3_product[105]``, has -26.9 ps.

4. Cloned registers
-------------------

The step cloned the following registers. Sinks are counted through
repeaters, and the slack is the worst slack through the register's output
before cloning and through any of its copies after.

==================  =====  ======  =========  ============  ============
Register            Sinks  Copies  Max sinks  Slack before  Slack after
==================  =====  ======  =========  ============  ============
opcode_r_fm[0]        963      49         20     -137.4 ps      -28.4 ps
opcode_r_fa[0]        320      16         20      110.6 ps      171.8 ps
opcode_r_ga[0]        125       7         18      134.8 ps      212.2 ps
opb_r_fm[0]            51       3         17       67.7 ps       39.0 ps
opb_r_fm[51]           60       3         20       44.2 ps       31.9 ps
opa_r_fm[0]            25       2         13      131.1 ps      131.1 ps
opa_r_fm[1]            35       2         18      121.0 ps      158.6 ps
opa_r_fm[2]            37       2         19      121.3 ps      119.6 ps
opa_r_fm[3]            38       2         19      125.3 ps      121.9 ps
opa_r_fm[5]            37       2         19      106.9 ps      139.7 ps
opa_r_fm[6]            38       2         19      107.5 ps      131.1 ps
opa_r_fm[7]            37       2         19      134.9 ps      166.3 ps
opa_r_fm[8]            38       2         19       77.1 ps      131.0 ps
opa_r_fm[9]            37       2         19      133.8 ps      152.4 ps
opa_r_fm[10]           37       2         19      142.1 ps      176.4 ps
opa_r_fm[11]           37       2         19      136.9 ps      182.7 ps
opa_r_fm[12]           37       2         19      111.8 ps      167.5 ps
opa_r_fm[13]           35       2         18      131.7 ps      142.7 ps
opa_r_fm[15]           38       2         19       80.6 ps      150.4 ps
opa_r_fm[16]           38       2         19      134.6 ps      139.6 ps
opa_r_fm[18]           36       2         18       12.2 ps      146.2 ps
opa_r_fm[19]           36       2         18      130.0 ps      177.2 ps
opa_r_fm[21]           38       2         19       91.8 ps      137.3 ps
opa_r_fm[22]           36       2         18       97.6 ps      165.7 ps
opa_r_fm[23]           37       2         19      149.4 ps      192.5 ps
opa_r_fm[26]           37       2         19      147.8 ps      136.6 ps
opa_r_gm[11]           33       2         17      114.2 ps      150.3 ps
opa_r_gm[12]           34       2         17      136.8 ps      157.2 ps
opa_r_gm[26]           34       2         17      134.9 ps      107.5 ps
==================  =====  ======  =========  ============  ============

All of these registers are in ``u_bypass``. The other bits of
``opcode_r_ga`` (178 sinks on one bit) and ``opb_r_fa`` (128) stay single
because their slack at global placement was above 150 ps.

5. Before and after
-------------------

The two runs ended as follows.

=================================  ===============  ===============
Figure                             Without cloning  With cloning
=================================  ===============  ===============
WNS after global placement         -137.4 ps        -54.2 ps
TNS after global placement         -17,700.7 ps     -1,509.3 ps
WNS after legalization             -296.6 ps        -222.0 ps
TNS after legalization             -36,410.7 ps     -20,354.2 ps
scan flops                         3,274            3,371
flops per chain                    409 to 410       421 to 422
cells at legalization              25,865           26,024
largest legalization move          30.5 um          39.4 um
HPWL added by legalization         11 %             14 %
=================================  ===============  ===============

After legalization the worst path starts at ``opb_r_fm[4]``, which did not
qualify for cloning at global placement.

6. Checks
---------

The clone list passed on the legalized database with 760 registers, and
``opcode_r_fm`` went from 963 sinks in synthesis to at most 20 per copy. The
placement checks passed after the stitch, and ``check_placement`` passed
after legalization.

The step's own check was seen to fail once. One load of a clone of
``opa_r_gm[26]`` was disconnected after the split, and the step stopped::

   u_gmul._4717_/B lost its driver u_bypass.opa_r_gm\[26\]_reg
   Error: clone registers: 1 inconsistencies

7. Not checked
--------------

Neither run went through electrical repair or setup repair, so the slack
after repair is not known. The D nets of the cloned registers now drive every
copy (49 for ``opcode_r_fm[0]``) without buffers until repair. Hold, the
clock tree with the extra flops behind the FM and FA clock gates, routing
and a scan shift simulation of the new chains were not run.

8. Run through the flow
-----------------------

The step was then run inside the flow (``make place`` into a build folder of
its own, then the clock tree and global routing stages). Placement repair
ended at WNS -17.8 ps and TNS -36.5 ps on 36,965 cells, and the clock tree
stage at -33.2 ps, with the worst paths in the multiplier's X3 stage
(``fm_x4_fraction_up``). Global routing did not clear its overflow::

   [INFO GRT-0101] Running extra iterations to remove overflow.
   [INFO GRT-0102] Start extra iteration 22/50

The run was stopped there, 17 minutes into global routing, while the same
stage without clones finished with no overflow. The copies sit at the
centroids of their load groups, most of them in the multiplier band below the
macro row, which is where global routing was already short of tracks. The step
stays in the flow behind ``clone_registers`` in flow/settings.tcl and is held
off (0) until the macro row's channels are widened. The operand registers that
the RTL keeps once per pipe are the only clones of the routed block, and the
clone list reports them.
