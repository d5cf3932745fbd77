rc-2: memory diodes from 150 um, stopped at the top's first ECO round
=====================================================================

``make signoff SIGNOFF_ARGS="--record -j 8" CPUS=0-3`` ran in a fresh clone of d18fd59 (partition
memory diodes from 150 um, antenna-trial-2) at ``/var/cache/opah-trk/rec2/main`` with an empty build
folder, from 16:21 to 18:03, beside the release run release-5. It stopped with exit 2 in the top's
first ECO round:

.. code-block:: text

   eco: rerouting 207 nets
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
   Error: eco.tcl, 15 GRT-0232
   make[2]: *** [Makefile:149: opah_trk-eco] Error 1

The partition's sign-off, which runs beside the top's build, ended with SIGNOFF PASS (not the release
bars, record not compared since ``--record`` writes it). The partial ``runs/signoff.csv`` that it wrote
in that clone was not taken.

.. list-table::
   :header-rows: 1

   * - Figure
     - release-5 (300 um)
     - rc-2 (150 um)
   * - Partition setup / hold (ns)
     - +0.184 / +0.056
     - +0.250 / +0.038
   * - Partition power / cell area
     - 89.82 mW / 610,961 um2
     - 89.80 mW / 611,545 um2
   * - Partition stricter antenna deck after the ECO round
     - 203.5, 2 gate shapes
     - 0 items
   * - Top hold buffers at the clock tree / after global routing
     - 487 / 73
     - 536 / 23
   * - Top flow worst setup / hold after global routing (ns)
     - -0.05 / +0.06
     - -0.17 / -0.24
   * - Top first ECO round
     - 18 hold buffers, 50 diodes, 93 nets rerouted
     - 78 hold buffers, 141 diodes, 207 nets rerouted, GRT-0232

The partition's new view changed the top from its placement on. After global routing the repair left
198 setup endpoints at up to -0.086 ns on the frame buffers' read data, and its hold repair stopped at
-0.24 ns on ``u_buffer_control/write_data[43]``, because more delay there would break setup
(``RSZ-0062``, ``RSZ-0064``). The ECO round then put in the hold buffers and diodes that it needed, and
incremental global routing did not fit them. The congestion map was not read, and no remedy was
tried before this record was written.

Since ``make`` no longer built the top, 4f0d7c8 put the threshold back at 300 um, so main builds the
flow of release 1.1. The partition's 203.5 stays open, and the top's hold and setup on the frame-buffer
data paths needs margin before a partition change can be taken through the top again.
