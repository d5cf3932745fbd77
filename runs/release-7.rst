release-7: release 1.2
======================

``make signoff SIGNOFF_ARGS="--release -j 8" CPUS=4-7`` ran in a fresh clone of commit a407636 (release
1.2) at ``/var/cache/opah-trk/rel12b/main`` with an empty build folder, from 04:20 to 07:39 on 23 December
(3 hours 19 minutes), on a 15-core host with OpenROAD 26Q2, Yosys 0.69+post, KLayout 0.30.8 and sign-off command
1.6d. Beside it, on other cores, ran full-deck-3 (until 05:13), the rest of release-6's chain in that
run's folder (until 05:45) and CI on a clean clone of a407636. ``make`` ended with exit 0. a407636 is
fdd3c30, whose release run (release-6) stopped at the hand-off views, with the Makefile's fault fixed.

The run built the partition, release 1.1's top and 1.2's ECO on it, and signed off all three
configurations with the release bars. ``make eco-base-check`` printed ``eco-base-check: build equals
runs/release-5_digests.txt``: this fourth build folder gave 1.1's digest at every stage of both levels.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS tone_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS opah_trk: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS opah_trk_eco: 32 passed; not applicable: rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Figures
   * - ``tone_engine`` (the partition of 1.1 and 1.2)
     - SIGNOFF PASS with the release bars, 30 checks passed
     - setup +0.184 ns, hold +0.056 ns, 89.82 mW, cell area 610,961 um2, wire length 1.6188 m
   * - ``opah_trk`` (1.1's top, rebuilt)
     - SIGNOFF PASS with the release bars, 31 checks passed
     - setup +0.093 ns, hold +0.026 ns, 392.69 mW, cell area 228,444 um2, wire length 1.6589 m
   * - ``opah_trk_eco`` (1.2's top)
     - SIGNOFF PASS with the release bars, 32 checks passed
     - setup +0.088 ns, hold +0.027 ns, 392.69 mW, cell area 228,444 um2, wire length 1.6616 m

The partition's and 1.1's top figures equal release-5's, and 1.2's equal eco-1's.

1.2's top
---------

- ``lock`` 1 of 1 (the locked limits included), ``record`` 20 of 20 within 2% of ``runs/signoff.csv``.
- ``frozen`` 9 of 9 items with 0 changes: ports, pins, pin order, outline, placement, base layers,
  clock tree, TopMetal2 and TopVia2, against 1.1's final top of this same build.
- ``goals`` 15 of 15: cells added, removed, resized and moved 0, nets rerouted 25, setup +0.0877 ns (at
  least 0.083) and hold +0.0265 ns (at least 0.016), beside throughput 4, retune latency 26 cycles and
  the die area.
- ``equiv``: 242 of 242 outputs and 1,533 of 1,533 registers of the final netlist proved equal to 1.2's
  resynthesized RTL.
- ``bench`` and ``gatesim``: twelve runs each, with ``clears``, on the RTL and on the synthesized and
  final netlists (from seeds 1 to 3 and all ones). Coverage 99.73% of lines and 98.68% of branches, and
  mutants 96.7% (control 90%), as in eco-1.

Project checks
--------------

Every project check passed on 1.2's netlist and layout, with the partition's:

.. code-block:: text

   check_floorplan: 0 failed
   four_state: PASS (rtl)          four_state: PASS (netlist_6_final_6_final)
   bist_fault: PASS (rtl)          bist_fault: PASS (netlist_6_final_6_final)   five cases each
   scan_shift: PASS (build/tone_engine/final.odb, build/opah_trk_eco/final.odb) in 758 s
   macro_clocks: PASS (tone_engine opah_trk at slow fast)   memories 29 to 230 ps ahead
   flat_timing: PASS   setup +0.317 ns (func slow), hold +0.011 ns (fast)
   strict_antenna: PASS, worst 203.5, 0 gate shapes over 220, 2 between 200 and 220   (each level)
   current_density: PASS, worst ratio 0.6398 (partition) and 0.8364 (1.2's top), 0 items over
   clock_tree_paths: PASS

Against 1.1
-----------

.. list-table::
   :header-rows: 1

   * - Figure
     - release-5 (1.1)
     - release-7 (1.2)
   * - Top setup / hold (ns)
     - +0.093 / +0.026
     - +0.088 / +0.027
   * - Setup to ``response_rdata[6]`` and ``[3]`` (ns)
     - +0.0933 / +0.1383
     - +0.0877 / +0.1357 as read in eco-1; this run's worst setup is the same +0.0877, and the paths were
       not read again
   * - Flat timing, setup at slow / hold at fast (ns)
     - +0.317 / +0.009
     - +0.317 / +0.011
   * - Power of the top (mW)
     - 392.69
     - 392.69
   * - Current density, top (of the 125 C limit)
     - 0.836
     - 0.836
   * - Top wire length (m), vias
     - 1.6589, 78,264
     - 1.6616, 78,396
   * - Top cells from synthesis (sign-off's count of the RTL)
     - 5,472
     - 5,455 (the layout keeps 1.1's 12,953 placed cells)
   * - Stricter antenna deck, worst
     - 203.5 (one partition gate)
     - 203.5 (the same gate)

CI
--

CI's recipe (``.ci/run`` with an empty home, as in a clean checkout) ran on a clean clone of a407636 on
cores 9 to 12, beside this run: 13 passed, 0 failed, in 1,271 s (21 minutes).

Not run
-------

- The kit's extra DRC rules: the sign-off command leaves them out of a release of over 10,000 cells.
  They passed on the partition's layout (full-deck-2) and on 1.2's top (full-deck-3, on eco-1's GDS,
  whose ECO stage gave the same routed database as release-6's).
- ``make handoff-readback``: ``make signoff`` does not read the views back. ``make handoff-readback`` ran on this run's
  hand-off folder (``HANDOFF_DIR=/var/cache/opah-trk/rel12b/main/build/handoff``) from the development
  checkout, whose scripts are a407636's, after the hand-off at 06:45: ``readback: session ended with 0
  problems`` and ``readback: PASS``.
