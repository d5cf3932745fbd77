spares-1: spare cells at both levels
====================================

``flow/spares.tcl`` adds spare cells after global placement, once the chains are stitched (commit
44f07f2). The partition ran the stock flow's placement and clock tree stages in a new build folder, as
``make tone_engine-cts`` runs them, from the floorplan of an earlier ``make tone_engine-cts``. The top
ran the stock flow's stages through the clock tree against the partition's views of release-3 (its LEF,
Liberty and GDS), once with the spares and once without them
(``POST_GLOBAL_PLACE_TCL=flow/scan_stitch.tcl`` on the command line). The top without spares gave
release-3's slacks to the last digit, and the partition's flow is unchanged since release-3 ahead of
the new step, so release-3's partition stands for the partition without spares.


.. code-block:: text

   spares: 550710 um2 of cells, 52 groups of 157.9 um2 for 1.5%
   spares: 12 groups among the cells of u_pi_loop (937 bins)
   spares: 9 groups among the cells of u_result_stage (621 bins)
   spares: 31 groups spread over the core (9592 bins)
   spares: 52 groups, 624 cells, 8208 um2, 1.49% of the cell area

   spares: 160106 um2 of cells, 15 groups of 157.9 um2 for 1.5%
   spares: 1 groups among the cells of u_tone_merge (320 bins)
   spares: 2 groups among the cells of u_buffer_control (416 bins)
   spares: 3 groups among the cells of u_result_drain (669 bins)
   spares: 1 groups among the cells of u_top_registers (87 bins)
   spares: 8 groups spread over the core (2809 bins)
   spares: 15 groups, 180 cells, 2368 um2, 1.48% of the cell area

A group is two ``sg13g2_inv_1``, an ``sg13g2_nand2_1``, an ``sg13g2_nor2_1``, an ``sg13g2_a21oi_1``, an
``sg13g2_mux2_1``, an ``sg13g2_buf_1`` and an ``sg13g2_sdfrbp_1``, with three ``sg13g2_tielo`` and one
``sg13g2_tiehi``, on two rows 22 um wide. In the partition the PI loop's groups lie over its block in
the middle of the core and the result stage's along its band to the east, and the rest stand about
150 um apart over the whole core. At the top, four of the spread groups stand in the ingress strip west
of the column, two at the ends of the strip beside the notch and two in the arm, and the focus groups
lie among the tone merge's, the buffer control's, the drain's and the registers' cells in that strip
and the arm. Detailed placement moved the spare cells 6 um from where the script put them at the
median at both levels, and at most 27 um in the partition and 22 um at the top.

Timing
------

The table gives the worst slack with and without the spares. Each database was timed again by one
script, with the flow's constraints read afresh, estimated parasitics from placement and both corners
in one session (propagated clocks after the tree). Setup is the slow corner's, and hold the worse of
both corners. The flow's own figures at the end of the clock tree step, rounded to 10 ps, are given
in brackets. Hold at placement is before any hold repair.

.. list-table::
   :header-rows: 1

   * - Figure
     - partition without
     - partition with
     - top without
     - top with
   * - Setup at placement (ns)
     - -0.073
     - -0.071
     - +0.043
     - +0.060
   * - Setup TNS at placement (ns)
     - -1.01
     - -1.07
     - 0
     - 0
   * - Hold at placement, before repair (ns)
     - -0.662
     - -0.662
     - -0.733
     - -0.733
   * - Setup after the tree (ns)
     - +0.039 (+0.05)
     - +0.055 (+0.07)
     - +0.052 (+0.08)
     - +0.088 (+0.02)
   * - Hold after the tree (ns)
     - +0.060 (+0.06)
     - +0.062 (+0.06)
     - +0.058 (+0.06)
     - +0.037 (+0.06)
   * - Utilization after the tree
     - 62.8%
     - 63.4%
     - 59.1%
     - 59.2%

At placement the spares cost neither level any setup. The partition's worst path is the reset's
recovery check, 2 ps better with them, and its worst register path gained 23 ps (+0.094 against +0.071
ns). After the tree and its repair, setup is better with the spares at both levels, and the partition's
hold is unchanged.

Two of the flow's own figures differ from the timing again. ``clock.tcl`` reads the constraints, whose
port budgets count from the mean register clock, before it balances the ingress ribs, so its last
figures judge the ports against an earlier mean. Sign-off reads them from the finished tree, as the
timing again does. So the top's setup reads +0.02 ns in the flow's log against +0.088 ns on the tree.
The top's hold on the tree is +0.037 ns against +0.058 ns without spares, at the sample input
``smp_valid[1]`` into ``u_sample_ingress/lane_valid[1]``. That input's delay counts from the mean
register clock, which came out 40 ps earlier at the fast corner in this tree (1.743 against 1.783 ns),
and the flow's own repair read +0.06 ns there. Repair at global route and the ECO rounds time the ports
from their own trees, and neither was run on the top with spares.

What keeps them
---------------

Every spare cell was counted with its cell, dont_touch flag and connections in the databases of global
placement, repair, detailed placement and the clock tree of both levels: all 624 and 180 cells were
there with their own cells, every input on its tie, every output open, the 364 and 105 logic gates
dont_touch, and no spare clock pin on a clock net. An earlier run of the partition, with the same groups
placed by an older rule, went on through global routing with its repair (``make tone_engine-route``),
and its spares came through that the same way. Its detailed routing was stopped before it ended.

Read from the scripts, this is what keeps them through every stage, the ECO rounds included:

- Repair (``repair_design`` and ``repair_timing`` in placement, the clock tree's follow-up, global
  route and the ECO rounds) leaves the logic gates alone, since they are dont_touch. The flop and the
  ties have no timed path, since every input is tied and every output is open, so repair has nothing to
  mend on them.
- The tree builder traces the clock from its port, and the spare flops' clocks are tied, so it never
  reaches them. A dont_touch flop stops it with ODB-0370, so the flop is left free.
- The ECO rounds lock every placed cell around their detailed placement (``repair_round``), so the
  spares keep their places. The procedures that remove unloaded buffers (``remove_dangling_buffers``,
  ``remove_dangling_buffers_from``) follow given scan or clock nets only, and ``remove_buffer_chains``
  takes only repair's ``rebuffer`` cells.
- ``global_connect`` skips a dont_touch cell (ODB-0383), so the script connects the supplies before it
  sets dont_touch.

Checks
------

The floorplan check (``scripts/check_floorplan.sh``, as ``make check-floorplan`` runs it) passed at
both levels on the placed databases. The chains kept the lengths of release-3 (947, 947, 947 and 948
flops in the partition, 360, 360, 360, 361 and 92 at the top), with 52 and 15 spare flops off them.
The scan shift check (``make scan-shift`` on both placed databases) shifted 256 bits through every
chain of both levels, the top's through four copies of the partition, with none wrong or unknown. CI's
placement checks passed in every mode with 52 spare flops counted as tied, and ``signoff run --early``
on the placed databases of both levels passed ``sdc``, ``constrained`` and ``exceptions``. Sign-off's
``size`` and ``structure`` checks passed on the partition's clock tree database, so the tie-driven
cells with open outputs are no fault there.

Each changed check was seen to fail on a bad input. The broken floorplan of CI, whose first spare flop's
scan input is taken off its tie, fails ``every one of 3790 scan flops in exactly one chain (3789
chained)``. ``scripts/scan_chains.py`` fails on a netlist with that flop's scan input on another net
(``1 scan flops are on no chain``), and its version before this change failed on the spares
(``52 scan flops are on no chain``). CI's placement checks fail on a database whose first spare flop's
clock is taken off its tie (``FAIL: unclocked register pin spare_0_flop/CLK``) and on constraints with a
second clock on ``clk`` (``FAIL: check_setup``).

Rules tried
-----------

Two rules were tried before the one kept. The first took each focus module's first free bin in its
list, which put the register block's group at the arm's south edge, and spread the other groups over
every free bin, which put three of the top's groups in the die's corners. The second took each module's
densest bin, which put a group among the result drain's registers, where legalization lengthened the
drain's critical nets. The top's setup at placement fell to -0.124 ns (+0.043 ns without spares), on
the path from ``res_ready`` to ``u_result_drain/queue_entry[117]``, where a NAND2's eight loads went
from 73 to 85 fF. The kept rule takes the emptiest of the module's bins, and the spread groups take
only bins where cells cover a fifth of the 30 um window.

Not run
-------

The top was not routed with the spares, the partition only through global routing and with the earlier
rule, and neither level ran its ECO rounds, the antenna round or a whole sign-off with them. The
equivalence, ``rtl``, ``electrical`` and ``clocks`` checks are still to be seen on a routed database
with spares.
