mutants-2: loop register timing, reset values and a cut-off BIST
================================================================

``signoff run --only mutants`` at both levels, and ``--only lock,design,bench,coverage``, on the RTL of
2fca6d5 with the testbench changed as below. Before the change the partition left six survivors and the top
three. Three of the partition's survivors showed at the pins after all, and each now has a check that is
written from the specification.

A write to ``KI`` whose clock gate took the inverted clock (partition 20) loaded half a cycle early, so the
new gain reached the loop one slot before the specification's rule allows. The interface gives one rule for
``CTRL``, ``KP``, ``KI`` and ``DISS_SHIFT`` (the write applies from cycle r - 5 - R), so ``host_slots`` now
writes ``KP`` and ``KI`` of lane 0 while samples flow, each access started at the same ``clk`` and ``pclk``
phase. The model runs every slot near the write with both the old and the new value, the tone update picks
one, and the first slot that took the new value must be the same for both registers. A ``KI`` write between
two ``KP`` writes is compared only when those two agree, because the two clocks drift against each other by
8 ps every 100 ns. The mutant fails with::

    first slots taking a write, from the access start: KP -14, KI -15, KP -14, KI -15, KP -14
    KI write applied from slot -15 after its access start, KP writes from -14

A ``DISS_SHIFT`` write qualifier stuck on (partition 100) rewrote the register on every cycle while the
captured request still named it. Nothing showed in operation, but after a core reset it put the last
written value back at once. ``core_reset`` now ends lanes 0 to 2 on a write of ``DISS_SHIFT``, ``KI`` and
``KP`` and reads each back first after the reset, expecting its reset value.

A BIST pattern bit stuck at 0 (partition 15) changed 0x5555 to 0 in both the writes and the compares, and
the solid background that runs last hid it. ``bist`` now ends by starting a third BIST and cutting it off
with ``rst_n`` 2,200 cycles later, after the first March element and inside the checkerboard background.
A core reset keeps per-tone memory, so every word read afterwards (tone word, loop state and both fit
halves of lanes 0 and 2) must be 0x5555_5555 or 0xAAAA_AAAA.

.. list-table::
   :header-rows: 1

   * - Level
     - All mutants caught (bar 26 of 30)
     - Control mutants caught (bar 14 of 20)
     - Lines covered
     - Branches covered
   * - opah_trk before
     - 29 of 30
     - 18 of 20
     - 99.45% (728 of 732)
     - 97.02% (293 of 302)
   * - opah_trk after
     - 29 of 30
     - 18 of 20
     - 99.73% (730 of 732)
     - 98.68% (298 of 302)
   * - tone_engine before
     - 28 of 30
     - 16 of 20
     - 100% (307 of 307)
     - 97.12% (101 of 104)
   * - tone_engine after
     - 30 of 30
     - 17 of 20
     - 100% (307 of 307)
     - 98.08% (102 of 104)

The survivors below change nothing at the pins in zero-delay simulation, for the reason given. The design
was not changed for any of them.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no test at the pins sees it
   * - top 4: the host answer register's clock gate takes the inverted clock
     - Every input of ``cfg_rdata`` comes from a register on a rising ``clk`` edge, so the early load takes
       the value that the next edge would take. The bridge samples ``cfg_rdata`` only in the ``cfg_ack``
       cycle, by which time both versions hold the same answer.
   * - top 90 and partition 90: an idle or dropped slot's read is not cancelled
     - The extra read only reloads a read data register for a slot that goes down the pipeline marked not
       live, so it feeds no write-back, update, report or answer.
   * - top 101: frame buffer bank 0 captures its read data every cycle
     - The macro's output changes only on a read, and every read is already followed by a capture, so the
       extra captures load the word that the register already holds.
   * - partition 93: ``upd_valid`` is never reset
     - The pipeline register that feeds it is reset, so it falls at the first reset edge, and the top's
       merge register is held in reset for the whole pulse in both functional and test mode.
   * - partition 96: the circle fit memory's enable register resets to 1
     - It adds reads during the reset whose data no later slot uses. The write enable is still cleared, so
       the memory keeps its contents.

Three branches were not reached before and were looked at for stimulus:

* ``apb_bridge_slave.sv:83``, an access waiting for the core refused because the core went into reset.
  ``apb_reset`` now ends with a tone word write cut off by ``presetn``, a read of ``ID`` that waits for it,
  and ``rst_n`` asserted under the waiting read, which must end with ``apb_pslverr`` within 40 cycles.
* ``mbist_controller.sv:99``, the controller in IDLE without a start. Its clock gate opens in IDLE only for
  a start, so the branch is reached only in ``test_mode``, where the gate is bypassed. ``host_slots`` now
  ends with a core reset in ``test_mode``, in which ``mbist_done`` must fall at the first ``clk`` edge
  because the reset bypasses its synchronizer. The same stimulus reaches the test-mode arms of the reset
  selection in ``reset_control`` and ``tone_engine``.
* ``buffer_control.sv:117``, both buffers FULL at once, cannot be reached. A FULL buffer moves to DRAINING
  in the cycle after it closes unless the drain is busy, and the drain is busy only with the other buffer in
  DRAINING. A k-induction proof with SymbiYosys over ``buffer_control`` and ``result_drain``, with every
  input free, confirms it. The branch stays uncovered.

The other branches still not reached are the saturation of ``REPEAT_DROPS`` and ``TIMEOUTS`` (65,535
events) and a frame buffer BIST mismatch, which needs a memory fault.

The runs add 4,279 cycles to the bench, from 225,959 to 230,238 (1.9%). The longest run is still
``absent_tone`` at 29,255 cycles. The RTL runs took 5.5 s before and 4.6 s after, measured back to back on a
shared machine, so the cycle count is the firmer figure. Gate-level simulation (gatesim) was not run for
this change.
