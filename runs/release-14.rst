release-14: release run of 93ceaa2, release 1.4
===============================================

``make signoff SIGNOFF_ARGS="--release -j 6" CPUS=8-11`` ran in a fresh clone of commit 93ceaa2 at
``/var/cache/opah-trk/rel19/main`` with an empty build folder, from 10:14 to 15:47 on 25 December
(5 hours 33 minutes), on cores 8 to 11 of a 15-core host with OpenROAD 26Q2, Yosys 0.69+post, KLayout 0.30.8
and sign-off command 1.6d. The top's run of the kit's extra rules on top-route-15's GDS (cores 0 to 3),
``make long-drain``, ``make long-clear`` and a CI run on a clean clone ran beside it on other cores.
``make`` ended with exit 0: SIGNOFF PASS at both levels with the release bars, the lock compared
with the locked limits, and every project check passed.

.. code-block:: text

   SIGNOFF PASS tone_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS opah_trk: 31 passed; not applicable: frozen, rebuilt, faults
   current_density: PASS, worst ratio 0.5690, 0 items over, 0 problems
   current_density: PASS, worst ratio 0.6611, 0 items over, 0 problems
   clock_tree_paths: PASS
   scan_shift: PASS (build/tone_engine/final.odb, build/opah_trk/final.odb) in 938 s
   strict_antenna: PASS, worst 0.0, 0 gate shapes over 220, 0 between 200 and 220, bar: none over 200
   check_spares: PASS
   macro_clocks: PASS (tone_engine opah_trk at slow fast)
   register_clocks: PASS in 146 s, summary build/register_clocks/register_clocks.txt
   signoff-checks: exit 0
   signoff-layout-checks: exit 0

Repeat
------

The partition's routed base ended at 11:31 and its final GDS after the ECO and antenna rounds at 12:27, the top's routed base at 13:20 and its final GDS at 14:42, and the top's sign-off at 15:26. ``make digests`` in this
build gave top-route-15's list line for line: every stage of both levels from synthesis to the final
GDS, and the timing views of both levels. ``runs/release-14_digests.txt`` is the list, and ``make
eco-base-check`` now holds a build to it. Every figure of top-route-15 (``runs/top-route-15.rst``) is this
run's too, and sign-off printed the same figures at both levels.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3's bar
     - release-14
   * - Top setup, every mode, slow (sign-off)
     - at least +0.18 ns
     - +0.354 ns
   * - Top hold, every corner (sign-off)
     - at least +0.05 ns
     - +0.061 ns
   * - Partition setup / hold (sign-off)
     - at least +0.174 / +0.046 ns
     - +0.340 / +0.065 ns
   * - Power, top / partition (sign-off, typical corner, workload)
     - at most 396.6 / 90.7 mW
     - 392.93 / 90.15 mW
   * - IR drop, top / partition (sign-off)
     - within the locked limits
     - 0.335% / 0.068%
   * - Flat timing setup / hold (``make flat-timing``)
     - at least +0.18 / +0.04 ns
     - +0.396 / +0.060 ns
   * - Top register clock skew, slow (``make register-clocks``)
     - at most 0.40 ns
     - 0.358 ns
   * - Memories no later than their capture registers (``make macro-clocks``)
     - 0 ps or earlier
     - pass, 31 ps ahead or more (fit memory 51 ps at slow, 31 ps at fast)
   * - Current density, top / partition
     - at most 0.70
     - 0.661 / 0.569
   * - Stricter antenna deck
     - no gate over 200
     - none over 200 at either level
   * - Spare cells (``make spare-cells``)
     - 52 and 15 groups
     - pass, 52 and 15 groups
   * - Four-state, BIST fault, scan shift, floorplan (``make checks``, ``make check-floorplan``)
     - pass
     - pass (scan shift 938 s)
   * - Views' clock tree paths (``make clock-tree-paths``)
     - within 5 ps
     - pass at both levels and three corners

Sign-off's mutant draw ran with the testbench's memory pin rules for the first time in a release run. It
left no survivor in the partition (control mutants 100%) and two at the top, the two that
``runs/mutants-4.rst`` argues no test from the specification can kill:

.. code-block:: text

   note: survivor 4 (all): rtl/lib/clock_gate.sv:10: u_engine0.u_cordic_rotate.pair[0].u_stage.clk inverted at pin CLK of u_engine1.u_host_access.u_answer_gate.u_cell
   note: survivor 102 (control): rtl/top/frame_buffers.sv:108: u_frame_buffers.capture_enable[0] stuck at 1

The kit's extra DRC rules
-------------------------

``make full-deck`` on the top read top-route-15's final GDS, which has this run's digest, on cores 0 to 3
(``/var/cache/opah-trk/dev19/main``, at 93ceaa2, ``SIGNOFF_ARGS="-j 4"``), from 10:14 to 17:02:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 24512 s
           note: black boxes, not checked inside: tone_engine (passed in build/signoff/tone_engine/report.json)

All nine rule sets ended with an empty marker list, and ``extra5`` printed none of the eight M3.d markers
that it printed on release-9's top. ``extra4`` ran from 10:34 to 17:02, against 11,934 s in full-deck-3,
and the cause of the slower run was not looked into. The partition's run of the same rules passed
on top-route-15's partition GDS, also this run's digest, in 4,348 s. Density was not checked, since the
block is delivered without fill.

