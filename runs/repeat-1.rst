repeat-1: the top's clock tree followed the build folder
=========================================================

A clean-clone release build of commit 094886d (release 1.0's flow) on another host of the same kind,
pinned to cores 11-14, gave the partition of release-2 to the last digit but a different top: setup
+0.198 ns, hold +0.045 ns, 1.6451 m of wire and 6,529 detailed-routing violations at the first
iteration, which are top-route-8's figures and not release-2's or release-3's (+0.180 ns, +0.058 ns,
1.6445 m, 6,498). Its stage digests matched release-3's up to the placed top (``3_place.odb``
56939d2effef) and differed from the clock tree on (``4_cts.odb`` 0ab852378545 against 0df5fa3206e4).

Finding the input
-----------------

The clock-tree stage (35 s) was run alone from release-3's placed database in two scratch checkouts of
main, ``/var/cache/opah-trk/scratch/ctsA/main`` and ``/var/cache/opah-trk/scratch/ctsBlonger/main``, on
four threads each.

.. list-table::
   :header-rows: 1

   * - Folder
     - Cores
     - ``4_1_cts.odb``
   * - ctsA
     - 4-7, then 11-14
     - 0df5fa3206e4 both times (release-3's)
   * - ctsBlonger
     - 11-14, then 4-7
     - 0ab852378545 both times (the other host's)

The outcome followed the folder and not the cores. The two logs were the same line for line, and a dump
of every instance (master, place, orientation) and every net's pins, sorted, was the same too. Unsorted,
the dumps differed in 78 lines: the sink buffers ``clkbuf_sinks_*`` stood at other places in the
database's instance table.

Cause and fix
-------------

``west_clock_ribs`` in ``flow/lib.tcl`` removes the tree buffers that its ribs leave without loads, and it
took the nets in ``lsort -unique`` order of their handles. A handle's text holds the object's address, so
that order was the heap's, which the length of the build path moves. The order of removal decided which
free slots the sink buffers created after it took, and the order of objects in the database then steered
the later stages (legalization, repair, routing), so the routed top differed. Commit 6166058 sorts the
nets by name.

With the fix, the clock tree and routing ran in three checkouts at once, each on its own cores:

.. list-table::
   :header-rows: 1

   * - Folder (path length)
     - Cores
     - ``4_1_cts.odb``
     - ``5_2_route.odb``
     - ``5_route.odb``
   * - ctsA (37)
     - 0-3
     - b8376c50ed75
     - a7f387d0cdff
     - 838dfe4722d8
   * - ctsBlonger (43)
     - 4-7
     - b8376c50ed75
     - a7f387d0cdff
     - 838dfe4722d8
   * - cts_c_with_a_much_longer_path (62), with a 3 kB variable added to the environment
     - 8-11
     - b8376c50ed75
     - a7f387d0cdff
     - 838dfe4722d8

The global-route database ``5_1_grt.odb`` differed in its bytes in all three (36916a84630e,
7c5751261d39, 170072990a34), as it did between release-3 and the build beside it. Its dump of instances
and nets is the same, order included, and detailed routing from it gives the same bytes, so the
difference lies in data that no later stage reads back.

top-route-8 started from a clock-tree database of an earlier session, and its figures equal the other
host's, which fits this cause. That database is gone, so this was not shown.

Not yet run
-----------

The whole build with the fix, from synthesis to the final views, in two folders on two sets of cores.
That is the release run of release 1.1 and a second build beside it (``make digests`` compares them).
