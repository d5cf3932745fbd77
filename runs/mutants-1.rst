mutants-1: survivors after the better tests
===========================================

``signoff run --only design,bench,coverage,mutants`` on the testbench of 49dbb51. Before it, one mutant
that left a tone's snapshot flag set survived: the tone then reported on every visit, and no run checked
which visit a frame's word came from. ``absent_tone`` now visits each lane's first 32 tones twice after
each of eight frame starts, first without samples, and the mutant fails with "frame 11 word 430 is
0x06270000, expected 0x80008000". ``retune`` gained a tone a lane that misses samples, checked right after
every gap (second review case 2); a sequencer that advanced the phase only on valid slots fails it.

.. list-table::
   :header-rows: 1

   * - Level
     - All mutants caught (bar 26 of 30)
     - Control mutants caught (bar 14 of 20)
     - Coverage
   * - opah_trk
     - 29 of 30
     - 18 of 20
     - 99.45% of lines, 97.02% of branches
   * - tone_engine
     - 28 of 30
     - 16 of 20
     - not run at this level

The survivors below change nothing at the pins in zero-delay simulation, for the reason given. The design
was not changed for any of them.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no test at the pins sees it
   * - top 4: the host answer register's clock gate takes the inverted clock
     - The early load takes the value the next rising edge would take, because every input of that register
       is a register on ``clk``, and the bridge samples ``cfg_rdata`` only in a ``cfg_ack`` cycle, in which
       no answer is ever loaded.
   * - top 90 and partition 90: a read of a dropped slot or an idle read is not cancelled
     - The slot goes down the pipeline marked not live, so the extra read feeds no write, update, report or
       answer.
   * - top 101: frame buffer bank 0 captures its read data every cycle
     - The macro's output changes only on a read, and every read is already followed by a capture, so the
       extra captures load the word the register holds.
   * - partition 15: the checkerboard bit of the BIST pattern stuck at 0
     - Writes and compares use the same wrong pattern, so good memories still pass and the solid background
       that runs last leaves every word at zero. Only a memory fault that the changed background would miss
       shows it.
   * - partition 20: a configuration register's clock gate takes the inverted clock
     - As top 4: the register loads half a cycle early the value that the next edge would load.
   * - partition 93: ``upd_valid`` is never reset
     - The pipeline behind it is reset, so it falls in the first reset cycle, and the top's merge register
       is reset for the whole pulse.
   * - partition 96: the circle fit memory's enable register resets to 1
     - It enables a read during reset whose data nothing uses; the write enable is still cleared.
   * - partition 100: the register-write qualifier of ``DISS_SHIFT`` stuck at 1
     - The write then repeats on every cycle while the captured request still names that register, with the
       same captured data, because ``cfg_*`` are captured only on ``cfg_req``.

The partition's survivors 15, 20, 93, 96 and 100 were reasoned through from the RTL and the
specification without a run for each, so their reasons are not proved. One top mutant that inverts a
BIST fail bit's hold path is caught only because the BIST sequence makes an odd number of flips, which a
later change of the BIST timing could undo.
