Scan enable in the flow
=======================

1. Run
------

The flow first read ``fgu_func.sdc`` as sign-off does, with ``scan_en`` held
at 0 by case analysis. After stitching, ``scan_en`` reaches the SE pin of
every scan flop and every clock gate.

2. Tool lines
-------------

With the case analysis, the net stayed as synthesis left it::

   [WARNING GRT-0281] Net scan_en has a large fanout of 3307 terminals.

With the case analysis removed and no other change, repair built a chain of
buffers along the net, and the paths from the pin were timed as core clock
paths, some of them into the ring clock::

   530.00  530.00 v input external delay
    ...                load_slew1013/Y ... load_slew853/Y    (27 buffers in series)
  1502.72   data arrival time    u_fmul.fm_x2_pp_sum[26]_reg/SE
   -915.47   slack (VIOLATED)    u_ring.u_toggle_sync.sync_stage1[0]_reg/SE

   [INFO RSZ-0094] Found 3372 endpoints with setup violations.
   [WARNING RSZ-0062] Unable to repair all setup violations.

3. Diagnosis
------------

The resizer skips a net that is constant under case analysis, so the held
enable got no buffers and its shift paths got no repair. Freed, it became a
functional path of one core cycle, which a 3,300-pin net cannot meet and
which it never has to meet. The enable changes only between shift and
capture, and the shift clock has a 10 ns period.

4. Fix
------

The flow reads the committed SDC and then removes the case analysis on
``scan_en`` and gives the paths from it eight core cycles for setup. The SDC
itself is unchanged, so sign-off still holds the enable in each mode, and
``scan_en`` has an input delay so that no endpoint is left unconstrained.

5. Before and after
-------------------

The three runs ended placement as follows at SS.

===============  =========  ===========  ================
Figure           Held at 0  Free         Free, 8 cycles
===============  =========  ===========  ================
scan_en buffers  none       chain of 27  307 in 39 levels
WNS              -10.9 ps   -915.5 ps    +12.1 ps
TNS              -20.1 ps   -920,708 ps  0.0 ps
===============  =========  ===========  ================

The enable now arrives at its farthest SE pin about 2.1 ns after the pin,
well inside the 10 ns shift period.

6. Not checked
--------------

Hold on the shift paths is not judged before the clock tree. The enable
tree follows the route of the net, as the resizer builds it, rather than a
balanced tree, and its slew in shift mode is judged only by sign-off.
