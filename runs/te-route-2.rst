te-route-2: the partition rebuilt with packed arrays and new chain ends
=========================================================================

The partition was rebuilt from synthesis on the RTL of 2fca6d5, in which the small register arrays are
packed so that synthesis keeps each register's name, with two flow changes: every scan chain ends on a
register that has a reset (and never on a synchronizer's first stage), and placement repairs
capacitance with a 15% margin (``CAP_MARGIN``). It ran on four threads pinned to cores 11 to 14.

.. list-table::
   :header-rows: 1

   * - Stage
     - Runtime
     - Result
   * - synthesis
     - 0:31
     - 33,116 cells (R = 14)
   * - placement
     - 5:05
     - WNS -0.07 ns in the flow's own constraint file (``rst_n`` through the test-mode bypass), 60%
   * - clock tree and repair
     - 1:28
     - setup +0.05 ns, hold +0.06 ns
   * - global route, repair, antennas
     - 6:55
     - overflow 0 (Metal2 56.6%, Metal3 47.2%); estimated WNS -0.55 ns after repair
   * - detailed route
     - 31:23
     - 0 violations, 238,348 vias
   * - fill, final report, GDS
     - 2:40
     - flow WNS +0.12 ns register to register, no slew or capacitance violation

The rtl comparison was first run on the placed netlist alone (``signoff run --only rtl`` on a copy of
the configuration that names ``3_3_place_gp.odb``): it passed, with 21 of 12,812 compare points resting
on random cycles. The four-state check on the routed netlist, which failed on ``scan_out`` in the last
record, passes (``scripts/four_state.sh`` with the top's synthesis netlist, 167 s).

The whole sign-off run on this database (signoff-te-3, 48 minutes, of which DRC took 40) failed on four
items. rtl and record failed only on their pending rows, which the rebuild had made stale, and those
rows were removed. slack and electrical were real misses:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.040361 ns ... u_cordic_vector/pair[1].u_stage/x_out[5] to pair[2].u_stage/x_out[4]; 3 of 8039 endpoints miss
   fail hold/func/slow_1p08V_125C: -0.096136 ns ... u_word_memory/write_data_q[2] to u_word_memory/u_sram/u_macro/B_DIN[2]; 7 of 8039 endpoints miss
   fail hold/mbist/fast_1p32V_m40C: -0.077311 ns ... u_bist_port/address[4] to u_phase_memory/u_sram/u_macro/A_BIST_ADDR[4]; 13 of 7811 endpoints miss
   fail slew/func/slow_1p08V_125C: 2 pins over; worst u_loop_memory/u_sram/u_macro/B_BIST_ADDR[6] 0.6145 ns (at most 0.5952)
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_phase_memory/u_sram/u_macro/A_DOUT[11] 68.25 fF (at most 64)

The capacitance margin cut the memory outputs over their limit from five to one. The hold misses are
at memory inputs, whose hold times (0.28 ns at the fast corner, 0.72 ns at the slow) sit on top of the
0.05 ns uncertainty, and the flow's OpenRCX parasitics read them a few tens of picoseconds better than
sign-off's extraction (its capacitance is scaled by 1.12 and 0.88).

One ECO round followed, made by ``make tone_engine-eco`` from sign-off's parasitics: a buffer beside
each of the two memory outputs loaded over 57.6 fF, a buffer in front of the two memory input nets whose
slew was over 0.536 ns (90% of the limit, ``buffer_macro_inputs``), 46 hold buffers, and setup repair
with a 0.05 ns margin, then an incremental route of 50 nets with no DRC violation. ``make
tone_engine-eco-final`` wrote the ECO database's final report and GDS (flow WNS +0.17 ns, no hold,
slew or capacitance violation). Its whole sign-off run is signoff-te-4.
