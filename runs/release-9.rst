release-9: release run of 76f7db2, a candidate of release 1.3
=============================================================

``make signoff SIGNOFF_ARGS="--release -j 8" CPUS=7-10`` ran in a fresh clone of commit 76f7db2 at
``/var/cache/opah-trk/rel14/main`` with an empty build folder, from 23:13 on 23 December to 02:15 on 24
December (3 hours 2 minutes), on a 15-core host with OpenROAD 26Q2, Yosys 0.69+post, KLayout 0.30.8 and
sign-off command 1.6d. Both levels gave SIGNOFF PASS with the release bars. ``make`` ended with exit 2,
for two project steps that did not judge the design:

- ``make current-density`` stopped before its verdict, because this host had no matplotlib for the
  script's drop maps. It was installed, and the same target on the same build then passed (partition
  0.638, top 0.608 of the limit).
- ``make clock-tree-paths`` still compared the views, which leave out the port drivers, with sign-off's
  register clocks, which keep them, and failed by the drivers' share as in release-8. b8973d4 compares
  like with like. Its check on this build (view sessions of b8973d4's ``flow/abstract.tcl`` rerun on this
  run's databases and parasitics, which wrote the same views to the byte and the same tables, plus
  the new tables with the drivers) passed at both levels and all three corners.

So 76f7db2 is not the release. Its layouts are release 1.3's, whose release run is release-10
(``runs/release-10.rst``).

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS tone_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  clocks       24 of 24 items passed, 695 s
   PASS  electrical   28 of 28 items passed, 362 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS opah_trk: 31 passed; not applicable: frozen, rebuilt, faults

The partition is te-route-4's and release-8's to the digest of every stage from synthesis to the
views. The top's placement and clock tree equal top-route-13's, and the two ECO rounds differ from it
in the split of loaded nets (below).

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3's bar
     - release-8 (d260c55)
     - release-9
   * - Top setup, every mode, slow (sign-off)
     - at least +0.18 ns
     - +0.392 ns
     - +0.402 ns
   * - Top hold, every corner (sign-off)
     - at least +0.05 ns
     - +0.057 ns
     - +0.057 ns
   * - Partition setup / hold (sign-off)
     - at least +0.174 / +0.046 ns
     - +0.249 / +0.062 ns
     - +0.249 / +0.062 ns
   * - Flat timing setup / hold (``make flat-timing``)
     - at least +0.18 / +0.04 ns
     - +0.421 / +0.058 ns
     - +0.421 / +0.061 ns (across a partition edge +0.076 ns)
   * - Top register clock skew, slow (``make register-clocks``)
     - at most 0.40 ns
     - 0.309 ns
     - 0.366 ns
   * - Current density, top / partition (``make current-density``)
     - at most 0.70
     - 0.608 / 0.638
     - 0.608 / 0.638
   * - Stricter antenna deck (``make strict-antenna``)
     - no gate over 200
     - none over 200
     - none over 200 at either level
   * - Power, top / partition
     - at most 396.6 / 90.7 mW
     - 389.39 / 89.80 mW
     - 389.39 / 89.80 mW
   * - IR drop, top / partition
     - locked limits
     - 0.38% / 0.05%
     - 0.34% / 0.05%
   * - Clock-pin slew at typical (sign-off ``clocks``)
     - at most 150 ps
     - 168.92 ps on 9 pins
     - pass
   * - Capacitance and slew (sign-off ``electrical``)
     - Liberty's limits
     - pass
     - pass

``make signoff-checks`` passed (scan shift through every chain in 908 s) and so did ``make
signoff-layout-checks``: the stricter antenna deck, the spare cells, the memory clocks, flat timing and
the register clocks. The top's register clocks at the slow corner run from 2.919 to 3.284 ns
(``u_sample_ingress`` earliest, ``u_frame_buffers`` latest), 0.057 ns wider than release-8's, since
top-route-13's tree moved nine leaf buffers back onto their registers. The pictures are
``runs/release-9_opah_trk.png`` and ``runs/release-9_tone_engine.png``.

The split of loaded nets
------------------------

76f7db2's rounds split each net at 90% of its capacitance or slew limit or more, in the parasitics from
before the round. The first round split eight nets (four of them frame buffer read-data and
read-address nets in the east arm, two result nets at the partitions' edges) and rerouted 144, and
the second found none near a limit and rerouted 26. Sign-off's ``electrical`` check then passed at
every corner. In top-route-13, with the limit itself, ``u_frame_buffers/read_data[23]``'s register drove
319.3 fF after the second round.

The kit's extra DRC rules
-------------------------

``make full-deck FULL_DECK_LEVEL=opah_trk SIGNOFF_ARGS="-j 4"`` started at 01:10 on this run's top GDS,
whose digest the antenna round left unchanged. Its rule set extra5 again read the eight M3.d markers
of release-8, at the same places inside the partitions' east edges. Each is the Metal3 landing of a
Via2 (0.29 x 0.20 um) at the end of a 7.9 um Metal3 wire of the partition. The sign-off command's
checked layout (``build/full_deck/opah_trk/drc/checked.gds``) holds the landing and not the wire,
which the final GDS holds (``tone_engine`` path (1847.9, 141.44; 1855.78, 141.64) um in the top's
coordinates). ``scripts/min_area_markers.py`` measured each marker's polygon with every cell's shapes
merged:

.. code-block:: text

   min_area_markers: M3.d at (1855.535,141.44;1855.825,141.64): 1 polygon(s) of 1.594 um2 in the whole layout: PASS
   min_area_markers: M3.d at (1855.535,186.8;1855.825,187): 1 polygon(s) of 3.514 um2 in the whole layout: PASS
   min_area_markers: 8 markers, PASS (minimum 0.144 um2 on 30/0)

The run ended at 05:01 with ``PASS drc 3 of 3 items passed, 13844 s``: the sign-off command does not count
markers inside a partition, which it reads as a black box that passed on its own (``runs/release-10.rst``).
