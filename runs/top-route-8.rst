top-route-8: the top with a diode fixed beside each partition pin
=================================================================

The top was built by ``make opah_trk-closed`` with the flow of 65cf196 (commit 8b5f6d6 changes only
documents), on four threads pinned to cores 11 to 14, from top-route-6's clock-tree database (synthesis,
floorplan, placement and tree are the same, since the flow before global route did not change) and the
partition views of te-route-3. At global route ``place_block_pin_diodes`` fixed a diode beside each
partition pin, counting only blocks, fixed cells and hard blockages as taken, and the legalization moved
the cells in their way (see :doc:`top-route-7` for the trials before it).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Runtime (min:s)
     - Result
   * - global route, antennas
     - 2:40
     - 940 pin diodes 5.67 um from their places at the median and 8.48 um at most, 498 at gates that the
       partitions drive; 92 hold buffers; the router's repair: 251 jumpers and 11 diodes; overflow 0
       (Metal2 15.7%, Metal3 10.2%)
   * - detailed route
     - 18:01
     - 0 violations
   * - fill, final report, GDS
     - about 4
     - flow worst slack +0.44 ns
   * - ECO round 1
     - 23 minutes for both rounds, with their extractions, final reports and GDS
     - 39 hold buffers, 53 guard diodes, 11 antenna diodes, 107 nets rerouted
   * - ECO round 2
     -
     - 3 hold buffers, 1 guard diode, 4 antenna diodes, 1 net rerouted; flow worst slack +0.47 ns, TNS 0

The database has 12,559 cells of 222,638 um2, 1,556 of them diodes, against 13,260 cells of 227,337 um2
(2,159 diodes) in top-route-6: the ECO rounds added 54 guard diodes instead of 1,110, since a pin or gate
with a diode near now counts as guarded.

Sign-off on this database
-------------------------

signoff-top-10 ran the fourteen checks that give the record's figures and the electrical, clock, IR and
antenna checks, with ``--record``; all fourteen passed, and the figures replaced top-route-6's in
``runs/signoff.csv``, since the cell area had moved by more than the record's 2%:

.. code-block:: text

   PASS  size         2 of 2 items passed, 2 s
   PASS  placement    3 of 3 items passed, 56 s
   PASS  antenna      1 of 1 items passed, 66 s
   PASS  parasitics   3 of 3 items passed, 102 s
   PASS  electrical   28 of 28 items passed, 103 s
   PASS  slack        45 of 45 items passed, 104 s
   PASS  corners      15 of 15 items passed, 107 s
   PASS  routing      6 of 6 items passed, 117 s
   PASS  power        4 of 4 items passed, 124 s
   PASS  clocks       24 of 24 items passed, 136 s
   PASS  constrained  26 of 26 items passed, 136 s
   PASS  exceptions   3 of 3 items passed, 136 s
   PASS  sdc          30 of 30 items passed, 137 s
   PASS  ir           2 of 2 items passed, 286 s
   N/A   record       13 figures were written to runs/signoff.csv, not compared
   figures: synth_cells=5472 die_area_um2=1.2289e+07 core_area_um2=1.2198e+07 cell_area_um2=2.2264e+05
   wire_length_um=1.6451e+06 power_mw=391.55 period_ns=8.333 setup_slack_ns=0.19819 hold_slack_ns=0.045285
   timed_endpoints=12513 exceptions=15 excepted_endpoints=516 max_delays_ns=8

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-6 (signoff-top-8)
     - top-route-8 (signoff-top-10)
   * - Setup slack
     - +0.318 ns
     - +0.198 ns
   * - Hold slack
     - +0.064 ns
     - +0.045 ns
   * - Power at the workload
     - 391.6 mW
     - 391.5 mW
   * - Cell area
     - 227,337 um2
     - 222,638 um2
   * - Wire length
     - 1.679 m
     - 1.645 m

signoff-top-11 then ran the remaining layout and logic checks on the same database (``--only
drc,lvs,macros,grid,gatesim,equiv,rtl,structure,crossings,levels,goals``). All passed but ``goals``, which
cannot run without the bench and placement checks in the same run (see the README):

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 18 s
   PASS  structure    7 of 7 items passed, 19 s
   PASS  crossings    9 of 9 items passed, 53 s
   PASS  gatesim      22 of 22 items passed, 156 s
   PASS  grid         7 of 7 items passed, 159 s
   PASS  rtl          6 of 6 items passed, 186 s
   PASS  macros       11 of 11 items passed, 186 s
   PASS  lvs          11 of 11 items passed, 1276 s
   PASS  drc          3 of 3 items passed, 1889 s
   PASS  levels       1 of 1 items passed, 0 s
   ERROR goals        0 of 3 items passed, 0 s
         error bench_samples_per_cycle: this run measured no figure bench_samples_per_cycle; it has crossings, drc_violations

Together the two runs cover every check of a whole run but lock, design, bench, coverage, mutants and
goals, which read the RTL, the bench and the outline, none of which changed. They are not a whole run,
and the release run (release-2) makes one.

Margins
-------

The five worst paths of every mode and corner are in ``runs/opah_trk/worst_paths_top10.txt``. Setup at
the slow corner is now limited by a register-to-register path of 17 cells from the drain's
``u_result_drain/word_index[0]`` to ``u_buffer_control/buffer_state[1][0]`` (+0.198 ns), in which four
weak cells drive long wires: the register's own output (304 fF, 0.96 ns), its fanout buffer
``fanout5696`` (318 fF, 1.08 ns) and two NOR gates (95 and 92 fF, about 1 ns each). The ECO rounds
repair only paths under their 0.05 ns setup margin, so they left it; upsizing those four drivers in an
ECO round is what would gain margin here. The ``res_ready`` input paths that limited top-route-6 follow
at +0.394 ns. Hold is limited by the BIST address into frame-buffer bank 2 (+0.045 ns at the fast corner),
below the ECO rounds' 0.06 ns margin because their estimate and sign-off's extraction differ.

Stricter antenna deck
---------------------

``scripts/strict_antenna.sh opah_trk`` on this database's GDS passed: no gate over 220, where
top-route-6 had three (327.8, 305.7 and 260.6), and four gate shapes from 200 to 220:

.. code-block:: text

   strict_antenna: build/opah_trk/final.gds: 32 items on 8 gate shapes
        214.4  200 to 220   Ant.b_Metal5     (2933.27,828.91;2933.27,829.47;2933.4,829.47;2933.4,828.91)
        214.4  200 to 220   Ant.b_Metal5     (2933.27,830.51;2933.27,831.495;2933.4,831.495;2933.4,830.51)
        214.4  200 to 220   Ant.b_Metal5     (2933.27,667.94;2933.27,668.5;2933.4,668.5;2933.4,667.94)
        214.4  200 to 220   Ant.b_Metal5     (2933.27,665.915;2933.27,666.9;2933.4,666.9;2933.4,665.915)
        200.2  200 to 220   Ant.b_Metal4     (1799.1,66.6;1799.1,67.44;1799.23,67.44;1799.23,66.6)
        200.2  200 to 220   Ant.b_Metal4     (1799.1,65.02;1799.1,65.57;1799.23,65.57;1799.23,65.02)
        200.1  200 to 220   Ant.b_Metal2     (1957.58,1718.675;1957.58,1719.095;1957.71,1719.095;1957.71,1718.675)
        200.1  200 to 220   Ant.b_Metal2     (1957.58,1716.71;1957.58,1717.13;1957.71,1717.13;1957.71,1716.71)
   strict_antenna: PASS, worst 214.4, 0 gate shapes over 220, 8 between 200 and 220

Each item from 200 to 220, with its place and reason:

- 214.4 on Metal5, two gate shapes inside each of the frame-buffer memories ``g_bank[2]`` (R0) and
  ``g_bank[3]`` (MX), 39 um in from their pin edge and 6 um from the ``B_BIST_ADDR[1]`` and
  ``B_BIST_ADDR[0]`` pins. The deck names no net; by place, the likely one is ``u_frame_buffers/net6601``,
  the BIST address bit that one buffer drives into ``B_BIST_ADDR[1]`` of both memories, with 349 um of
  Metal5 and 187 um of TopMetal1 and no diode. Sign-off's own check and the router's credit its driver's
  diffusion, so no repair was made.
- 200.2 on Metal4 inside the partition ``u_engine0``, at its port buffer ``output4181``, the item of
  te-route-3 at the partition's own level.
- 200.1 on Metal2 at ``u_tone_merge/hold6811`` A, a hold buffer on ``upd_word[91]`` from a partition:
  the diode beside the partition's pin joins the net above Metal2, and the router's check credits the
  partition's driver.
