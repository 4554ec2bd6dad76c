Checks of the CI placement run
==============================

1. Run
------

CI stops after global placement and scan stitching. The stage must fail on
an unconstrained endpoint, a constraint that matches nothing, an illegal
macro or an unconnected supply, and ``scripts/check_floorplan.tcl`` must
fail on a floorplan that misses its targets. Each check was run once on the
placed database with one fault planted in memory, and once on the database
as built.

2. Tool lines
-------------

The faults and the lines that stopped the stage were the following::

   input delay of pick_valid removed
      Warning: There is 1 input port missing set_input_delay.
      FAIL check_setup reports problems
   macro B0 moved onto B1, off its tracks and unfixed
      FAIL u_regfile.u_sram_b0.u_macro is not fixed
      FAIL u_regfile.u_sram_b0.u_macro/rdata_out[0] is off the M4 tracks
      FAIL u_regfile.u_sram_b1.u_macro overlaps u_regfile.u_sram_b0.u_macro
   VDD pin of one cell disconnected
      FAIL _122_/VDD has no supply
   exception on a register name that does not exist
      [WARNING STA-0349] instance '*no_such_register*' not found.
      Error: ... warnings while reading

The floorplan check was run with ``tests/cases/floorplan_damage.tcl``, which
sets the top routing layer to M8, turns bank A1 to face away from its
channel, moves ``pick_valid`` to the south edge and opens chain 3::

   FAIL  routing layers are M2 to M8
   FAIL  26 pins pick_* on the top edge pick_valid
   FAIL  copy A banks MY and MY
   FAIL  copy A pins face the channel
   FAIL  chain 3 traced from scan_in to scan_out open after u_counters.snapshot_count\[69\]_reg
   check_floorplan: 9 failed

3. Diagnosis
------------

An early version of the floorplan check also counted standard cells whose
centre lies in a macro halo. Global placement leaves about 900 such cells,
which legalization moves out, so that item failed on a good database. The
check now holds the rows to the halos, which is what keeps cells out.

4. Fix
------

The SDC is read through ``tee`` in every stage, and any OpenSTA warning
stops the stage. Grid connectivity is traced with ``check_power_grid
-floorplanning``, because unlegalized cells are not on their rails yet, and
every supply pin of every instance must have a net.

5. Before and after
-------------------

Every check passed on the database as built and failed with its fault.

======================  ===========  ==========
Check                   As built     With fault
======================  ===========  ==========
check_setup             clean        1 warning
macros                  6 legal      3 failures
supplies                connected    1 failure
SDC names               no warning   2 warnings
check_floorplan         62 passed    9 failed
======================  ===========  ==========

6. Not checked
--------------

The manufacturing grid of this kit is 1 nm, the database unit, so the grid
item of the macro check cannot fail here.
