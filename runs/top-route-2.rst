top-route-2: the top rebuilt with the fixes of signoff-top-1
=============================================================

The top was rebuilt from synthesis with the flow of commit 3bb22c9: every ``state`` register kept in the
RTL's encoding, the south taps on whole microns, the scan segments stitched after the partitions' chains,
registers on long branch nets given a leaf buffer of their own, and an ECO margin of 25%. It ran on four
threads pinned to cores 4 to 7.

.. list-table::
   :header-rows: 1

   * - Stage
     - Runtime
     - Result
   * - synthesis, floorplan
     - 0:40
     - 5,472 cells; taps at 2375 and 2968 um on the south edge
   * - placement
     - 5:27
     - chains of 360, 360, 360, 361 core flops after ``u_engine3`` and 92 ``pclk`` flops
   * - clock tree and repair
     - 0:46
     - 13 registers moved behind leaf buffers of their own, 492 hold buffers (597 in top-route-1); the BIST
       controller's gate was not advanced, since the flow read its branch 0.3 ns late, under the limit
   * - global route
     - 2:26
     - overflow 0, 8.0% of the resources; 942 hook diodes, 234 jumpers and 17 diodes from repair
   * - detailed route
     - 16:56
     - 0 violations
   * - final report, GDS
     - 2:36
     - flow setup +0.51 ns, 100 hold violations before the ECO round

A whole sign-off run on this routed database, before the ECO round (signoff-top-2, excerpt in
``runs/opah_trk/signoff_top2.txt``), passed DRC (the off-grid taps are gone), antenna, crossings,
structure and LVS, and setup at +0.487 ns. equiv and rtl stopped on a configuration error (the inserted
ports named the first partition's pins, which sign-off refuses); with that corrected, ``--only equiv,rtl``
on the same database passed both. It failed, as a database before its ECO round must, on hold (-0.279 ns,
79 endpoints at the slow corner, worst into the BIST status register), and on the gate-level runs that
the hold misses break (three runs read partition counters that had taken wrong values). It also failed on
two loads of 311 and 305 fF, on ``scan_in[4]`` meeting the first ``pclk`` flop without a buffer, and on
the port skew of ``mbist_done`` (0.663 ns against 0.5), and stood open on IR drop (1.59% and 1.63%).

The flow was then changed to buffer the ``pclk`` chain's scan input and to advance clock gates whose
branch is 0.15 ns late (commit 41f1871); these were not run in this pass. The ECO round of this database
(``make opah_trk-closed``) buffered 441 block outputs loaded over 57.6 fF and 106 block input nets, added
139 hold buffers, and then spent over 60 minutes in the incremental global route of the 706 nets that
these touched, in the maze router, where it was stopped. Most of those buffers sat at the partitions'
outputs, which the memories' 57.6 fF rule had caught because it took every hard block; sign-off's
electrical check had flagged no partition pin. Both buffering procedures now take only the kit's memories
(RM_IHPSG13_*). The rebuilt top has had no ECO database and no sign-off run after an ECO round.
