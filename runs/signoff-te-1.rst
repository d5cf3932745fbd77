signoff-te-1: the partition's first whole sign-off run
=======================================================

``signoff run signoff/tone_engine.toml`` on the routed partition of te-route-1 (GDS of 19:35, RTL of
4e1f7f4) judged every check in all three modes at the slow, typical and fast corners with extracted
parasitics. The verdict was SIGNOFF FAIL on three checks; everything else passed:

.. code-block:: text

   PASS   bench        14 of 14      PASS   drc          3 of 3
   PASS   gatesim      22 of 22      PASS   lvs          11 of 11
   PASS   equiv        6 of 6        PASS   slack        63 of 63
   FAIL   rtl          4 of 6        PASS   clocks       15 of 15
   PASS   crossings    4 of 4        FAIL   electrical   25 of 28
   PASS   routing      6 of 6        PASS   ir           2 of 2
   PASS   antenna      1 of 1        ERROR  record       0 of 1

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, slow corner
     - +0.176 ns
   * - Hold slack, worst (func, fast corner)
     - +0.009 ns
   * - Clock latency and skew
     - 2.12 ns and 0.29 ns; port skew 0.25 ns against 0.5 ns
   * - Power on the workload's peak window, typical corner
     - 90.1 mW (macros 27.9 mW, clock 21.5 mW)
   * - Static IR drop at that power
     - VDD 0.045%, VSS 0.051% (limit 0.64%), fed over the TopMetal1 block pins
   * - Cells, utilization
     - 33,225 synthesized (32,124 logic), 40,160 placed, 63.4%
   * - Router violations, DRC markers
     - 0 and 0

The three misses stand in ``signoff/pending``:

* rtl: 271 of 3,692 registers, among them ``u_phase_dissipation.shift_carry[0]`` and
  ``u_circle_transform.x_out[1]`` to ``[20]``, and the ``A_MEN`` and ``A_REN`` inputs of the phase and word
  memories, are listed as unmatched in ``rtl/points.txt``, while equivalence with the synthesized netlist,
  gate simulation of all 11 runs and the outputs' proof pass. Synthesis flattens small unpacked arrays into one vector under the first element's name
  (``shift_carry[0][0..11]``), so the comparison cannot pair those registers; packed arrays in the RTL or a
  naming step in synthesis, and a new route, are the fix.
* electrical: five memory read-data pins exceed their 64 fF limit at the slow corner, worst
  ``u_phase_memory`` ``A_DOUT[5]`` at 71.07 fF. Repair judged those nets on an estimate that the routed wire
  exceeded by up to 11%; the ECO round that followed buffers with a 10% margin.
* record: no row in ``runs/signoff.csv`` yet.

The power is half as much again as the plan's estimate of 60 mW a partition, which the top's power grid
must carry at 1.25 times.
