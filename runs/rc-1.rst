rc-1: release candidate of 1.1, with spares, supply pins, memory diodes and the antenna round
=============================================================================================

``make signoff SIGNOFF_ARGS="--record -j 8" CPUS=4-7`` ran in the development checkout from an empty
build folder, and ``make handoff CPUS=11-14`` ran beside it in a second clone of the same commit at
another path (``/var/cache/opah-trk/rc1-second/second-checkout``). Both started at 3abb49f and stopped
in the partition's antenna round: ``antenna eco: no free site within 30 um of
u_phase_memory/u_sram/u_macro/A_BIST_ADDR[0]`` (203.5 on Metal2). Commit 886378d widened the search to
60 um, and both builds went on from that round with ``make tone_engine-antenna-eco`` and then the same
make targets, so their databases are those of a clean build of 886378d. ``--record`` renewed
``runs/signoff.csv``, since the spares and diodes move the main figures.

Result
------

Both levels give SIGNOFF PASS (not the release bars), and every project check passes: floorplan (with
the new notch check), four-state, BIST fault, scan shift, memory clocks, flat timing, current density,
the views' clock tree paths and the stricter antenna deck. ``make digests`` gave the same 28 lines in
both build folders, from synthesis to the final GDS (time stamps cleared) and the timing views, at both
levels (``runs/rc-1_digests.txt``).

.. list-table::
   :header-rows: 1

   * - Figure
     - release-2 (1.0)
     - rc-1
   * - Partition setup / hold (ns)
     - +0.034 / +0.063
     - +0.184 / +0.056
   * - Top setup / hold (ns)
     - +0.180 / +0.058
     - +0.093 / +0.026
   * - Partition power / cell area
     - 89.98 mW / 602,914 um2
     - 89.82 mW / 610,961 um2
   * - Top power / cell area
     - 391.55 mW / 222,638 um2
     - 392.69 mW / 228,444 um2
   * - Current density, partition / top (of the limit)
     - 0.506 / 0.631
     - 0.640 / 0.836
   * - Stricter antenna deck, worst
     - 200.2 / 214.4
     - 203.5 at both levels (the same partition gate)

The partition's antenna round put seven diodes in front of ``u_phase_memory`` 35 to 47 um from the pins
(the pin finder takes every pin within 12 um of the gate), and the gate still reads 203.5: a diode that
far away joins the net above Metal2. At the top the round cleared three gates (207.5 at frame buffer 2's
``B_BIST_DIN[9]``, 200.1 at ``u_result_drain/_1350_``) and repaired nothing on the kit's rule.

Not met or not run
------------------

- The top lost setup (0.180 to 0.093 ns) and hold (0.058 to 0.026 ns) against 1.0. The worst hold is
  ``u_engine3/u_result_stage/unreported[157]`` into ``column_bist_read`` at the fast corner in BIST mode
  (flat timing 0.026 ns). Its cause is not traced yet.
- Current density at the top rose from 0.631 to 0.836 of the limit and was not traced.
- The partition's 203.5 stands (above).
- The release bars were not run; this is not release 1.1.
