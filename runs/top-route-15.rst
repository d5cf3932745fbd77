top-route-15: the core reset repair with the fit memory's clock moved
====================================================================

Both levels of the core reset repair (RTL of eb75301) were built with the flow of commit fb6fb9a, which
moves each clock net of a memory on its own in the ECO rounds, and ``make signoff SIGNOFF_ARGS="--release
-j 4" CPUS=0-3`` ran on the result from 04:08 to 08:25 on 25 December. The build folder was a copy of the
partition trial of top-route-14 (``/var/cache/opah-trk/dev19/main``), brought to 802c15f, whose flow is
fb6fb9a's. The partition kept the trial's databases, which ``make tone_engine-closed`` built from
release-11's routed partition with fb6fb9a's ECO rounds, and the top and every view, sign-off folder and
check were removed and built again from synthesis. Both levels passed sign-off with the release bars, and
every project check passed, ``make macro-clocks`` too. The folder held no copy of the locked limits, so
sign-off's ``lock`` check had nothing to compare here (N/A); it runs in the release run.

.. code-block:: text

   SIGNOFF PASS tone_engine: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS opah_trk: 30 passed; not applicable: lock, frozen, rebuilt, faults

The fit memory's clock
----------------------

The partition's first ECO round moved the fit memory's two clock nets one buffer up their chains, and the
loop and phase memories as in top-route-14::

   eco: u_fit_memory/u_sram/u_macro clock pins A_CLK moved to u_fit_memory/u_sram/delaynet_3_clk, 0.054 ns after its capture registers before
   eco: u_fit_memory/u_sram/u_macro clock pins A_BIST_CLK moved to u_fit_memory/u_sram/delaynet_9_clk, 0.054 ns after its capture registers before
   eco: advanced the clocks of 3 memories

``make macro-clocks`` then passed at both levels and both corners:

.. code-block:: text

   tone_engine slow: u_fit_memory/u_sram/u_macro: macro 2.085 ns, capture 2.136 ns at u_fit_memory/read_data[58]$_DFF_P_/CLK, difference -0.051 ns, 64 capture registers, PASS
   tone_engine fast: u_fit_memory/u_sram/u_macro: macro 0.931 ns, capture 0.962 ns at u_fit_memory/read_data[36]$_DFF_P_/CLK, difference -0.031 ns, 64 capture registers, PASS
   macro_clocks: PASS (tone_engine opah_trk at slow fast)

The partition's memories are 31 to 155 ps ahead of their capture registers (the word memory 44 ps at the
slow corner and 34 ps at the fast, the loop memory 89 and 47, the phase memory 155 and 84), and the four
frame buffers 170 to 318 ps at the slow corner and 81 to 143 ps at the fast.

The partition's figures barely move: setup +0.340 ns as before, hold +0.065 ns (+0.062 in top-route-14),
and 90.15 mW. The top's databases are the same as top-route-14's file for file, from the synthesized
netlist to the final DEF (``top-route-15_digests.txt`` against ``top-route-14_digests.txt``), so only the
top's GDS, which holds the partition's, and its timing views differ. Its figures are top-route-14's, and
so are those that ``make integration-figures`` prints.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Bar
     - top-route-14
     - top-route-15
   * - Sign-off with the release bars, partition / top
     - PASS / PASS
     - PASS / PASS
     - PASS / PASS
   * - Partition setup / hold
     - at least +0.174 / +0.046 ns
     - +0.340 / +0.062 ns
     - +0.340 / +0.065 ns
   * - Top setup / hold
     - at least +0.18 / +0.05 ns
     - +0.354 / +0.061 ns
     - +0.354 / +0.061 ns
   * - Clock slew at the typical corner, top / partition
     - at most 150 ps
     - 89.57 ps / not read
     - 89.57 / 49.90 ps
   * - Worst memory output load, top (slow corner)
     - at most 64 fF
     - 44.88 fF
     - 44.88 fF
   * - Power, top / partition
     - at most 396.6 / 90.7 mW
     - 393.09 / 90.19 mW
     - 392.93 / 90.15 mW
   * - IR drop, top / partition
     - within the locked limits (0.96% / 0.64%)
     - 0.34% / 0.07%
     - 0.335% / 0.068%
   * - Flat timing setup / hold (``make flat-timing``)
     - at least +0.18 / +0.04 ns
     - +0.396 / +0.060 ns
     - +0.396 / +0.060 ns
   * - Top register clock skew, slow (``make register-clocks``)
     - at most 0.40 ns
     - 0.358 ns
     - 0.358 ns
   * - Current density, top / partition (``make current-density``)
     - at most 0.70 of the limit
     - 0.661 / 0.569
     - 0.661 / 0.569
   * - Memories no later than their capture registers (``make macro-clocks``)
     - 0 ps or earlier
     - fail, partition fit memory +51 ps slow
     - pass, 31 ps ahead or more
   * - Views' clock tree paths, stricter antenna deck, spare cells
     - pass
     - pass
     - pass, none over 200 at either level, 52 and 15 groups
   * - Four-state, BIST fault, scan shift (``make checks``)
     - pass
     - pass (scan shift 1,249 s)
     - pass (scan shift 1,286 s)
   * - Kit's extra DRC rules, partition (``make full-deck FULL_DECK_LEVEL=tone_engine``)
     - pass
     - not run
     - pass in 4,348 s

The kit's extra rules (862 rules) ran on the partition's final GDS in the trial's folder, whose file is
byte for byte this build's, on cores 4 to 7 from 04:08 to 05:21 (``PASS drc 3 of 3 items passed, 4348 s``,
density not checked). The same rules on the top started on this build's final GDS at 06:50 and had not
finished when the runs were stopped (see below).

Sign-off's mutant draw left the same survivors as in top-route-14 (three at the top, two in the
partition). The stage digests are in ``top-route-15_digests.txt`` (``make digests`` on this build).

Release run
-----------

release-13 is the release run of 802c15f from a clean clone (``/var/cache/opah-trk/rel18/main``,
``make signoff SIGNOFF_ARGS="--release -j 6" CPUS=8-11``, started at 04:06). Its partition gave this
build's digest for every stage, views included, and its top gave this build's digest for every stage from
the synthesized netlist to the final database, DEF and GDS after the antenna round (09:30). Its top's
views, sign-off and project checks had not run when the session's runs were stopped at 09:50, so it is
no release run, and its figures are this build's only as far as the digests go. The kit's extra rules on
the top had finished the rule sets ``extra1``, ``extra2``, ``extra3``, ``extra5``, ``wells``, ``front`` and
``back``, each with an empty marker list, and were still in ``extra0`` and ``extra4``, the two longest.

Pictures: ``top-route-15_opah_trk.png`` and ``top-route-15_tone_engine.png`` (``make pictures`` on this
build's final GDS).
