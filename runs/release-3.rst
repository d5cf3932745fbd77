release-3: release 1.0 again, on a new host
===========================================

``make signoff SIGNOFF_ARGS="--release -j 8" CPUS=4-7`` ran in a fresh clone of commit 5369ae8 (release
1.0) with an empty build folder, from 20:13 to 22:23 (2 hours 10 minutes), on a host set up anew
(Debian 13.6, 15 cores; OpenROAD 26Q2, Yosys 0.69+post, KLayout 0.30.8, sign-off command 1.6d; the
versions of release-2's host were not recorded). Beside it, on other cores, ``make`` built commit
183d939, whose flow, RTL and constraints are those of 5369ae8, in the development build folder, and CI
ran on a clean clone of 183d939. ``make`` ended with exit 0.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Figures
   * - ``tone_engine``
     - SIGNOFF PASS with the release bars, 30 checks passed; record 19 of 19 within 2%
     - setup +0.034 ns, hold +0.063 ns, 89.98 mW, cell area 602,914 um2, wire length 1.6078 m: every
       figure equal to release-2's
   * - ``opah_trk``
     - SIGNOFF PASS with the release bars, 31 checks passed; record 20 of 20 within 2%; goals: die
       12,288,749 um2, at most 12,300,000
     - setup +0.180 ns, hold +0.058 ns, 391.54 mW, cell area 222,661 um2, wire length 1.6445 m: every
       figure equal to release-2's

Project checks
--------------

Every check passed with release-2's figures: floorplan at both levels; four-state and BIST fault (five
cases) on the RTL and both final netlists; scan shift through every chain (547 s); the stricter antenna
deck (worst 200.2 in the partition and 214.4 at the top, the same eight gate shapes from 200 to 220 at
the same places as release-2); memory clocks; flat timing (boundary setup +0.942 ns and hold +0.238 ns
at the slow corner, boundary hold +0.082 ns at the fast corner); current density 0.5062 (partition) and
0.6310 (top) of the 125 C limit, with the same tap currents (407.86 mA a rail at 1.25 times the
workload).

Repeatability
-------------

The development build of 183d939 (build folder under another path, cores 8 to 11) and this run gave the
same bytes at both levels for synthesis, floorplan, placement and the clock tree, and for the final
database, DEF and netlist after the ECO rounds. Only the top's global-route database differed in its
bytes, while its DEF, route guides, non-default rules and log were the same, and detailed routing then
gave the same violations at every iteration (6,498 at the first). release-2, on the earlier host, gave
the same figures to the last digit. The difference recorded in release-2 between it and top-route-8
therefore comes from top-route-8's start: that run took top-route-6's clock-tree database, made earlier
in the day, and its cause was not found.

CI on the clean clone of 183d939 (``.ci/run``, four cores shared with the two builds) passed 12 of 12 in
27 minutes.
