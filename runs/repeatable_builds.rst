Repeatable builds of one commit
===============================

Two builds of one commit used to place and route differently. We synthesized
the frozen RTL (65b3fee, ``CONTEXTS`` 14) twice with ``make synth`` in two
build folders (synth-unsorted-first and synth-unsorted-second). Both
netlists held the same 59,880 cells and 19,486.7 um2 with the 12 macros, and
the logs differed only in their run times, but ``diff`` found 209,920 of the
407,213 netlist lines different. The differing names were internal ones in
``u_sched``, ``u_rob``, both pipes and their node decoders. The placer sees
the cells under other names and in another order, so the two placements part
from the start.

Cause
-----

We dumped the design with ``write_rtlil`` after each step of
``flow/synth.tcl`` in two runs. The dumps after elaboration and after generic
synthesis were identical. After the first ``splitnets`` 20,334 lines
differed, yet the two dumps held the same lines in another order, and so did
the dumps after ``abc``. After ``rename -enumerate`` the sorted dumps
differed by 69,064 lines.

Yosys's ``splitnets`` keeps the wires that it splits in a map ordered by
their addresses in memory and adds the new bit wires in that order. The
addresses change from run to run, so the order of the wires in each module
does too. The names stay the same up to ``rename -enumerate -pattern _%_``,
which numbers the private objects in module order, so the netlist's
``_N_`` names came out different. The second ``splitnets``, after
``flatten``, has the same fault ahead of ``insbuf`` and ``write_verilog``.

Elaboration by ``read_slang``, the ABC temporary folders, seeds and time
stamps played no part. The netlist carries no path of the build folder.

Fix
---

``flow/synth.tcl`` now runs ``sort`` just before ``rename -enumerate`` and
again after the second ``splitnets``. The sort puts the modules' wires and
cells in name order, and the names are already the same in every run.

A sort directly after the first ``splitnets`` also gave identical netlists
(synth-name-order-first and synth-name-order-second), but ``abc`` then mapped 64,235 cells and 19,778.5 um2, because its result
depends on the order in which it gets the cells. We therefore kept the sort
after ``abc``. The netlist of synth-sorted-first and synth-sorted-second now
has the same 59,880 cells and 19,486.7 um2 as before the fix::

    59880 1.95E+04 cells
    Chip area for module '\pcl_slice': 19486.720540

The internal names are new, so a rebuild with the fixed script does not
reproduce the placement of any earlier run. Its detailed placement reads
-6.20 ps of worst slack on the flow's constraints (below). That figure is one
more draw of the placer and says nothing about the fix. Earlier builds of the
same RTL read -10.4 and +3.1 ps at that point (place-base-7 and place-edge-7,
on the floorplan of their time).

The ``abc`` pass runs its ABC jobs on a thread pool of its own, which briefly
took about 16 threads. A third synthesis with ``YOSYS_MAX_THREADS=1``
(synth-sorted-one-thread) wrote the same netlist, so the pool does not change the result. The flow does not
set that variable.

Comparison
----------

``scripts/compare_builds.py`` takes the results folders of two builds. It
compares the netlist and the scan-chain list line by line, writes DEF from
each database of the two builds and compares those, and counts the lines
that ``diff`` reports. It fails on any differing line, a missing file or a
DEF that cannot be written::

    openroad -python -no_splash -exit scripts/compare_builds.py build_a/pcl_slice build_b/pcl_slice

We ran the flow from floorplan through detailed placement in two build
folders side by side with ``make NUM_CORES=2 place``, from the netlists of
synth-sorted-first and synth-sorted-second (place-repeat-first and
place-repeat-second). Every stage matched, and the databases were also
byte-identical. Both builds read::

    [INFO GPL-1001] Global placement finished at iteration 854
    [INFO GPL-1005] Routability final weighted congestion: 1.0427
    worst slack max -6.20
    tns max -7.18

For the figures before the fix, we placed the two netlists of
synth-unsorted-first and synth-unsorted-second through global placement in
the same way (place-unsorted-first and place-unsorted-second). Their logs
already differ where the region of PD_W is placed::

    [INFO GPL-1016] Region 'PD_W' placement finished at iteration 1683
    worst slack max -1761.50

    [INFO GPL-1016] Region 'PD_W' placement finished at iteration 2095
    worst slack max -1690.72

The script failed with exit code 1 on each of these stages, which is the bad
input on which we saw it fail. The repair and detailed placement stages of
those netlists were not run.

.. list-table:: Lines that differ between two builds of one commit, 2 threads
   :header-rows: 1

   * - Stage
     - Before the fix
     - After the fix
   * - ``1_synth.v``
     - 209,920 of 407,213
     - 0 of 407,213
   * - ``2_floorplan.odb``
     - 57,464 of 143,448
     - 0 of 143,448
   * - ``3_pdn.odb``
     - 57,464 of 240,771
     - 0 of 240,771
   * - ``4_1_scan_replace.odb``
     - 57,464 of 243,605
     - 0 of 243,605
   * - ``4_2_place_global.odb``
     - 212,424 of 241,811
     - 0 of 241,767
   * - ``4_3_scan_stitch.odb``
     - not run
     - 0 of 241,792
   * - ``4_3_scan_chains.json``
     - not run
     - 0 of 11,344
   * - ``4_4_place_repair.odb``
     - not run
     - 0 of 244,173
   * - ``4_5_place_detail.odb``
     - not run
     - 0 of 244,173

Clock tree and global route
---------------------------

For the layout of RTL 2327c74 we copied the build folder of place-d70a up to
detailed placement, with its stamps, and ran ``make NUM_CORES=8
global-route`` there again (cts-repeat-d70a and grt-repeat-d70a). The stamps
kept every earlier stage, so only the tree and global-route stages ran.
cts-d70a and grt-d70a had run at 8 threads as well. The comparison script
wrote DEF from both folders::

    PASS 4_5_place_detail.odb: 247935 DEF lines identical
    PASS 5_1_cts_tree.odb: 264340 DEF lines identical
    PASS 5_1_cts.odb: 264192 DEF lines identical
    PASS 5_1_scan_chains.json: 13 lines identical
    PASS 5_2_global_route.odb: 264588 DEF lines identical
    compare_builds: 5 of 5 stages identical

The tree, its balancing and hold buffers, the scan reorder after the tree and
the repair at global route therefore repeat at 8 threads. DEF holds no
routing guides, so the guides of the two global routes were not compared.

We then ran ``make NUM_CORES=12 route`` in the same folder
(route-repeat-d70a, 1 h 44 min). route-d70a had run at 12 threads too. The
router reported the same marker count after each of its 23 passes, and the
two databases were byte-identical::

    PASS 5_3_detail_route.odb: 2573037 DEF lines identical
    compare_builds: 1 of 1 stages identical

Last, the same folder ran ``make NUM_CORES=8 eco`` with the current
scripts, in which the first ECO round's procedures moved to a shared file
and the Makefile pins its choosing session to 6 threads and its applying
session to 8 (eco-repeat-d70a, about 70 minutes). The edits file equalled
that of eco-d70a, the router reported the same markers after passes 0 and 1
(3,103 and 717) and none at the end, and ``5_4_eco.odb`` was byte-identical
to the database of eco-d70a-route, with the same count of 938 untouched nets
changed by 22.5 um.


Other thread counts
-------------------

We also ran the flow once with ``make NUM_CORES=4 place`` in a third
folder, from the netlist of synth-sorted-one-thread (place-repeat-four). All
nine stages matched place-repeat-first, and the databases were
byte-identical. Global placement, repair and detailed placement therefore
gave the same result at 2 and at 4 threads on this machine. Other thread
counts were not tried.

Not compared
------------

- The slew round and the final stage were not rerun, so their
  repeatability is not shown.
- The placement reports of ``make sta`` were not compared.
- Builds on another machine were not compared. A CI run once reached a
  different global placement at the same thread count
  ("Placement with registered load completion"). That run synthesized its own
  netlist, so the fault of this record may explain it, but we have not shown
  that.
