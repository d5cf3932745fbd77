release-10: release run of b8973d4, release 1.3
===============================================

``make signoff SIGNOFF_ARGS="--release -j 6" CPUS=11-14`` ran in a fresh clone of commit b8973d4 at
``/var/cache/opah-trk/rel15y/main`` with an empty build folder, from 00:35 to 03:32 on 24 December
(2 hours 57 minutes), on cores 0 to 2 and 11 to 14 of a 15-core host with OpenROAD 26Q2, Yosys 0.69+post,
KLayout 0.30.8 and sign-off command 1.6d, beside release-9's last hour and its runs of the kit's extra
rules. ``make`` ended with exit 0: SIGNOFF PASS at both levels with the release bars, and every project
check passed. b8973d4 differs from release-9's 76f7db2 in ``make clock-tree-paths`` and in the view
sessions' second table of register clocks, which the check reads.

.. code-block:: text

   SIGNOFF PASS tone_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS opah_trk: 31 passed; not applicable: frozen, rebuilt, faults
   current_density: PASS, worst ratio 0.6383, 0 items over, 0 problems
   current_density: PASS, worst ratio 0.6077, 0 items over, 0 problems
   clock_tree_paths: PASS
   scan_shift: PASS (build/tone_engine/final.odb, build/opah_trk/final.odb) in 739 s
   register_clocks: PASS in 91 s, summary build/register_clocks/register_clocks.txt

Repeat
------

``make digests`` in this build gave release-9's list line for line: every stage of both levels from
synthesis to the final GDS, and the timing views. ``runs/release-10_digests.txt`` is the list, and the
ECO's digest stop now reads it. Every figure of release-9 (``runs/release-9.rst``) is this run's
too, and this run printed the same sign-off figures, flat timing, register clocks and current density.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3's bar
     - release-10
   * - Top setup, every mode, slow (sign-off)
     - at least +0.18 ns
     - +0.402 ns
   * - Top hold, every corner (sign-off)
     - at least +0.05 ns
     - +0.057 ns
   * - Partition setup / hold (sign-off)
     - at least +0.174 / +0.046 ns
     - +0.249 / +0.062 ns
   * - Flat timing setup / hold (``make flat-timing``)
     - at least +0.18 / +0.04 ns
     - +0.421 / +0.061 ns
   * - Top register clock skew, slow (``make register-clocks``)
     - at most 0.40 ns
     - 0.366 ns
   * - Current density, top / partition
     - at most 0.70
     - 0.608 / 0.638
   * - Stricter antenna deck
     - no gate over 200
     - none over 200 at either level
   * - Power, top / partition
     - at most 396.6 / 90.7 mW
     - 389.39 / 89.80 mW
   * - Views' clock tree paths (``make clock-tree-paths``)
     - within 5 ps
     - pass at both levels and three corners

The clock tree paths check printed the port drivers' share at each level, which the views leave out:

.. code-block:: text

   clock_tree_paths: tone_engine slow clk sign-off: 3789 registers, the driven table within 0.0000 ns of sign-off's ...; the port drivers add 0.4863 to 0.4949 ns: PASS
   clock_tree_paths: opah_trk slow clk view: 2.7089 to 3.0699 ns, undriven registers 2.7089 to 3.0699 ns (1441 registers 2.709 to 3.070; 4 tone_engine clock pins 1.383 to 1.395 plus its own registers 1.495 to 1.664): PASS
   clock_tree_paths: opah_trk slow clk sign-off: 1441 registers, the driven table within 0.0000 ns of sign-off's ...; the port drivers add 0.1286 to 0.1286 ns: PASS

``make handoff-readback`` on this build read every hand-off view back with 0 problems.

The kit's extra DRC rules
-------------------------

Both runs of ``make full-deck`` read release-9's GDS, which has this run's digest.

.. code-block:: text

   tone_engine: PASS  drc          3 of 3 items passed, 1864 s
   opah_trk: PASS  drc          3 of 3 items passed, 13844 s
   opah_trk:         note: black boxes, not checked inside: tone_engine (passed in build/signoff/tone_engine/report.json)
   opah_trk: extra0 to extra4: Number of DRC errors for maximum rule set: 0
   opah_trk: extra5: Number of DRC errors for maximum rule set: 8 (M3.d, inside the partitions)

The sign-off command counts no marker (``drc_violations`` 0): the eight M3.d markers that extra5 prints
lie inside the partitions, which it reads as black boxes that passed on their own. Each stands on a
partition wire that the black box cuts away (release-9), and measures 1.594 or 3.514 um2 in the merged
GDS (``make full-deck-markers``). Density was not checked, since the block is delivered without fill.
