Opah-TRK interface
==================

Opah-TRK takes four lanes of channelizer samples on its west edge, sends four lanes of tone updates to the
synthesizer from the notch, and streams results on a valid/ready port on its south edge. You configure it and
reach every per-tone memory word through an APB slave. Each of the four ``tone_engine`` partitions has the
same ports toward the top logic. The function and the arithmetic behind these ports are given in the
specification. Cycle numbers below use R = ``ROTATIONS`` (14 in the design). This document describes releases
1.2 and 1.3, which have the same ports and registers and differ from release 1.1 only in three top registers
(see APB address map).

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
     - core reset, active low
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
     - lane k global tone index {k, tone} (bits 10k+9:10k+8 are the constant k)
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
     - read data, valid with ``apb_pready`` on a read without ``apb_pslverr``
   * - ``apb_pready``
     - out
     - 1
     - ``pclk``
     - ends the access phase
   * - ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - the access was refused or failed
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
     - chains 0 to 3 run through ``u_engine0`` to ``u_engine3`` and then a top ``clk`` segment, chain 4 holds
       the ``pclk`` flops
   * - ``mbist_en``
     - in
     - 1
     - async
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
     - tone update
   * - ``frame_start``
     - in
     - 1
     - one-cycle pulse that starts a frame
   * - ``rpt_valid``, ``rpt_tone``, ``rpt_data``
     - out
     - 1, 8, 32
     - report of a tone's first visit in the frame
   * - ``cfg_req``
     - in
     - 1
     - one-cycle request pulse
   * - ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 1, 12, 32
     - captured in the ``cfg_req`` cycle
   * - ``cfg_ack``
     - out
     - 1
     - one-cycle answer
   * - ``cfg_rdata``, ``cfg_error``
     - out
     - 32, 1
     - valid in the ``cfg_ack`` cycle only, and ``cfg_rdata`` is 0 in the answer to a write or an error
   * - ``bist_en``
     - in
     - 1
     - BIST owns the macros
   * - ``bist_addr``, ``bist_write``, ``bist_read``, ``bist_pattern``, ``bist_compare``
     - in
     - 9, 1, 1, 2, 1
     - broadcast BIST access, ignored with ``bist_addr[8]`` set. ``bist_pattern`` gives the data of every
       word: 0 all zeros, 1 all ones, 2 0x5555_5555, 3 0xAAAA_AAAA.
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
access phase with ``apb_penable`` high, which lasts until ``apb_pready`` is high. ``apb_pslverr`` is valid
with ``apb_pready``. An access that ends with ``apb_pslverr`` changes nothing, except that an access cut off
by a reset may or may not have been performed (see After a reset).

In the partition, the top raises ``cfg_req`` for one cycle with ``cfg_write``, ``cfg_addr`` and ``cfg_wdata``,
which the partition captures in that cycle. Only one access is outstanding, and a new ``cfg_req`` comes from
the cycle after ``cfg_ack``.

Partition timing
----------------

In this table c is the cycle in which a slot is on the partition's input pins and r is the cycle of
``cfg_req``.

.. list-table::
   :header-rows: 1

   * - Event
     - Cycle
   * - Tone update on ``upd_*``
     - c + 10 + R
   * - Report on ``rpt_*``
     - c + 11 + R
   * - ``cfg_ack`` of a per-tone access (regions 0 to 4, except a region 3 write)
     - c + 11 + R, where c is the first slot of the tone on the pins in cycles r to r + 511 that is not dropped
   * - ``cfg_ack`` with ``cfg_error`` when no such slot comes (``TIMEOUTS`` + 1)
     - r + 513
   * - ``cfg_ack`` of a region 15 access, a region 3 write, or an access answered with ``cfg_error`` at once
     - r + 2
   * - A write to ``CTRL``, ``KP``, ``KI`` or ``DISS_SHIFT`` applies to
     - every slot on the pins from cycle r - 5 - R on, including slots already in the pipeline
   * - ``frame_start`` on the pins
     - the slot of the same cycle is the first of the new frame
   * - ``bist_fail`` after a read on the ``bist_*`` pins in cycle k
     - from cycle k + 4

At the top, a slot presented at the sample ports in cycle c is on its partition's pins in cycle c + 1, and
its tone update is on ``tone_*`` in cycle c + 12 + R (26 at R = 14).

APB bridge
----------

The bridge carries one access at a time across the two clocks with a four-phase level handshake:

#. The ``pclk`` side raises a request level and holds the address and data.
#. The core side accepts it (its busy level goes high), performs the access and raises an acknowledge level
   with the answer held.
#. The ``pclk`` side ends the APB transfer and drops the request.
#. The core side drops acknowledge and busy once it sees the request low.

The ``pclk`` side raises a new request only when it sees request, busy and acknowledge all low. ``presetn``
resets the APB slave's state and outputs but not the request level, so a request that the core has taken
always finishes its handshake. Its answer is discarded, and the next access waits for it with wait states.
A core-ready flag (``core_ready``) is cleared by the core reset and set once the core sees the request low.
While the ``pclk`` side sees the flag clear, the request is withdrawn and every access ends with
``apb_pslverr`` and no wait state. Because the flag is held in the core, the ``pclk`` side cannot miss a short
core reset.

.. list-table:: Wait states (``pclk`` cycles of the access phase with ``apb_pready`` low)
   :header-rows: 1

   * - Access
     - Wait states
   * - Top register, and any region 14 access (the top's error answers take the same path)
     - 4
   * - Partition register, region 3 write, or an access answered with ``cfg_error`` at once
     - 5
   * - Per-tone access
     - as a partition register access, plus the time of the partition's ``clk`` cycles from ``cfg_req`` to
       ``cfg_ack`` beyond the first 2, in whole ``pclk`` cycles rounded either way (at most 511 ``clk`` cycles
       more, on a timeout)
   * - Any access while the ``pclk`` side sees ``core_ready`` clear
     - 0, with ``apb_pslverr``
   * - An access after ``presetn`` while the core still holds an older access
     - as above, plus the time until the older access has finished

The table holds at every phase of the two clocks when two or more idle ``pclk`` cycles precede the setup
phase. An access waits up to 2 cycles more when fewer than two idle cycles precede it, because the ``pclk``
side first sees the previous handshake's levels fall, and one more for each synchronizer that resolves late.
An access whose setup phase falls in the ``pclk`` cycle in which ``presetn`` rises waits 2 cycles more than
the table gives, and one whose setup phase is the first ``pclk`` cycle after it 1 more, since the slave takes
it up only once it has left reset.

APB address map
---------------

``apb_paddr[15:14]`` selects the lane (partition) and ``apb_paddr[13:2]`` is that partition's ``cfg_addr``.
Region 14 of lane 0 (0x3800 to 0x3BFC) is the top's own register block, and region 14 never reaches a
partition.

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
     - 0x4F54_0200 + R (0x4F54_020E)
     - revision 0x02 in bits 15:8, ``ROTATIONS`` in bits 7:0
   * - 0x3804
     - ``CTRL``
     - read, write
     - 0
     - bit 0 ``FRAME_ENABLE``, other bits ignored and read as 0
   * - 0x3808
     - ``FRAME_LENGTH``
     - read, write
     - 1,024
     - frame period in ``clk`` cycles, 1,024 to 65,535 in bits 15:0
   * - 0x380C
     - ``FRAMES_DROPPED``
     - read, clear on write
     - 0
     - frames dropped for want of an empty buffer, 16 bits, saturating. A write of any data clears it.
   * - 0x3810
     - ``FRAMES_SENT``
     - read
     - 0
     - frames whose last word was transferred, 32 bits, wrapping
   * - 0x3814
     - ``SLOT_ERRORS``
     - read, clear on write
     - 0
     - slot order breaks of lane k in bits 8k+7:8k, 8 bits each, saturating. A write of any data clears all
       four lanes.
   * - 0x3818
     - ``MBIST_STATUS``
     - read
     - 0
     - bit 31 done, bit 30 fail, bits 3:0 frame buffer banks 0 to 3, bits 4k+7:4k+4 partition k's NCO phase,
       tone word, loop state and circle fit macros

A write to ``FRAMES_DROPPED`` or ``SLOT_ERRORS`` ends without ``apb_pslverr`` and clears the counter in the one
``clk`` cycle in which the bridge presents the access to the top registers. That cycle lies after the access
phase starts and before ``apb_pready`` rises. A count made in a ``clk`` cycle that ends before the access phase
starts is therefore cleared, and one made after the access has ended is kept. A count made while the access is
in progress may or may not be kept.

Parts of release 1.1 read revision 0x01 in ``ID`` (0x4F54_010E at R = 14). On them a write to
``FRAMES_DROPPED`` or ``SLOT_ERRORS`` ends with ``apb_pslverr`` and changes nothing, and only a core reset
returns the counters to 0. Read the revision before you rely on the clear.

The revision byte names the register set that software programs, not the layout. It changes only when a
register's address, fields, access rules or outcome change. Release 1.3 rebuilds the layout with 1.2's
registers, so it also reads revision 0x02.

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
     - loads ``FIT_LOW`` only
   * - 4
     - high half {scale, ref_angle} of the circle fit read by the visit
     - writes {wdata, ``FIT_LOW``} as one 64-bit word in place of the visit's fit read, and the visit uses it
   * - 15
     - partition registers
     - partition registers
   * - 5 to 14
     - ``cfg_error``
     - ``cfg_error``

Region 14 at the partition pins is answered with ``cfg_error`` at r + 2, like regions 5 to 13. The top never
sends it.

A region 3 or 4 read and a region 4 write access the circle fit in their slot even when the slot has no
sample. To write a circle fit, write the low half to region 3 (or ``FIT_LOW``) and then the high half to
region 4 of the tone.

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
     - proportional gain, bits 15:0, unsigned
   * - 2
     - ``KI``
     - read, write
     - 0
     - integral gain, bits 15:0, unsigned
   * - 3
     - ``DISS_SHIFT``
     - read, write
     - 4
     - dissipation filter shift, bits 3:0
   * - 4
     - ``REPEAT_DROPS``
     - read
     - 0
     - slots dropped by the repeat detector, 16 bits, saturating. A read with ``cfg_req`` in cycle r counts
       the dropped slots that were on the pins up to cycle r - 1.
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

Unused register bits are ignored on a write and read as 0. ``REPEAT_DROPS`` and ``TIMEOUTS`` are unchanged
in release 1.2 and have no clear on write. Only a core reset returns them to 0.

Error answers
-------------

These accesses end with ``apb_pslverr`` (and, inside a partition, ``cfg_error``) and change nothing:

* region 14 of lanes 1 to 3, and indices 7 to 255 of the top's block (0x381C to 0x3BFC)
* a write to ``ID``, ``FRAMES_SENT`` or ``MBIST_STATUS``
* a write to ``FRAME_LENGTH`` outside 1,024 to 65,535 (bits 31:16 must be 0)
* regions 5 to 13 of any lane, and indices 8 to 255 of region 15
* a write to ``REPEAT_DROPS``, ``TIMEOUTS`` or ``INFO``
* a per-tone access whose tone has no slot in time (timeout)
* every access while the ``pclk`` side sees ``core_ready`` clear

``apb_prdata`` carries no meaning after a write or an error.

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
     - The access times out and changes nothing. No sample is dropped.
   * - Two requests on one tone
     - The bridge takes one access at a time, so the second starts after the first has ended. They are
       performed in order in two different visits of the tone, one access per visit.
   * - Loop register write and visits in the pipeline
     - The new value applies to whole visits from the cycle given under Partition timing, never to part of one.
   * - Port A read and port B write of one two-port macro
     - Never on the same address in the same cycle. A tone returns only every 256 cycles, its write-backs end
       11 + R cycles after its slot, and a repeat within 31 cycles is dropped. A host access uses the slot's
       own read or write-back and adds no access.
   * - Host fit access and the pipeline on the single-port circle fit
     - One access per slot. A host fit write takes the place of the visit's read.
   * - Frame buffer writes and the drain
     - Reports are written to the FILLING buffer and the drain reads the DRAINING one, which are never the
       same buffer. A ``frame_start`` that finds no EMPTY buffer drops the frame whole.
   * - ``frame_start`` and a buffer's last read in the same cycle
     - The buffer is still DRAINING in that cycle, so the frame does not get it.
   * - A write to ``FRAMES_DROPPED`` and a dropped frame counted in the same cycle
     - The clear wins. ``FRAMES_DROPPED`` reads 0 afterwards, and the frame is dropped whole but not counted.
       A dropped frame is counted in the cycle in which its ``frame_start`` is high.
   * - A write to ``SLOT_ERRORS`` and a slot order break counted in the same cycle
     - The clear wins. All four lanes read 0 afterwards, and the break is not counted. A break between the
       slots presented at the sample ports in cycles c - 1 and c is counted in cycle c + 2 and shows in the
       count from cycle c + 3.
   * - BIST and functional use
     - While ``bist_en`` is high the functional memory enables are held low, so samples and host accesses
       neither read nor write any macro. Tone updates, reports and per-tone answers during BIST carry no
       meaning. Register accesses are answered normally.

After a reset
-------------

Each reset goes through a two-flop synchronizer. Below, E1 is the ``clk`` edge that ends the cycle in which
``rst_n`` changes, and E2 and E3 are the next two edges. P1 to P3 are the same for ``presetn`` and ``pclk``.
Each step can come one cycle later when a synchronizer resolves late. The minimum reset widths, which make
sure that the APB side sees every core reset, are given in the integration notes.

.. list-table:: Core reset (``rst_n``)
   :header-rows: 1

   * - Event
     - Outcome
   * - ``rst_n`` falls
     - The core reset asserts at E2, so a partition's ``rst_n`` is low from the cycle after E2. The partition
       registers it once at the pin, and k below is the second cycle in which its ``rst_n`` is low (at the
       top, the cycle after E3). From cycle k on there is no ``cfg_ack``, and an outstanding partition access
       gets none. ``upd_*`` and ``rpt_*`` show for the last time in cycle k.
   * - Write-backs kept across the reset, for a slot on the partition pins in cycle c
     - phase if c + 4 <= k, circle fit (host write) if c + 3 + R/2 <= k, tone word if c + 10 + R <= k, loop
       state if c + 11 + R <= k. Other write-backs of visits in flight are lost.
   * - Tone updates and reports across the reset
     - A tone update is sent on ``upd_*`` exactly when its tone word is kept, in cycle c + 10 + R, and a report
       on ``rpt_*`` exactly when its loop state is kept, in cycle c + 11 + R. At the top, ``tone_*`` carries
       the updates of cycle k in the cycle that begins at E4, so a tone word is kept exactly when its update
       leaves on ``tone_*``, and ``tone_valid`` is low from E5.
   * - During the reset
     - Samples are discarded, ``tone_valid`` is low from E5 and ``res_valid`` from the cycle after E3,
       ``res_ready`` is ignored, and a result frame in progress stops without ``res_last``. Every APB access
       ends with ``apb_pslverr``.
   * - ``rst_n`` rises
     - The core reset releases at E2, so a partition's ``rst_n`` is high from the cycle after E2. The
       partition processes slots and takes ``cfg_req`` from the second cycle in which its ``rst_n`` is high,
       and ``cfg_req`` must stay low in the first (the top never raises it then). At the top the first slot
       processed is the one presented at the sample ports in the cycle ending at E3, with its sample.
   * - Frame counter after the release
     - The count is 0 in the cycle ending at E3 and every ``FRAME_LENGTH`` cycles after while the length is
       unchanged. A frame starts with the slot presented at the sample ports in a cycle in which the count is
       0 and ``FRAME_ENABLE`` is set.
   * - APB after the release
     - Accesses end with ``apb_pslverr`` until the ``pclk`` side sees ``core_ready`` set, about 2 ``clk`` plus 2
       to 3 ``pclk`` cycles after the release. An access that starts in the first ``pclk`` cycle after
       ``rst_n`` rises therefore ends with ``apb_pslverr``. When ``presetn`` is released at the same time, the
       slave takes such an access up when it leaves its own reset, and refuses it only if it still sees
       ``core_ready`` clear then.
   * - An APB access in progress when the reset starts
     - It ends with ``apb_pslverr``, unless the core had already answered it, in which case it ends with that
       answer. An access that ends with ``apb_pslverr`` may or may not have been performed.

.. list-table:: APB reset (``presetn``)
   :header-rows: 1

   * - Event
     - Outcome
   * - ``presetn`` falls
     - From P3 until the release the slave ignores the bus and drives ``apb_pready``, ``apb_pslverr`` and
       ``apb_prdata`` low. The core keeps running.
   * - An access cut off by ``presetn``
     - It may or may not have been performed. If the core has taken it, the core finishes it and its answer
       is discarded.
   * - ``presetn`` rises
     - The slave leaves reset at P2. An access whose setup phase falls in the release, including one that
       starts in the first ``pclk`` cycle after ``presetn`` rises, is taken up in its access phase and
       performed normally, with wait states until the core has finished any older access.
