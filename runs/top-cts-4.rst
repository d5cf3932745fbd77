top-cts-4: the top's clock tree, frame buffers and ingress strip
===================================================================

The top was rebuilt against the views of te-route-2's ECO database. After the tree and its repair,
setup missed by 0.25 ns on every frame buffer read path, and repair had added 1,170 hold buffers. Two
causes were read from the paths.

The tree builder puts the frame buffers on the same macro tree as the partitions and balances them to
the partitions' clock pins, which it delays to match their internal latency. The macros were clocked
0.8 ns after the registers that capture their read data, and the read path (6.9 ns clock to output at
the slow corner) lost that much:

.. code-block:: text

   4.95 ^ u_frame_buffers/g_bank[2].u_bank/u_macro/A_CLK (RM_IHPSG13_2P_512x32_c2_bm_bist)
   12.20 ^ u_frame_buffers/read_data[76]$_DFFE_PP_/D     data arrival
   12.48 ^ u_frame_buffers/read_data[76]$_DFFE_PP_/CLK   (4.15 ns after the edge)
   -0.25   slack (VIOLATED)

The frame buffers' clock pins are now taken off the clock net ahead of the tree
(``flow/opah_trk/clock_sinks.tcl``) and joined after it to the net that feeds the leaf buffer of the
registers that capture their read data (``hang_on_register_tree``), so each macro is clocked one buffer
ahead of those registers. A first version, with a buffer of its own beside the nearest leaf, still missed
by 0.26 ns, because the nearest leaf lay on another branch 0.45 ns later than the capture registers.

The ingress registers in the 40 um strip west of the partitions were clocked about 1 ns after the mean
at both corners. Their leaf buffers were fed across the partitions from the east side of the column by
nets up to 1.7 mm long (0.47 ns of wire and 0.99 ns of slew at one leaf). The sample inputs' hold repair
paid for the difference with about five delay cells a sample bit, which crowded the strip. The leaf
buffers in the strip are now fed by four buffered ribs along the strip below the column and the channels
between the partitions, each forked into two buffers in the strip, and each rib is fed from the tree
net east of the column that brings its registers nearest the mean arrival of the others
(``west_clock_ribs`` and ``balance_clock_ribs``, three rounds):

.. code-block:: text

   clock ribs: rib 0 registers at 4.581 ns against 4.660
   clock ribs: rib 1 registers at 4.645 ns against 4.660
   clock ribs: rib 2 registers at 4.526 ns against 4.660
   clock ribs: rib 3 registers at 4.715 ns against 4.660

The strip above the column has no rows beside the partition's keep-out, so its leaves are served by the
rib between the two northern partitions.

.. list-table::
   :header-rows: 1

   * - Figure, after the tree and repair
     - before
     - after
   * - Setup WNS, slow corner (flow, estimated parasitics)
     - -0.25 ns
     - +0.12 ns
   * - Hold WNS, both corners
     - +0.06 ns
     - +0.06 ns
   * - Hold buffers
     - 1,170
     - 628
   * - Ingress registers more than 0.25 ns from the mean, fast corner
     - 198
     - 0

The tone merge's 41 output registers still sit 0.36 to 0.40 ns after the mean, within the 0.5 ns that
sign-off allows registers on port paths beside macros; they were not moved.
