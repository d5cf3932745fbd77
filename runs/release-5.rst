release-5: release 1.1
======================

``make signoff SIGNOFF_ARGS="--release -j 8" CPUS=4-7`` ran in a fresh clone of commit d82376e (release
1.1) at ``/var/cache/opah-trk/rel11/main`` with an empty build folder, from 14:33 to 17:39 (3 hours
6 minutes), on a 15-core host with OpenROAD 26Q2, Yosys 0.69+post, KLayout 0.30.8 and sign-off command
1.6d. Beside it, on other cores, the development checkout built the same commit
(``make signoff SIGNOFF_ARGS="-j 4" CPUS=8-11``), and a clone of d18fd59 began the record run rc-2.
``make`` ended with exit 0. The flow, RTL and constraints of d82376e are those of rc-1 (886378d); the
commits between them change the GDS digest script, records and the README.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Figures
   * - ``tone_engine``
     - SIGNOFF PASS with the release bars, 30 checks passed; lock 2 of 2; record 19 of 19 within 2%
     - setup +0.184 ns, hold +0.056 ns, 89.82 mW, cell area 610,961 um2, wire length 1.6188 m
   * - ``opah_trk``
     - SIGNOFF PASS with the release bars, 31 checks passed; lock 2 of 2; record 20 of 20 within 2%;
       goals: die 12,288,749 um2, at most 12,300,000
     - setup +0.093 ns, hold +0.026 ns, 392.69 mW, cell area 228,444 um2, wire length 1.6589 m

Every figure equals rc-1's, and ``make digests`` gave the same 28 lines as rc-1's list, from synthesis
to the final GDS (time stamps cleared) and the timing views at both levels
(``runs/release-5_digests.txt``). The development build of the same commit, at another path on cores
8 to 11, gave the same lines too. The build therefore repeated across two days, two hosts and four
build folders.

Project checks
--------------

Every check passed: the floorplan at both levels (with the notch check on ``u_engine1``'s pins),
four-state and BIST fault (five cases) on the RTL and both final netlists, scan shift through every
chain (811 s), memory clocks (memories 29 ps to 230 ps ahead of their capture registers), flat timing,
current density, the views' supply pins and clock tree paths, and the stricter antenna deck.

.. list-table::
   :header-rows: 1

   * - Figure
     - release-2 (1.0)
     - release-5 (1.1)
   * - Partition setup / hold (ns)
     - +0.034 / +0.063
     - +0.184 / +0.056
   * - Top setup / hold (ns)
     - +0.180 / +0.058
     - +0.093 / +0.026
   * - Flat timing, setup at slow / hold at fast (ns)
     - +0.190 / +0.053
     - +0.317 / +0.009
   * - Power, partition / top (mW)
     - 89.98 / 391.55
     - 89.82 / 392.69
   * - Current density, partition / top (of the 125 C limit)
     - 0.506 / 0.631
     - 0.640 / 0.836
   * - Top register clock at slow (ns)
     - 3.762 to 4.346, mean 4.018
     - 3.786 to 4.570, mean 4.082
   * - Top view ``min_clock_tree_path`` of ``clk`` at slow (ns)
     - 1.654 (clock pins of the partitions)
     - 3.650 (registers of both levels)
   * - Stricter antenna deck, worst
     - 200.2 (partition), 214.4 (top)
     - 203.5 at both levels (one partition gate)

The stricter deck reads 203.5 on Metal2 at two gate shapes inside ``u_phase_memory`` at (377.4,
747.0 to 749.6) um of the partition, which the top's GDS holds as well. Their net joins the memory's
``A_REN`` and ``A_MEN`` (``u_phase_memory/u_sram/net12060``) and runs 180 um on Metal2 from its
driver, under the 300 um at which this flow puts a diode at a memory pin before global routing. It
stays listed in release 1.1. A diode from 150 um clears it in the partition (antenna-trial-2), but the
top did not build with that partition (rc-2).

Against 1.0
-----------

The margins that the top lost were read on this run's reports, without a build of 1.0 beside it, so
the comparison rests on 1.0's committed reports (``runs/opah_trk/worst_paths_release2.txt``).

- Setup. The worst path is now the APB read from ``u_apb_bridge_core/cfg_addr[2]`` to
  ``response_rdata[6]`` (+0.093 ns, 20 cells), where 1.0's was the drain's ``word_index[0]`` into the
  buffer control (+0.180 ns). Five hold buffers (``sg13g2_dlygate4sd3_1``, ``hold6732`` to
  ``hold6736``) add 3.43 ns of its 7.81 ns at the slow corner, and its start register drives 290 fF
  in 0.98 ns. The endpoint's worst hold slack at the fast corner is +0.50 ns. The five buffers are not in
  the clock-tree database and are in the global-route database, where the design's delay cells go from
  487 to 836, so the global-route stage's repair put them in. Which hold path they were put in for was
  not traced.
- Hold. Sign-off's worst is ``u_frame_buffers/macro_write_data[45]`` into
  ``u_sample_ingress/slot_errors[6]`` (+0.026 ns, fast). The flat run reads +0.009 ns from
  ``u_buffer_control/frames_dropped[12]`` to ``frames_dropped[15]``, whose capture clock arrives
  0.51 ns after the launch because ``clkbuf_6_14_1_clk_regs`` drives 0.35 pF to a distant leaf.
- The top's register clocks spread to 0.78 ns (sign-off's skew), and the latest now arrive 0.22 ns
  later than in 1.0.
- Current density. The worst item at both levels is the 0.26 um Metal1 supply pin of an
  ``sg13g2_buf_16`` clock buffer, ``clkbuf_6_61_1_clk_regs`` at the top (0.076 mA, 0.836) and
  ``clkbuf_leaf_161_clk_regs`` in the partition (0.058 mA, 0.640). In 1.0 the top's worst was a
  0.44 um rail (0.090 mA, 0.58).

The cause of the top tree's later tail is not found. Between 1.0 and 1.1 the top's clock script
removes its unloaded rib buffers in another order (the repeatability fix, 6166058), the spare cells
occupy whitespace, the partition views are timed with sign-off's parasitics (their clock tree paths
0.07 ns later at slow), and the memory inputs carry diodes. Each can move the tree, and none was built
alone.

Not run
-------

- The kit's extra DRC rules were not run by this release run (the sign-off command leaves them out of
  a release of over 10,000 cells). ``make full-deck`` was started at 17:09 on the development build's
  top GDS, whose digest equals this run's, and had not finished when this record was written. It needs
  about 4 hours (full-deck-1), so it has no result for release 1.1.
- The integration notes and the README take their figures from this run.
