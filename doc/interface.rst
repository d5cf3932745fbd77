Opah-TRK interface
==================

Opah-TRK takes four lanes of channelizer samples on its west edge, sends four lanes of tone updates to the
synthesizer from the notch, and streams results on a valid/ready port on its south edge. You configure it and
reach every per-tone memory word through an APB slave. Each of the four ``tone_engine`` partitions has the
same ports toward the top logic. The function and the arithmetic behind these ports are given in the
specification.

Top ports
---------

Lane k of a lane-sliced port uses bits [16k+15:16k] of a 16-bit field, [8k+7:8k] of an 8-bit field and so on.

.. list-table:: ``opah_trk``
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     - 
     - core clock, 120 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low, at least 4 ``clk`` cycles
   * - ``pclk``
     - in
     - 1
     - 
     - APB clock, 50 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``smp_valid``
     - in
     - 4
     - ``clk``
     - lane k carries a sample in this slot
   * - ``smp_i``, ``smp_q``
     - in
     - 64 each
     - ``clk``
     - lane k sample, 16-bit two's complement
   * - ``smp_tone``
     - in
     - 32
     - ``clk``
     - lane k tone index, ascending by one (mod 256) every cycle
   * - ``tone_valid``
     - out
     - 4
     - ``clk``
     - lane k carries a tone update in this cycle
   * - ``tone_index``
     - out
     - 40
     - ``clk``
     - lane k global tone index {k, tone}
   * - ``tone_word``
     - out
     - 128
     - ``clk``
     - lane k tone word, turns per sample interval x 2^32
   * - ``res_valid``
     - out
     - 1
     - ``clk``
     - a result word is offered
   * - ``res_data``
     - out
     - 32
     - ``clk``
     - result word {tone word[31:16], diss_filt} or the absent marker 0x8000_8000
   * - ``res_last``
     - out
     - 1
     - ``clk``
     - last word of a frame (global tone 1,023)
   * - ``res_ready``
     - in
     - 1
     - ``clk``
     - the link framer takes the word
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``pclk``
     - APB control
   * - ``apb_paddr``
     - in
     - 16
     - ``pclk``
     - byte address, bits 1:0 ignored
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - read data, valid with ``apb_pready``
   * - ``apb_pready``
     - out
     - 1
     - ``pclk``
     - ends the access phase
   * - ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - the access failed and changed nothing
   * - ``test_mode``
     - in
     - 1
     - 
     - bypasses reset synchronizers and clock gates for scan
   * - ``scan_en``
     - in
     - 1
     - 
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 5 each
     - ``clk`` or ``pclk``
     - chains 0 to 3 run through ``u_engine0`` to ``u_engine3`` after a top ``clk`` segment, chain 4 holds the
       ``pclk`` flops
   * - ``mbist_en``
     - in
     - 1
     - ``clk``
     - a rising edge starts the memory BIST
   * - ``mbist_done``, ``mbist_fail``
     - out
     - 1 each
     - ``clk``
     - BIST finished, BIST found a fault

Partition ports
---------------

.. list-table:: ``tone_engine``
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronized core reset from the top
   * - ``smp_valid``, ``smp_i``, ``smp_q``, ``smp_tone``
     - in
     - 1, 16, 16, 8
     - one slot a cycle
   * - ``upd_valid``, ``upd_tone``, ``upd_word``
     - out
     - 1, 8, 32
     - tone update, 10 + R cycles after its slot
   * - ``frame_start``
     - in
     - 1
     - one-cycle pulse, clears the snapshot flags
   * - ``rpt_valid``, ``rpt_tone``, ``rpt_data``
     - out
     - 1, 8, 32
     - report of a tone's first visit in the frame, 10 + R cycles after its slot
   * - ``cfg_req``
     - in
     - 1
     - one-cycle request pulse
   * - ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 1, 12, 32
     - held from ``cfg_req`` until ``cfg_ack``
   * - ``cfg_ack``
     - out
     - 1
     - one-cycle answer
   * - ``cfg_rdata``, ``cfg_error``
     - out
     - 32, 1
     - valid in the ``cfg_ack`` cycle
   * - ``bist_en``
     - in
     - 1
     - BIST owns the macros
   * - ``bist_addr``, ``bist_write``, ``bist_read``, ``bist_pattern``, ``bist_compare``
     - in
     - 9, 1, 1, 2, 1
     - broadcast BIST access, ignored with ``bist_addr[8]`` set
   * - ``bist_fail``
     - out
     - 4
     - sticky fail bits: NCO phase, tone word, loop state, circle fit (bit 0 to 3)
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - partition scan chains

Every partition port is on ``clk``. Configuration, BIST inputs, ``frame_start``, ``test_mode`` and ``scan_en``
are broadcast to all four partitions.

Transfers
---------

Samples have no handshake. Every cycle is a slot of the tone on ``smp_tone``, and the channelizer must keep
each lane's tones in ascending cyclic order. Tone updates have no handshake either, and the synthesizer must
take every update in the cycle it is offered and apply its word from the start of the tone's next sample
interval. The result port transfers a word in every cycle with ``res_valid`` and ``res_ready`` both high.
While ``res_valid`` is high and ``res_ready`` is low, ``res_data`` and ``res_last`` hold.

The APB slave follows APB3. An access has a setup phase (``apb_psel`` high, ``apb_penable`` low) and an
access phase with ``apb_penable`` high, which lasts until ``apb_pready`` is high. The slave inserts wait
states while the core answers, at least the bridge's synchronizer cycles and at most about 520 ``clk``
cycles for a per-tone access whose tone has no slot. ``apb_pslverr`` is valid with ``apb_pready``.

In the partition, the top raises ``cfg_req`` for one cycle and holds ``cfg_write``, ``cfg_addr`` and
``cfg_wdata`` until ``cfg_ack``. Only one access is outstanding. With ``cfg_req`` in cycle r:

.. list-table::
   :header-rows: 1

   * - Access
     - ``cfg_ack``
   * - Region 15 register, or region 3 write
     - cycle r + 2
   * - Per-tone access (regions 0 to 4, except a region 3 write)
     - cycle c + 10 + R, where c is the cycle of the first slot of the tone that is on the input pins in
       cycles r to r + 511 and is not dropped
   * - Per-tone access with no such slot
     - cycle r + 513, with ``cfg_error``, ``TIMEOUTS`` + 1
   * - Any other region
     - cycle r + 2, with ``cfg_error``

APB address map
---------------

``apb_paddr[15:14]`` selects the lane (partition) and ``apb_paddr[13:2]`` is that partition's ``cfg_addr``.
Region 14 of lane 0 (0x3800 to 0x3BFC) is the top's own register block. Region 14 of lanes 1 to 3 and every
unmapped top address answer with ``apb_pslverr``, as does every access that ends with ``cfg_error``. A write
to a read-only register answers with ``apb_pslverr`` and changes nothing.

.. list-table:: Top registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x3800
     - ``ID``
     - read
     - 0x4F54_0100 + R
     - ``ROTATIONS`` in bits 7:0
   * - 0x3804
     - ``CTRL``
     - read, write
     - 0
     - bit 0 ``FRAME_ENABLE``
   * - 0x3808
     - ``FRAME_LENGTH``
     - read, write
     - 1,024
     - frame period in ``clk`` cycles, 1,024 to 65,535. A write outside that range answers with
       ``apb_pslverr`` and changes nothing.
   * - 0x380C
     - ``FRAMES_DROPPED``
     - read
     - 0
     - frames dropped for want of an empty buffer, 16 bits, saturating
   * - 0x3810
     - ``FRAMES_SENT``
     - read
     - 0
     - frames whose last word was transferred, 32 bits, wrapping
   * - 0x3814
     - ``SLOT_ERRORS``
     - read
     - 0
     - slot order breaks of lane k in bits 8k+7:8k, 8 bits each, saturating
   * - 0x3818
     - ``MBIST_STATUS``
     - read
     - 0
     - bit 31 done, bit 30 fail, bits 3:0 frame buffer banks 0 to 3, bits 4k+7:4k+4 partition k's NCO phase,
       tone word, loop state and circle fit macros

Partition map
-------------

``cfg_addr`` is {region[3:0], index[7:0]}. In regions 0 to 4 the index is the tone.

.. list-table:: Regions
   :header-rows: 1

   * - Region
     - Read
     - Write
   * - 0
     - NCO phase read by the tone's visit
     - replaces the visit's phase write-back (phase plus word)
   * - 1
     - tone word read by the visit
     - replaces the visit's tone-word write-back, and goes out on ``upd_word`` with ``upd_valid`` in that slot,
       with or without a valid sample
   * - 2
     - loop state read by the visit
     - replaces the visit's loop-state write-back (written even without a valid sample)
   * - 3
     - low half {center_q, center_i} of the circle fit read by the visit
     - loads ``FIT_LOW`` only, answered at once
   * - 4
     - high half {scale, ref_angle} of the circle fit read by the visit
     - writes {wdata, ``FIT_LOW``} as one 64-bit word in place of the visit's fit read, and the visit uses it
   * - 15
     - partition registers
     - partition registers
   * - 5 to 14
     - ``cfg_error``
     - ``cfg_error``

.. list-table:: Partition registers (region 15)
   :header-rows: 1

   * - Index
     - Name
     - Access
     - Reset
     - Contents
   * - 0
     - ``CTRL``
     - read, write
     - 0
     - bit 0 ``LOOP_ENABLE``
   * - 1
     - ``KP``
     - read, write
     - 0
     - proportional gain, 16 bits unsigned
   * - 2
     - ``KI``
     - read, write
     - 0
     - integral gain, 16 bits unsigned
   * - 3
     - ``DISS_SHIFT``
     - read, write
     - 4
     - dissipation filter shift, 4 bits
   * - 4
     - ``REPEAT_DROPS``
     - read
     - 0
     - slots dropped by the repeat detector, 16 bits, saturating
   * - 5
     - ``TIMEOUTS``
     - read
     - 0
     - per-tone accesses ended without a slot, 16 bits, saturating
   * - 6
     - ``FIT_LOW``
     - read, write
     - 0
     - low half of the next circle fit write
   * - 7
     - ``INFO``
     - read
     - R
     - ``ROTATIONS`` in bits 7:0

Indices 8 to 255 answer with ``cfg_error``. To write a circle fit, write the low half to region 3 (or
``FIT_LOW``) and then the high half to region 4 of the tone.

When requests meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Host access and the tone's own visit
     - The access is performed in the visit. A read returns the word that the visit reads, that is the value
       before the visit's write-back. A write replaces the write-back of the same memory, so the host's value
       is what the memory holds after the visit.
   * - Host tone-word write and a loop update in the same valid slot
     - The host's word is written and is the only update sent in that slot. The report of that slot, if it
       reports, carries the host's word.
   * - Host loop-state write and a valid slot
     - The host's loop state is written. The slot's report still carries the diss_filt' that the visit computed.
   * - Host phase write and the visit
     - The visit demodulates with the old phase and the host's phase is written back.
   * - Host circle fit write (region 4) and the visit
     - The visit computes with the new fit, and the new fit is written.
   * - Host access to a tone that has no slot
     - The access ends with ``cfg_error`` (``apb_pslverr``) 513 cycles after ``cfg_req`` and changes nothing.
       ``TIMEOUTS`` counts it. No sample is dropped.
   * - Two requests on one tone
     - The bridge takes one access at a time, so the second starts after the first has ended. They are
       performed in order in two different visits of the tone, one access per visit.
   * - Port A read and port B write of one two-port macro
     - Never on the same address in the same cycle. A tone returns only every 256 cycles, its write-back
       comes at most 28 cycles after its read, and a repeat within 31 cycles is dropped. A host access uses
       the slot's own read or write-back and adds no access.
   * - Host fit access and the pipeline on the single-port circle fit
     - One access per slot. A host fit write takes the place of the visit's read.
   * - Frame buffer writes and the drain
     - Reports are written to the FILLING buffer and the drain reads the DRAINING one, which are never the
       same buffer. A ``frame_start`` that finds no EMPTY buffer drops the frame whole and counts it in
       ``FRAMES_DROPPED``.
   * - ``frame_start`` and a slot in the same cycle at the partition
     - The slot is the first of the new frame.
   * - BIST and functional use
     - While ``bist_en`` is high the functional memory enables are held low, so samples and host accesses
       neither read nor write any macro. Tone updates, reports and per-tone answers during BIST carry no
       meaning. Register accesses are answered normally.

After a reset
-------------

After ``rst_n`` rises, the core leaves reset on the second ``clk`` edge, and the APB side sees it two
``pclk`` edges later. An APB access that starts in the first ``pclk`` cycle after ``rst_n`` rises therefore
ends at once with ``apb_pslverr`` and changes nothing. Samples in the first three ``clk`` cycles after
``rst_n`` rises may be discarded, and from the fourth cycle every slot is processed. No result is offered and
no report is taken until the first ``frame_start``.

After ``presetn`` rises, the slave leaves reset on the second ``pclk`` edge. An access that starts in the
first ``pclk`` cycle after ``presetn`` rises is held with ``apb_pready`` low until the slave is out of reset
and the core has finished any access from before the reset, and is then performed normally.
