release-4: the antenna round on trial in a release run (failed at the top)
=========================================================================

``make signoff SIGNOFF_ARGS="--release -j 8" CPUS=0-3`` ran in a fresh clone of commit df6705d with an
empty build folder, from 22:23 to 01:11 (2 hours 48 minutes), beside other runs on other cores. df6705d
added an antenna round to ``make BLOCK-closed``: after the ECO rounds, the stricter antenna deck
(``scripts/strict_antenna.sh``) reads the closed GDS, and ``flow/antenna_eco.tcl`` puts a diode on the free
site nearest the input pin of each gate that the deck reads over 200, reroutes those nets and finishes the
round as the ECO database. ``make`` ended with exit 2: the top failed sign-off's antenna check and the
stricter deck. The round was then taken out of ``make`` (it stays as ``make BLOCK-antenna-eco``), and
release 1.0 (release-2, release-3) stays the release.

The antenna rounds
------------------

.. code-block:: text

   tone_engine: strict_antenna: PASS, worst 200.2, 0 gate shapes over 220, 2 between 200 and 220
   antenna eco: 200.2 on Ant.b_Metal4 at (1799.10, 65.02): diode on output4181/A (net4180, span 496 um) 1.41 um from the pin
   antenna eco: 1 diodes
   opah_trk: strict_antenna: PASS, worst 214.4, 0 gate shapes over 220, 6 between 200 and 220
   antenna eco: 214.4 on Ant.b_Metal5 at (2933.27, 828.91): diode on u_frame_buffers/g_bank\[2\].u_bank/u_macro/B_BIST_ADDR[0] (u_frame_buffers/net6845, span 1023 um) 20.79 um from the pin
   (five more at the BIST address pins [0], [1] and [5] of frame-buffer memories 2 and 3, 20.8 to 27.5 um from the pins)
   antenna eco: 201.6 on Ant.b_Metal3 at (1903.94, 659.78): diode on u_frame_buffers/_1049_/A1 (write_address\[33\], span 580 um) 3.46 um from the pin
   antenna eco: 7 diodes

The partition's round went as on the development build: detailed routing ended with 0 violations, and
the deck then read no gate over 200 in the partition. The top's round routed with 0 violations too, but
the router's own antenna check after it found one net, ``u_apb_bridge_core/net5726`` at the input
``B_N`` of ``u_apb_bridge_core/_0718_``, which detailed routing had moved while it cleared its violations
near the new diodes; the round checked the rule but did not repair it. Sign-off's antenna check read
530.15 on Metal4 there (limit 200), and the stricter deck 530.9; the seven gates that the round was for
read under 200. The top's gates before the round differed from release-2's (201.6 on Metal3 at
``_1049_`` in place of 201.1 on Metal2 at ``_0848_``), since the partition's one diode changed its views
and the top was built again on them.

Verdicts and checks
-------------------

.. list-table::
   :header-rows: 1

   * - Level or check
     - Result
   * - ``tone_engine``
     - SIGNOFF PASS with the release bars, 30 checks passed, record within 2%: setup +0.033 ns, hold
       +0.063 ns, 89.98 mW, cell area 602,920 um2 (one diode more than release-2)
   * - ``opah_trk``
     - SIGNOFF FAIL: 30 checks passed, ``antenna`` failed (above); setup +0.263 ns, hold +0.062 ns,
       391.53 mW, cell area 222,756 um2, wire length 1.6478 m
   * - ``make strict-antenna``
     - partition 0 items; top FAIL, worst 530.9 at the one net above, nothing from 200 to 220
   * - other project checks
     - pass: floorplan, four-state, BIST fault, scan shift, memory clocks, flat timing (setup +0.189 ns,
       hold +0.065 ns), current density 0.5062 and 0.6304

Cause and fix
-------------

The round is fixed in ``flow/antenna_eco.tcl``: after its detailed route it now runs the router's antenna
repair with the ECO rounds' 30% margin, routes again where that adds diodes, and stops with an error if
the router's check still fails. Whether the round then leaves no gate over 200 at the top, with sign-off
passing, is for a release run to show; until one does, the round is not part of ``make``.
