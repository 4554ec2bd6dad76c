Repeatable build
================

1. Run
------

Two clones of commit 9d4ea3b were made in the build cache at different
depths (``synth-rep/clone_a`` and ``synth-rep/another/depth/clone_b``), and
``make synth`` was run in each with the synthesis script of that commit. The
synthesis in ``clone_a`` was run twice. These runs were held to two
processors. The same runs were then repeated with the changed
``flow/synth.tcl`` copied into both clones.

2. Tool lines
-------------

The three netlists of the unchanged script all differ::

   91cf4b47a8b3ec71e27db510e1a46444  clone_a, first run
   8036aed8418d7efd875822f251b5dfa1  clone_a, second run
   f96c591dc9beef03c4aa91d3717cde8f  clone_b

The two runs in ``clone_a`` differ in 150,496 lines, all of them in the
numbered names of the units::

   8362a8363
   >   wire \u_fadd._280_ ;
   52186c52186
   <     .A(\u_complete._207_ ),
   ---
   >     .A(\u_complete._208_ ),

Their logs are identical apart from the run times, with the same log hash
(``Logfile hash: 9bd2b8018e``), so every pass and every ABC run reported the
same counts. The design was written out after each step of the generic
mapping in two further runs. The dumps were identical up to ``opt -fast`` and
differed first after ``splitnets``, with the same lines in another order::

   <   wire offset 2 $auto$simplemap.cc:189:logic_reduce$18660[2]
   <   wire offset 3 $auto$simplemap.cc:189:logic_reduce$18660[3]
   ---
   >   wire offset 2 $auto$simplemap.cc:189:logic_reduce$18925[2]
   >   wire $auto$simplemap.cc:189:logic_reduce$18629[0]

After ABC and ``opt_clean`` the two designs still held the same lines, and
nine of the eleven modules held them in another order.

3. Diagnosis
------------

``splitnets`` keeps the wires that it splits in a map ordered by their memory
address and creates the one-bit wires in that order. The addresses depend on
how the earlier passes allocated and freed memory. Yosys runs those passes on
a pool of worker threads (16 threads were counted in the process on the
15-core machine), so the order changes from run to run, even in the same
folder. ``rename -enumerate`` then numbers the private wires and cells of
each unit in storage order, and the numbers in the netlist change with it.
The ``splitnets`` of the flat netlist repeats the effect ahead of ``insbuf``.

With the unchanged script and ``YOSYS_MAX_THREADS=1`` in the environment,
both clones gave one netlist (``70fc8055ccc638eaf3691e1af6d1bb61``), which
confirms the threads as the trigger. The other candidates were ruled out:

- The RTL list is the sorted wildcard ``rtl/*.v`` with relative names, so the
  source attributes are the same in every clone. ``write_verilog -noattr``
  drops them in any case.
- ABC's temporary folder has a random name but holds only its input and
  script. The log prints it as ``<abc-temp-dir>``.
- ABC reads a merged Liberty cache whose name is a hash of the absolute
  Liberty paths (``yosys_merged_eca56d7d.scl`` in ``clone_a``,
  ``yosys_merged_bee4e7fd.scl`` in ``clone_b``). The eleven cache files
  found after these runs have one content.
- The netlist header holds the tool version and no date.

4. Fix
------

``flow/synth.tcl`` now sets ``YOSYS_MAX_THREADS`` to 1 before the first pass
and runs ``sort`` before ``rename -enumerate`` and after the last
``splitnets``. The sort alone, with the thread pool left on, gave three
identical netlists in the two clones. The single thread alone gave the
identical netlists above. Both are kept, because the sort makes the numbers
independent of the memory layout, and the single thread keeps that layout the
same for any other pass that orders by address.

5. Before and after
-------------------

The runs compare as follows. Cells and area are the totals of
``1_synth.rpt``, which was identical in every run, unit by unit. The area
holds 1,375.9 um2 of the six register file macros. The times are the
elapsed times that Yosys reported.

=========================  ==============  ========  ==========  ========
Run                        Netlist md5     Cells     Area um2    Time s
=========================  ==============  ========  ==========  ========
before, clone_a, first     91cf4b47...     34,878    5,610.9     62.0
before, clone_a, second    8036aed8...     34,878    5,610.9     62.5
before, clone_b            f96c591d...     34,878    5,610.9     54.4
after, clone_a, first      78acdc35...     34,878    5,610.9     68.9
after, clone_b, first      78acdc35...     34,878    5,610.9     69.6
after, clone_a, second     78acdc35...     34,878    5,610.9     64.9
after, clone_b, second     78acdc35...     34,878    5,610.9     64.8
=========================  ==============  ========  ==========  ========

The first two runs after the change ran side by side. The second run in
``clone_a`` had ``TMPDIR`` set to another folder, and ABC's Liberty cache
moved there. ``cmp`` found the four netlists after the change identical.

6. Placed database
------------------

Commit 957242c was then built from two clones at different paths
(``clean-a`` and ``repeat/other/depth/clean-b`` in the build cache) through
placement repair at the pinned 8 threads. The netlists, the floorplans and
the power grids were byte-identical::

   545beedca1421c897a77ca96a0dd7136  1_synth.v, both clones
   61559e77df8e44ce73ceaedc77fd72f7  2_floorplan.odb, both clones
   13980419eddf1dd77dc1ab997d7c39fa  3_pdn.odb, both clones

The databases of global placement and of placement repair were not. Every
instance had the same master and location in both, and every pin the same
net, but the objects stood in another order::

   first inst order difference at 632: u_bypass.opb_r_fm\[15\]_reg_buffer0
                                    vs u_bypass.opb_r_fm\[15\]_reg_clone2

The clone step destroyed each register's old repeaters in the order of
``lsort -unique`` on their Tcl handles. A handle holds the object's memory
address, which changes with each run, and the new copies, inverters and
buffers take the freed table slots in the order of destruction. The step now
destroys the repeaters in id order. Two runs of global placement from the
same power grid, at 8 threads, then gave byte-identical databases::

   f0d4dc77cc01464e27e0c5db745e7fa9  gprep/gp1/4_1_place_gp.odb
   f0d4dc77cc01464e27e0c5db745e7fa9  gprep/gp2/4_1_place_gp.odb

Commit fe5fde1 was then built from two fresh clones at different paths
(``/work/clean-final``, the final clean rebuild, and
``repeat2/other/depth/clone`` in the build cache) through placement repair,
at the pinned 8 threads. Every file compared was byte-identical::

   545beedca142...  1_synth.v
   b40f27515499...  2_floorplan.odb
   900f7af237ac...  3_pdn.odb
   6f617f0bd76e...  4_1_place_gp.odb
   46b05cbbdbd4...  4_place.odb

The second clone was then taken on through ``make final``, and its files
were compared with those of final-2 (the first clone)::

   129f10877fc5...  5_cts.odb              identical
   46a6c00e5649...  6_1_grt.odb            identical
   0b9000429849...  6_route.odb            identical
   0b9000429849...  7_eco.odb              identical (the ECO changed nothing)
   fb660b92e32d...  final.odb              identical
   074b6e5e73f0...  final.v                identical
   a55a3a5868fa...  final.def              identical
   6_route.spef     differs in its *DATE line alone
   final.gds        differs in the dates of its 171 library and structure
                    headers alone; identical with those set to zero

A third clone, in CI's checkout with an empty HOME, gave the same
``4_1_place_gp.odb``.

7. Not checked
--------------

- Routing at another thread count than the pinned 14 was not compared.
- The netlists before and after the change were compared by their reports
  and their counts of each cell type, not by an equivalence check.
- The run time with the full thread pool on an idle machine was not
  measured. On two processors the single thread cost little, and ABC took 12
  to 16 s in each of the runs above.
