release-8: release run of d260c55, a candidate of release 1.3
=============================================================

``make signoff SIGNOFF_ARGS="--release -j 8" CPUS=7-10`` ran in a fresh clone of commit d260c55 at
``/var/cache/opah-trk/rel13/main`` with an empty build folder, from 17:46 to 20:49 on 23 December (3 hours 3
minutes), on a 15-core host with OpenROAD 26Q2, Yosys 0.69+post, KLayout 0.30.8 and sign-off command 1.6d.
Beside it ran the development trials top-route-12 and top-route-13, a second build folder of d260c55
(``make opah_trk-closed`` on cores 0 to 2) and the kit's extra DRC rules on this run's GDS. ``make``
ended with exit 2: the top's sign-off failed one check and ``make clock-tree-paths`` failed. So d260c55
is not release 1.3.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS tone_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
   FAIL  clocks       21 of 24 items passed, 704 s
           fail slew/func/typ_1p20V_25C: 168.92 ps (at most 150), u_frame_buffers/macro_read_address[1]$_DFFE_PP_/CLK; 9 of 1533 pins over
           fail slew/shift/typ_1p20V_25C: 168.92 ps (at most 150), u_frame_buffers/macro_read_address[1]$_DFFE_PP_/CLK; 9 of 1533 pins over
           fail slew/mbist/typ_1p20V_25C: 168.92 ps (at most 150), u_frame_buffers/macro_read_address[1]$_DFFE_PP_/CLK; 9 of 1533 pins over
   SIGNOFF FAIL opah_trk (not signed off): 30 passed; failed: clocks; not applicable: frozen, rebuilt, faults

The partition is te-route-4's to the last digit of every figure (its final database has the same digest
as the development build's). At the top every other check passed, ``goals`` (6 of 6) and ``record`` (20
of 20) among them.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3's bar
     - release-8
     - Met
   * - Top setup, every mode, slow (sign-off)
     - at least +0.18 ns
     - +0.392 ns
     - yes
   * - Top hold, every corner (sign-off)
     - at least +0.05 ns
     - +0.057 ns
     - yes
   * - Partition setup / hold (sign-off)
     - at least +0.174 / +0.046 ns
     - +0.249 / +0.062 ns
     - yes
   * - Flat timing setup / hold (``make flat-timing``)
     - at least +0.18 / +0.04 ns
     - +0.421 / +0.058 ns (across a partition edge +0.084 ns)
     - yes
   * - Top register clock skew, slow (``make register-clocks``)
     - at most 0.40 ns
     - 0.309 ns
     - yes
   * - Current density, top / partition (``make current-density``)
     - at most 0.70
     - 0.608 / 0.638
     - yes
   * - Stricter antenna deck (``make strict-antenna``)
     - no gate over 200
     - no gate over 200 at either level
     - yes
   * - Power, top / partition
     - at most 396.6 / 90.7 mW
     - 389.39 / 89.80 mW
     - yes
   * - IR drop, top / partition
     - locked limits
     - 0.38% / 0.05%
     - yes
   * - Spare cells (``make spare-cells``)
     - 52 and 15 groups, as 1.1
     - 624 and 180 cells, whole, tied and open
     - yes
   * - Clock-pin slew at typical (sign-off ``clocks``)
     - at most 150 ps
     - 168.92 ps on 9 of 1,533 pins
     - no
   * - Views' clock tree paths against sign-off (``make clock-tree-paths``)
     - within 5 ps
     - off by the ports' driving cells
     - no

``make signoff-checks`` passed: the floorplan check, four-state and BIST fault on the RTL and both final
netlists, and scan shift through every chain (819 s). ``make signoff-layout-checks`` passed: the
stricter antenna deck, the spare cells, the memory clocks, flat timing and the register clocks.
``make handoff`` wrote the views, with the notch check passing (477 pins), and ``make
handoff-readback`` read every view back with 0 problems. The picture of the top is
``runs/release-8_opah_trk.png``.

The clock slew
--------------

The nine pins are frame buffer registers in the channel between banks 0 and 1. The tree builder built
the local tree of ``tap_east_3_2`` (71 registers on both sides of bank 0) and legalized all sixteen of its
leaf buffers onto the rows above the memory: ``clkbuf_4_12_0_clknet_tap_east_3_2`` stands at (2935, 1595)
um and drives five registers at y 1300 to 1321 um over 0.20 pF of wire. e5d1a8b moves a leaf buffer that
drives registers alone and stands over 200 um from them onto the register nearest their centre before
the tree is timed. On this run's placement it moved nine leaves by 280 to 436 um and global routing
ended without overflow (top-route-13, which had not finished when this record was written).

The views' clock tree paths
---------------------------

``make clock-tree-paths`` compares the views' ``min_clock_tree_path`` and ``max_clock_tree_path`` with
sign-off's register clocks. Since a67dd22 the views leave out the ports' driving cells, which sign-off's
constraints keep, so the partition's views read 0.486 ns earlier at the slow corner (0.152 ns at fast)
than its sign-off, and the top's differ by the top's own drivers and by the partition's. The check
fails as it should on a view that does not equal sign-off's figure. It must be reworked to compare the
views against register clocks with the same drivers left out; until then it fails.

Repeat
------

A second build folder of d260c55 gave release-8's digests for every stage of the partition and for the
top through placement, and other digests from the top's clock tree on. The first difference is in the
order in which ``hang_memories`` took the frame buffers (by their handles, which sort by memory
address): bank 1 went to ``clknet_trunk_rib_3_2`` in one folder and bank 0 in the other. e5d1a8b takes
them by name. ``runs/release-8_digests.txt`` is this run's list; it cannot be the base of an ECO, since
the top does not repeat at d260c55.

The kit's extra DRC rules
-------------------------

``make full-deck FULL_DECK_LEVEL=tone_engine SIGNOFF_ARGS="-j 4"`` on this run's partition GDS passed in
2,056 s (``PASS drc 3 of 3 items passed``; density not checked). The same on the top's GDS started at
20:03 and had not ended at 22:40, when this record was last written: five of its six extra rule sets had
finished, and one of them failed.

.. code-block:: text

   extra0 to extra3: Number of DRC errors for maximum rule set: 0
   extra5: Number of DRC errors for maximum rule set: 8 (M3.d, Min. Metal3 area 0.144 um2)
   extra4: still running

The eight markers are Metal3 pieces of 0.29 x 0.20 um at x 1855.535 to 1855.825 um, two in each
partition at the same place (at y 141.44 and 186.80 um in ``u_engine3``, and 922.32 um higher for each
partition above it), 3.0 um inside the partition's east edge. The partition's own run of the same rules
passed (0 errors in extra5), and the top's run reads the partitions as black boxes. In the partition's own
database the piece in ``u_engine3`` lies at (1815.84, 99.96) um, between the Metal3 pins ``cfg_rdata[5]``
and ``cfg_rdata[6]`` on its east edge (x 1818.275 to 1818.995 um) and over no cell, so it is likely a
piece of the partition's wiring at that pin left where the black box is cut out. That was not traced
further, and the top's own routing there was not read. full-deck-3 on 1.2's top, with 1.1's partition, passed these rules.
