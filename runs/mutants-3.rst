mutants-3: a partition fail bit that does not hold
===================================================

Mutant 22 of the top's sign-off draw inverts the hold path of one sticky BIST fail bit::

   rtl/engine/bist_compare.sv:75: u_engine2.u_bist_compare.bist_fail[1] inverted in
   'bist_fail <= bist_fail | mismatch;' (Yosys's $mux, pin A, bit 1 of 4)

Pin A is the value kept in a cycle without a compare, so partition 2's tone word fail bit flips on every
edge of the compare's gated clock between reads. The top's controller samples the bits once, 8 cycles
after the last read. ``apb_reset`` caught the mutant only because the number of flips up to that sample is
odd, so a good die showed ``mbist_fail``. An even count, for example after a change of the guard cycles,
would let it pass on good memories, and with a fault in that macro the old checks pass it today (case
engine2_word below).

The specification gives the partition's ``bist_fail`` bits as sticky, cleared in the first cycle in
which ``bist_en`` is high at the partition's pins. The BIST fault testbench (``tests/bist_fault_tb.sv``) now
reads every partition's ``bist_fail`` pins in every cycle from 20 cycles after the core reset to the end
of its ``MBIST_STATUS`` read. A bit without a fault must stay low, a bit that has risen must stay high,
and the bits at ``mbist_done`` must be exactly the expected ones. ``scripts/bist_fault.sh`` gained a fifth
case, a stuck-at-one cell in partition 2's tone word memory (word 3, bit 1), so that the mutant's own bit
is also watched with a fault in its macro.

The mutation was applied by hand to a copy of the RTL in the build folder, limited to ``u_engine2`` by
its instance name, and ``scripts/bist_fault.sh`` was run from that copy with the testbench before and
after this change:

.. code-block:: text

   cd build/verif/mutant22
   BIST_FAULT_WORK=$PWD/work taskset -c 4-7 scripts/bist_fault.sh

.. list-table::
   :header-rows: 1

   * - Case
     - Old testbench on the mutant
     - New testbench on the mutant
     - New testbench on the RTL
   * - good
     - fail, ``MBIST_STATUS 0xc0002000``
     - fail, "partition 2 fail bit 1 is 1 in cycle 48 without a fault"
     - pass
   * - engine1_word
     - fail, ``MBIST_STATUS 0xc0002200``
     - fail, as in good
     - pass
   * - engine2_word
     - pass, ``MBIST_STATUS 0xc0002000`` as expected
     - fail, "partition 2 fail bit 1 fell to 0 in cycle 49 after it was set"
     - pass, bit set in cycle 569 and held to the end
   * - engine2_fit
     - fail, ``MBIST_STATUS 0xc000a000``
     - fail, as in good
     - pass
   * - bank3
     - fail, ``MBIST_STATUS 0xc0000008`` expected, ``0xc0002008`` read
     - fail, as in good
     - pass

The new check fails at the mutant's first flip, 8 cycles after ``mbist_en`` rises, so it does not rest on
the count. In the engine2_word case the status that the controller sampled was right, while the
partition's bit read 0 at ``mbist_done``. The five cases run at once and took 41 s on the RTL and 35 s on
the mutated copy.

The check runs only in ``scripts/bist_fault.sh``, which is not one of sign-off's benches, so sign-off's
mutant check still sees mutant 22 only through the count. The top's own frame buffer fail bits are not
at any pin of the netlists and are still judged by ``MBIST_STATUS`` alone. On the hand-off netlists of
both levels (``scripts/bist_fault.sh build/handoff/opah_trk/opah_trk.v
build/handoff/tone_engine/tone_engine.v``) the five cases pass in 676 s, and each fail bit rises in the
same cycle as on the RTL. Sign-off's mutant check was not run again.
