Design review
=============

The plan was reviewed before design work against the requirements alone, by working concrete cases through
it. Every fault that was shown with a failing case is listed below with its fix and the test or run that
covers it. A second review of the fixed plan added cases R1 to R6. Bench runs are selected with
``+test=NAME`` on the top-level testbench. Model tests are in ``model/tests``.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A retune reaches the notch 28 cycles into the tone's interval, so the synthesizer runs the new word for
       228 cycles while the NCO advances by the old one, and the demodulated point turns away from the fit.
     - high
     - The synthesizer applies a word from the start of the tone's next sample interval, and the NCO writes
       back the phase read plus the word read at every slot.
     - ``+test=retune``, model test of large loop retunes against a synthesizer model
   * - 2
     - A host read of a tone that never has a slot holds ``apb_pready`` low for ever. A host write in an idle
       cycle is overwritten by the tone's write-back still in flight.
     - high
     - Host accesses use only the tone's own slot, and end with an error after 512 cycles without one.
       Idle cycles are not used, and no sample is dropped for a host access.
     - ``+test=host_absent``, ``+test=host_slots``
   * - 3
     - ``presetn`` alone makes a stale acknowledge answer the next access. ``rst_n`` alone stalls APB
       accesses into logic held in reset.
     - high
     - A synchronized copy of the core reset makes the bridge answer at once with ``apb_pslverr``. The
       bridge uses a four-phase level handshake with a busy level, so no stale answer is taken (R5).
     - ``+test=apb_reset``, ``+test=core_reset``
   * - 4
     - The 50 um strip beside the notch needs about 240 vertical wires for P0 and P1 and has 229 tracks.
     - high
     - The strip is 120 um wide. Partition pins toward the top logic sit in the lowest 180 um of the east
       edge, so only P0's connections use the strip, and configuration, BIST, frame and test inputs are
       broadcast.
     - Top global route without overflow, floorplan check of pin sides and strip width
   * - 5
     - The PI stage needs the old tone word and the phase stage needs the reference angle and scale, but
       the memory ports are busy with other tones then.
     - medium
     - The tone word and scale travel with the sample, the vectoring CORDIC starts at minus the reference
       angle, and the reference model fixes the loop form and every memory word.
     - ``+test=workload`` (every update and result against the model), arithmetic vectors
   * - 6
     - An asynchronous ``rst_n`` lands in a macro's setup window and writes an undefined word.
     - medium
     - Registers that drive macro inputs have no asynchronous reset and clear their enables from the
       synchronized reset. A core reset keeps per-tone memory except the write-backs in flight.
     - ``+test=core_reset``
   * - 7
     - At the shortest frame a drain that starts at the next ``frame_start`` has no slack, so one stall cycle
       drops a frame.
     - medium
     - The drain starts when the buffer is FULL, about 284 cycles after ``frame_start``, which leaves a
       stall allowance of 738 cycles at R = 16.
     - ``+test=drain_stall``, model test of the allowance
   * - 8
     - ``mbist`` held only ``mbist_en``, the partition had no BIST mode input to hold, and ``bist_en``
       changed while functional enables were high.
     - medium
     - The mode table holds every test input at both levels. ``bist_en`` is registered in each partition,
       functional enables are held low, BIST clock pins are tied to the clock pins, and the controller idles
       one cycle on each side of a change.
     - Sign-off timing in ``func``, ``shift`` and ``mbist`` at both levels, ``+test=bist`` on the final netlist
   * - 9
     - Four 512x32 macros rotated to face west need 2.74 mm in an arm 1.87 mm tall.
     - medium
     - Two face-to-face pairs (R0 over MX) around 80 um register channels form one 1,039 um column at the
       east side of the arm, channel mouths west.
     - Top floorplan check of macro orientation and pin-edge facing, top global route without overflow
   * - 10
     - A host tone word replaces the write-back, but ``upd_word`` still carries the loop's word.
     - low
     - In a slot where the host writes the word, ``upd_word`` carries the host's word, with or without a
       valid sample.
     - ``+test=retune`` (host retune in mid-traffic), model test of host word writes
   * - 11
     - The March test's addresses 256 to 511 alias onto words 0 to 255 of the partition macros, and every
       partition fail bit sets on a good die.
     - low
     - A partition ignores BIST accesses with ``bist_addr[8]`` set.
     - ``+test=bist`` (a pass, and a forced fault that sets exactly its macro's bit)
   * - R1
     - A tone without samples never reports, so its frame never completes and the stream stops.
     - high
     - Every tone has a slot every 256 cycles, a slot without a sample reports the absent marker, and a
       buffer closes 320 cycles after its ``frame_start`` at the latest.
     - ``+test=absent_tone``
   * - R2
     - A missing or dropped sample skips the tone's phase advance, and the NCO falls behind the synthesizer.
     - high
     - Every slot advances the phase, valid or not, and host accesses never drop a sample.
     - ``+test=retune``, model test of missing samples
   * - R3
     - A host fit write as two 32-bit halves leaves a half-written fit, or removes the visit's fit read.
     - medium
     - The low half goes to ``FIT_LOW`` and the high half commits one 64-bit word in the tone's slot,
       passed to the visit as if read.
     - ``+test=fit_write``, model test of the same-visit fit
   * - R4
     - An asynchronous ``rst_n`` assertion changes a macro address while its enable is high.
     - medium
     - The core reset synchronizer asserts and releases on ``clk`` edges, and macro enables clear
       synchronously from it.
     - ``+test=core_reset``
   * - R5
     - One sequence bit cannot tell an old acknowledge from a new one after two ``presetn`` pulses.
     - high
     - Four-phase level handshake with a busy level. The ``pclk`` side raises a new request only while busy
       is low.
     - ``+test=apb_reset``
   * - R6
     - At the shortest frame a stall is never made up, so separate stalls add toward a dropped frame.
     - medium
     - The drain has no idle cycle while ``res_ready`` is high, and the specification gives the allowance
       as cumulative. A run of over 1,000 frames does not fit the bench's time budget and is not part of it.
     - ``+test=drain_stall`` (repeated stalls), model test of cumulative stalls
