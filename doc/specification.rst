Opah-TRK specification
======================

Opah-TRK tracks the 1,024 resonator tones of a kinetic inductance detector array in IHP SG13G2 at 120 MHz.
Four identical tone-engine partitions each serve 256 tones. Every cycle a partition takes one complex sample
from the channelizer, demodulates it with the tone's own NCO, measures its phase and dissipation on the tone's
fitted resonance circle, and closes a proportional-integral loop that sends a new tone word to the probe-tone
synthesizer. The top logic feeds the four sample lanes, merges the four tone-update lanes for the synthesizer,
and streams one frame of results, a tone offset and a filtered dissipation for every tone, once per frame
period. Throughput is four samples per cycle, so every tone is visited once every 256 cycles.

The ports, registers and the outcome of colliding requests are given in the interface document. The Python
reference model in ``model/`` is bit-exact per tone and is the reference for everything stated here.

Levels and names
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Hardened
   * - Tone engine partition
     - ``tone_engine``
     - ``u_engine0`` to ``u_engine3`` in ``opah_trk``
     - yes, one layout placed four times
   * - Top
     - ``opah_trk``
     - the block
     - yes

Kit cells and macros are instantiated only inside the wrappers ``sram_2p_256x32``, ``sram_1p_256x64``,
``sram_2p_512x32``, ``clock_gate`` and ``sync_2ff``. The sign-off configurations are
``signoff/tone_engine.toml`` and ``signoff/opah_trk.toml``.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in ``func`` and ``mbist``
     - Period in ``shift``
     - Domain
     - Reset
   * - ``clk``
     - 8.333 ns (120 MHz)
     - 40 ns
     - everything except the APB slave
     - ``rst_n``
   * - ``pclk``
     - 20 ns (50 MHz)
     - 40 ns
     - APB slave and its half of the bridge (top only)
     - ``presetn``

The two clocks are asynchronous. Each reset is synchronized into its own domain by a plain two-flop
synchronizer without asynchronous set or clear, so the internal reset asserts and releases on clock edges.
``clk`` must run while ``rst_n`` is low, and ``rst_n`` must stay low for at least 4 ``clk`` cycles. The
partitions receive the synchronized core reset on their ``rst_n`` port and have no other clock or reset. In
``test_mode`` every reset synchronizer output and every clock gate is bypassed from its port, so that scan
controls every flop.

A core reset (``rst_n`` alone) does the following:

* Every ``clk`` register returns to its reset value. The loop is disabled, ``KP`` and ``KI`` are zero,
  ``DISS_SHIFT`` is 4, the frame counter stops with ``FRAME_LENGTH`` at 1,024, both frame buffers are empty
  and every counter is zero.
* Per-tone memory keeps its contents. Registers that drive macro inputs have no asynchronous reset and clear
  their enables synchronously, so no macro sees a changing address with an enable high.
* Write-backs of visits still in the pipeline are lost, and slots that arrive while the reset is asserted
  are not processed. Every tone with such a slot keeps its old NCO phase, which is then behind the
  synthesizer by the word of the interval it missed. Reload the NCO phases (or restart the synthesizer)
  after a core reset before you enable the loop.
* ``tone_valid`` and ``res_valid`` are low, samples are discarded and ``res_ready`` is ignored.
* The APB slave keeps running. While the synchronized copy of the core reset in the ``pclk`` domain is
  asserted, every APB access ends at once with ``apb_pslverr`` and nothing changes.

An APB reset (``presetn`` alone) returns the APB slave and the ``pclk`` half of the bridge to idle. The core
keeps running, tracking continues and results keep streaming. An access that was cut by the reset may or
may not have been performed, and its answer is discarded. After the reset, the first access waits until the
core has finished any access from before it.

No port accepts a transfer while the logic behind it is in reset. While ``presetn`` is low the APB slave
ignores the bus and drives ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` low.

Every timing mode holds each test input by case analysis.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``opah_trk``
     - ``tone_engine``
   * - ``func``
     - ``test_mode`` 0, ``scan_en`` 0, ``mbist_en`` 0
     - ``test_mode`` 0, ``scan_en`` 0, ``bist_en`` 0
   * - ``shift``
     - ``test_mode`` 1, ``scan_en`` 1, ``mbist_en`` 0
     - ``test_mode`` 1, ``scan_en`` 1, ``bist_en`` 0
   * - ``mbist``
     - ``test_mode`` 0, ``scan_en`` 0, ``mbist_en`` 1
     - ``test_mode`` 0, ``scan_en`` 0, ``bist_en`` 1

Tone engine
-----------

Slots
~~~~~

The channelizer presents a partition's 256 tones round-robin in ascending cyclic order on ``smp_tone``, one
tone every cycle, whether or not the cycle carries a sample (``smp_valid``). Each of these cycles is the
tone's *slot*, so every tone has exactly one slot in every 256 consecutive cycles. A tone's *sample
interval* is the 256 cycles that end at its slot, as seen at the channelizer output, and sample n of the tone
integrates interval n.

Every slot advances the tone's NCO phase by the tone word in force. Only a slot with a valid sample runs the
circle transform, the phase and dissipation stage, the loop and the tone-word write-back. Because a tone
returns only every 256 cycles and every state word is written back within 28 cycles of its read, the
pipeline has no stalls, bypasses or hazard logic.

A repeat detector drops a slot whose tone equals the tone of any slot that was not dropped in the previous
31 cycles. A dropped slot has no memory access, no phase advance and no output, and increments
``REPEAT_DROPS``. Only a broken slot order triggers it.

NCO and synthesizer agreement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The synthesizer applies a tone word from the start of the tone's next sample interval after the word
arrives. A word computed at visit n leaves the partition during interval n+1 and governs interval n+2, and
the word that visit n reads from memory governs interval n+1. The NCO therefore writes back, at every slot,
the phase read plus the word read, and demodulates sample n with the phase read at visit n. The NCO and the
synthesizer stay in step whatever the pipeline depth and however large a retune is.

A slot without a valid sample still advances the phase, so a missing sample leaves the tone's phase
unchanged relative to the synthesizer. A dropped slot (repeat detector) and a slot lost to a core reset do
not advance it, and leave the tone one interval behind.

Pipeline and latency
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
     - Cycles
     - At R = 16
   * - Input register
     - sample and tone from the top
     - 1
     - 1
   * - Sequencer
     - repeat detector, addresses, NCO phase and tone word read data registered
     - 2
     - 2
   * - NCO
     - quadrant fold, writes phase plus word back
     - 1
     - 1
   * - Demodulating CORDIC
     - two micro-rotations a cycle
     - R/2
     - 8
   * - Scale correction
     - shift-and-add gain correction
     - 1
     - 1
   * - Circle transform
     - subtracts the fitted center (circle fit read earlier)
     - 1
     - 1
   * - Vectoring CORDIC
     - two micro-rotations a cycle
     - R/2
     - 8
   * - Phase and dissipation
     - rounds the phase, corrects and scales the magnitude
     - 1
     - 1
   * - PI loop
     - new tone word, loop state and tone word written back
     - 2
     - 2
   * - Output register
     - tone update to the top
     - 1
     - 1

A slot on the partition's input pins in cycle c gives its tone update on ``upd_*`` in cycle c + 10 + R, and
its report on ``rpt_*`` in the same cycle. At the top the ingress and merge registers add one cycle each, so
the retune latency from a sample at the west ports to its tone word at the notch ports is 12 + R cycles.

.. list-table::
   :header-rows: 1

   * - R
     - Partition
     - Retune latency
     - Limit
   * - 14
     - 24
     - 26
     - 32
   * - 16
     - 26
     - 28
     - 32
   * - 18
     - 28
     - 30
     - 32

What a later stage needs from an earlier read travels with the sample: the tone word from the sequencer to
the PI loop, and the dissipation scale from the circle fit read to the phase stage. The vectoring CORDIC
starts its angle at minus the reference angle, so the reference angle is not carried.

Per-tone memory
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Word (bit 0 is the LSB)
   * - NCO phase
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - phase[31:0], unsigned, turns x 2^32
   * - Tone word
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - word[31:0], two's complement, turns per sample interval x 2^32
   * - Loop state
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - prev_phase in 31:16 (signed, turns x 2^16), diss_filt in 15:0 (0 to 32,767)
   * - Circle fit
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - scale in 63:48 (unsigned), ref_angle in 47:32 (turns x 2^16), center_q in 31:16 and center_i in
       15:0 (signed, sample units)

Port A of each two-port macro reads, at the stage that needs the word, and port B writes back. The circle
fit is read in every slot that has a valid sample or a host fit access. A tone word of W moves the tone by
W / 2^32 x 468.75 kHz, the sample rate of one tone.

The loop state is written back on every valid slot as {phase, diss_filt'}. The tone word is written back,
and a tone update sent, on every valid slot while ``LOOP_ENABLE`` is set, and on every slot in which the host
writes the word.

Host access
~~~~~~~~~~~

Host reads and writes of per-tone memory never take a memory port from the pipeline. Each access waits in the
partition for the tone's next slot that is not dropped and is performed in that visit. A read returns the
word that the visit reads. A write replaces that visit's write-back of the same memory, and a circle fit
write is also passed to the visit as if it had been read. A tone word written by the host goes out on
``upd_word`` in the same slot, so the synthesizer and the NCO take it for the same interval. No sample is
ever dropped for a host access, and an access whose tone has no slot within 512 cycles ends with an error and
changes nothing. The cycle rules are given in the interface document.

Results
~~~~~~~

A ``frame_start`` pulse clears the partition's 256 snapshot flags. The first slot of each tone that is not
dropped and arrives in or after the cycle of ``frame_start`` reports once. A slot with a valid sample
reports {upper 16 bits of the tone word after the visit, diss_filt'}. A slot without one reports the
absent marker 0x8000_8000, which a real dissipation never produces because diss_filt is at most 32,767. So
every tone reports once within 256 + 10 + R cycles of ``frame_start``. After a core reset all flags are set,
and nothing reports before the first ``frame_start``.

Arithmetic
----------

The reference model (``model/opah_model/arith.py``) defines every value bit for bit. ``>>>`` is an
arithmetic right shift (floor), every width is two's complement unless stated, and R is the
SystemVerilog parameter ``ROTATIONS`` of both CORDICs, even and from 14 to 18. Each micro-rotation has its
shift hardwired, and two are cascaded per pipeline cycle, as in the hardwired pre-shifted bi-rotation CORDIC
paper, section III. The NCO phase is an accumulator that generates the rotation angle of each visit, as the
twiddle angles are generated in the reduced memory architecture for CORDIC-based FFT paper, section III.

The angle table holds ATAN[i] = round(atan(2^-i) / (2 pi) x 2^20) for i from 0 to R - 1, in turns x 2^20.

.. list-table:: Demodulating CORDIC (rotation mode, 20-bit data, 20-bit angle)
   :header-rows: 1

   * - Step
     - Rule
   * - Phase
     - P = phase[31:12]
   * - Quadrant
     - q = ((P + 2^17) >> 18) mod 4, residual r = P - q x 2^18 as a signed 20-bit value in [-2^17, 2^17)
   * - Fold
     - (I, Q) sign-extended, then q = 0 gives (I, Q), 1 gives (Q, -I), 2 gives (-I, -Q), 3 gives (-Q, I)
   * - Start
     - x = folded x << 2, y = folded y << 2, z = -r
   * - Micro-rotation i
     - d = +1 if z >= 0 else -1, x' = x - d (y >>> i), y' = y + d (x >>> i), z' = z - d ATAN[i]

The gain correction is the shift-and-add product form of the hardwired pre-shifted bi-rotation CORDIC paper,
section V, with K close to 2^-1 (1 + 2^-2)(1 - 2^-5)(1 + 2^-9)(1 + 2^-10) and a relative error of 1.5e-5.
Applied to a value v of width n:

.. code-block:: text

   v1 = v + (v >>> 2)
   v2 = v1 - (v1 >>> 5)
   v3 = v2 + (v2 >>> 9)
   v4 = v3 + (v3 >>> 10)
   out = v4 >>> 1

The demodulated sample (xd, yd) is the corrected x and y, 20 bits each, in sample units x 4.

.. list-table:: Circle transform and vectoring CORDIC (21-bit data, 20-bit angle)
   :header-rows: 1

   * - Step
     - Rule
   * - Circle transform
     - x = xd - (center_i << 2), y = yd - (center_q << 2), 21 bits
   * - Fold
     - if x < 0, (x, y) = (-x, -y) and z = -(ref_angle << 4) + 2^19, else z = -(ref_angle << 4), mod 2^20
   * - Micro-rotation i
     - d = +1 if y < 0 else -1, x' = x - d (y >>> i), y' = y + d (x >>> i), z' = z - d ATAN[i]
   * - Phase
     - phase = (z_R + 8) >>> 4, wrapped to 16 bits (turns x 2^16)
   * - Magnitude
     - m = x_R, 21 bits, never negative

.. list-table:: Phase, dissipation and loop
   :header-rows: 1

   * - Value
     - Rule
   * - Corrected magnitude
     - mc = the product-form correction of m, 21 bits
   * - Dissipation
     - d = min((mc x scale) >> 12, 32767), mc and scale unsigned
   * - Filter
     - diss_filt' = diss_filt + ((d - diss_filt) >>> DISS_SHIFT), 17-bit difference, result in 0 to 32,767
   * - Phase change
     - dphi = phase - prev_phase, 17 bits, not wrapped
   * - Word step
     - dw = KP x dphi + KI x phase, KP and KI unsigned 16 bits, signed products, sum modulo 2^32
   * - New word
     - word' = word + dw modulo 2^32 while ``LOOP_ENABLE`` is set, else word

The loop is the incremental form of a proportional-integral controller. Because dphi is not wrapped, the
proportional steps of successive visits add up to exactly KP times the change of phase.

Every register stays within its width for every input. The vector generator checks this at R = 14, 16 and
18 over its edge cases (full-scale corners, -32768, zero vectors, quadrant boundaries, the vectoring fold,
large centers and saturation).

Phase error budget
------------------

The budget is set for each CORDIC at its own input radius, in units of the 16-bit phase (2^-16 turn):

* The demodulated sample and the vectoring phase are each within 2^-13 turn (8 units) of exact arithmetic
  for every input of radius 2,048 sample units or more.
* The tone phase is within 2^-12 turn (16 units) of exact arithmetic for every circle of radius 2,048
  sample units or more whose center lies within two radii of the origin.

The figures below are the worst errors over 4,000 random cases at each radius, with random NCO phase and
reference angle, from ``python3 model/phase_error.py`` (about 15 s). The exact value is computed in double
precision from the same 16-bit samples.

.. list-table:: Worst phase error (2^-16 turn) against radius (sample units)
   :header-rows: 1

   * - Path
     - R
     - 1,024
     - 2,048
     - 4,096
     - 8,192
     - 16,384
     - 46,000
   * - Demodulation
     - 14
     - 13.18
     - 7.06
     - 4.57
     - 2.49
     - 1.85
     - 1.58
   * - Demodulation
     - 16
     - 16.21
     - 7.86
     - 3.87
     - 1.85
     - 1.09
     - 0.64
   * - Demodulation
     - 18
     - 16.21
     - 7.86
     - 3.87
     - 1.76
     - 0.94
     - 0.62
   * - Vectoring
     - 14
     - 8.42
     - 4.99
     - 3.06
     - 2.51
     - 2.14
     - 1.86
   * - Vectoring
     - 16
     - 9.42
     - 4.83
     - 2.71
     - 1.73
     - 1.17
     - 1.11
   * - Vectoring
     - 18
     - 9.73
     - 5.14
     - 2.71
     - 1.63
     - 1.17
     - 0.87
   * - Tone phase
     - 14
     - 20.79
     - 9.23
     - 6.47
     - 5.13
     - 3.61
     -
   * - Tone phase
     - 16
     - 19.79
     - 8.78
     - 4.30
     - 2.67
     - 1.70
     -
   * - Tone phase
     - 18
     - 19.79
     - 9.07
     - 4.71
     - 2.92
     - 1.57
     -

Two error sources set these figures. At small radii the floor shifts of the data path dominate, and the
error falls by half for each doubling of the radius. At large radii the angle path dominates (the rounding of
the ATAN table and the residual angle after R micro-rotations), so R = 14 stays near 1.6 to 1.9 units while
R = 16 and 18 reach 0.6 to 1.1. Each guard bit halves the small-radius error:

.. list-table:: Worst error at R = 16 against guard bits (2^-16 turn)
   :header-rows: 1

   * - Guard bits
     - Demodulation at 1,024
     - Demodulation at 2,048
     - Vectoring at 1,024
     - Vectoring at 2,048
   * - 0
     - 64.44
     - 31.75
     - 36.22
     - 18.25
   * - 1
     - 31.62
     - 15.44
     - 18.25
     - 9.42
   * - 2 (design)
     - 16.21
     - 7.86
     - 9.42
     - 4.83
   * - 3
     - 7.11
     - 3.03
     - 4.83
     - 2.71
   * - 4
     - 3.38
     - 1.83
     - 2.71
     - 1.73

With two guard bits every R from 14 to 18 meets the budget, which therefore sets the smallest radius at
2,048 sample units. The demodulation figure at that radius (7.86 of 8) leaves no margin. Below it the
errors double, and a tone of radius 1,024 sees up to 2^-12 turn from the arithmetic, which is more than the
rounding noise of its own 16-bit samples (2.9 units rms at that radius). Note that the tone phase error grows
with the distance of the circle center from the origin, because a demodulation angle error moves the sample
by that angle times the sample's magnitude.

Top
---

Ingress and tone merge
~~~~~~~~~~~~~~~~~~~~~~

Lane k of the sample ports feeds ``u_engine``\ k through one register at the west edge. The ingress compares
each lane's ``smp_tone`` with its previous value plus one, modulo 256, in every cycle, and counts each break
in ``SLOT_ERRORS`` (8 bits a lane, saturating). The first cycle after a core reset is not checked. The slot is
passed on regardless.

The tone updates of lane k leave through one register near the lane's notch-edge pins, with the global index
``tone_index`` = {k, ``upd_tone``}.

Frame counter
~~~~~~~~~~~~~

The frame counter counts ``clk`` cycles from the core reset and wraps every ``FRAME_LENGTH`` cycles (1,024
to 65,535, reset value 1,024). While ``CTRL.FRAME_ENABLE`` is set it pulses ``frame_start`` to all four
partitions when it wraps. The first pulse after you set ``FRAME_ENABLE`` therefore comes within one frame
length, and two pulses are never closer than the shortest frame. A new ``FRAME_LENGTH`` takes effect at once
and ends the frame in progress when its count has already passed the new length.

Frame buffers
~~~~~~~~~~~~~

Bank k is a ``RM_IHPSG13_2P_512x32_c2_bm_bist`` that holds partition k's half of both buffers, at address
{buffer, tone}. Port B writes reports and port A reads for the drain. Each buffer is EMPTY, FILLING, FULL or
DRAINING.

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - ``frame_start`` with a buffer EMPTY
     - the frame takes it, and it becomes FILLING
   * - ``frame_start`` with no buffer EMPTY
     - the frame is dropped whole, its reports are discarded, ``FRAMES_DROPPED`` + 1
   * - 1,024th report of the frame written
     - FULL
   * - 320 cycles after the frame's ``frame_start``
     - FULL, later reports of the frame are discarded
   * - drain takes the oldest FULL buffer
     - DRAINING
   * - last word of the buffer transferred
     - EMPTY from the next cycle, ``FRAMES_SENT`` + 1

Reports carry no frame number, so the top assigns each one to the frame in progress when it arrives. With the
slot order intact every report is written within 268 + R cycles of its ``frame_start`` pulse, well inside
the 320-cycle close. A report missing
at close can only come from a broken slot order, and its word then holds an older frame's value. The same
fault can bring a late report of one frame into the next frame's buffer. ``SLOT_ERRORS`` shows the cause in
both cases.

Result drain
~~~~~~~~~~~~

The drain sends FULL buffers in the order they were filled, 1,024 words each in global tone order (bank 0
tones 0 to 255, then bank 1, and so on), with ``res_last`` on the last word. A word transfers in a cycle with
``res_valid`` and ``res_ready`` both high, and ``res_data`` and ``res_last`` hold while ``res_valid`` is high
and ``res_ready`` is low. The drain reads ahead, so while ``res_ready`` is high the stream has no idle cycle
inside a frame or between two FULL buffers.

Stall allowance
~~~~~~~~~~~~~~~

The first word of a frame is ready T = 1 + 255 + (10 + R) + 2 + 2 = 270 + R cycles after the top's
``frame_start`` pulse: one cycle to the partition, 255 slots until the last tone's first visit, the report
latency, two cycles into the buffer and two cycles from FULL to ``res_valid``. Its buffer is needed again by
the frame two periods later, so the drain of 1,024 words must end within 2F - T cycles, where F is
``FRAME_LENGTH``. The cycles with ``res_ready`` low while a word waits, counted from the last time the stream
was empty, may therefore add up to

.. code-block:: text

   A = 2F - 1024 - (270 + R)

which is 738 cycles at F = 1,024 and R = 16. At the shortest frame the drain runs exactly as fast as frames
arrive, so the allowance is cumulative and a stall is never made up. At longer frames the stream regains
F - 1,024 cycles of allowance per frame. One more cycle of stall than the allowance drops the next frame
whole.

Memory BIST
-----------

The BIST controller at the top starts when ``mbist_en`` rises and tests all 20 macros at speed on ``clk``
with March C- (up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0). It runs the checkerboard background
(0x5555 and its complement) first and the solid background (zero and all ones) last. A passing BIST
therefore leaves every word of every macro at zero, which the testbench uses as its known start state.

The controller drives a broadcast bus (``bist_en``, ``bist_addr[8:0]``, ``bist_write``, ``bist_read``,
``bist_pattern[1:0]``, ``bist_compare``). Each partition ignores accesses with ``bist_addr[8]`` set, since its
macros have 256 words, compares read data locally against the pattern sent with the read, and returns sticky
fail bits in the order NCO phase, tone word, loop state, circle fit, cleared when ``bist_en`` rises. Each
partition registers ``bist_en`` once before the macros' BIST enables and holds the functional memory enables
low from the unregistered bit. The controller idles one cycle before and after changing ``bist_en``, as the
macro datasheet requires. Two-port macros are written on port B and read on port A. Every macro's BIST clock
pins are tied to its clock pins inside its wrapper. The result appears on ``mbist_done``, ``mbist_fail`` and
``MBIST_STATUS``.

Floorplan
---------

Partition
~~~~~~~~~

The partition outline is 1.62 by 0.80 mm and is fixed at RTL freeze. Its size follows from the macros and
the cell estimate:

.. list-table::
   :header-rows: 1

   * - Item
     - Area
   * - Three 256x32 two-port macros, 702.83 x 136.97 um each
     - 288,800 um2
   * - One 256x64 single-port macro, 784.48 x 118.78 um
     - 93,180 um2
   * - Macros
     - 381,980 um2
   * - Standard cells, 17,000 at an estimated 18.7 um2 (about 2,600 flip-flops at 49 um2 and 14,400 others)
     - 318,000 um2
   * - Total at 54% utilization
     - 1.296 mm2

The width is set by the north macro row, 702.83 + 784.48 = 1,487 um, plus halos and the west edge. The
height of 0.80 mm leaves a logic band of about 0.50 mm between the two macro rows (136.97 um each). The
north row holds NCO phase (west) and circle fit (east), and the south row, flipped, holds tone word (west)
and loop state (east), with all macro pin edges facing the band. Samples enter on the west edge and the
pipeline runs west to east, so every memory sits beside the stage that reads it. Tone updates, results,
configuration and BIST pins are on the east edge. The tone update pins sit in the upper half, and all pins
that go to the top logic sit in the lowest 180 um. The clock enters near the middle of the east edge.

Top
~~~

The top is a rectangle of about 3.0 by 3.4 mm with a notch at the northeast for the synthesizer, 40% of the
width by 45% of the height (1.2 by 1.53 mm).

.. list-table::
   :header-rows: 1

   * - Region
     - Size
     - Contents
   * - West strip
     - 40 um wide
     - ingress registers, lane k beside ``u_engine``\ k
   * - Partition column
     - 1.62 mm wide, 4 x 0.80 mm + 3 x 40 um = 3.32 mm tall
     - ``u_engine0`` (north) to ``u_engine3`` (south), all R0, 40 um channels
   * - Strip beside the notch
     - 120 um wide
     - lane 0 and 1 output registers, P0's connections to the top logic
   * - East arm
     - 1.22 mm wide, 0.55 x 3.4 = 1.87 mm tall
     - four frame buffers, drain, merge for lanes 2 and 3, APB, BIST

The notch's west edge lies at 0.04 + 1.62 + 0.12 = 1.78 mm, about 0.6 of the width. Its bottom edge at
1.87 mm lies 0.19 mm above the bottom of P1 (1.68 mm), so P1 to P3 reach the top logic straight across and
only P0's connections run down the 120 um strip. The strip is not a channel between partitions, so the 50 um
rule does not apply to it.

The four 512x32 macros (685.49 by 219.77 um, 150,650 um2 each, pins on one long edge) are not rotated. They
stand in two face-to-face pairs (R0 over MX), each around an 80 um channel that holds the read and write
registers, forming one column 4 x 219.77 + 2 x 80 = 1,039 um tall at the east side of the arm. The channel
mouths open west toward the drain logic. The arm holds 602,600 um2 of macros and about 206,000 um2 of cells
(11,000 at 18.7 um2), 35% of its 2.28 mm2. Lanes 0 and 1 leave on the notch's west edge beside P0 and P1.
Lanes 2 and 3 cross the arm to the notch's south edge near the inner corner, and P3's lane, about 1.8 mm
long, gets one timing-driven route within the top's cycle. Results, APB, test ports and clocks are on the
south edge.

Clocking
--------

``clk`` enters each partition near the middle of its east edge and is balanced within the partition. At the
slow corner a 512x32 macro gives read data 6.6 to 6.7 ns after its clock, which with 5% OCV and 250 ps of
uncertainty leaves under 1 ns. Read data of every macro therefore goes straight into a register beside its
pins, and macro clocks must not arrive later than those registers' clocks. Two micro-rotations of about 20
bits take about 4.5 ns at the slow corner and fit one cycle. Clock gates (``sg13g2_slgcp_1`` behind
``clock_gate``) are placed only where a register group has a rare enable: configuration registers, the BIST
controller and the APB register block. ``pclk`` drives only the APB slave and its half of the bridge, and
every crossing between the two clocks goes through ``sync_2ff`` with a four-phase level handshake.

Power grid
----------

Static IR drop is limited to 2% of the supply at 1.25 times peak power. Because the drops of the two levels
add, the limit is divided between them:

.. list-table::
   :header-rows: 1

   * - Level
     - Share at 1.25 x peak
     - Limit at the workload power
   * - ``tone_engine``
     - 0.8%
     - 0.64%
   * - ``opah_trk``
     - 1.2%
     - 0.96%

Sign-off measures the drop at the workload's power, so each limit is its share divided by 1.25. The workload
is the peak case: all 1,024 tones tracking full-scale uncorrelated input while 1,024-cycle frames drain at
full rate. The estimate is 60 mW a partition and 40 mW for the top at the typical corner, which is about
290 mA a rail at 1.25 times.

The partition grid uses Metal5 straps across the macros' Metal4 supply pins and TopMetal1 straps, and both
rails are block pins on TopMetal1. The top grid is TopMetal2 (horizontal, power only) over TopMetal1, fed by
five taps a rail on TopMetal2, three on the west edge near the middles of P0, P1 and P2 and two on the south
edge, none at the notch. The arm's grid feeds P3 from the east. The frame buffers' Metal4 supply pins are
crossed by Metal5 straps. Every supply wire and via stays under 70% of the technology's DC current limit at
125 C at 1.25 times peak power, which the project's own script checks on the sign-off current map.

Verification
------------

The reference model comes first. ``python3 model/gen_vectors.py`` writes ``tests/cases/arith_vectors.txt``
(2,000 cases at R = 16) for the unit benches, ``python3 model/phase_error.py`` checks the phase error budget,
and ``python3 -m pytest -q model/tests`` checks the model against its own rules: phase coherence with a
synthesizer model under large retunes, missing samples, host word and fit writes, timeouts, reports, core
reset, drain order and the stall allowance.

One self-checking top-level testbench, written from this specification, tests the partitions where they
stand and compares every tone update and result word with the model. Its runs are chosen with
``+test=NAME``:

.. list-table::
   :header-rows: 1

   * - Run
     - Checks
   * - ``workload``
     - all tones tracking full-scale input with 1,024-cycle frames drained at full rate, prints
       ``FIGURE samples_per_cycle`` and ``FIGURE retune_latency_cycles``, gives the activity for power
   * - ``retune``
     - large loop and host retunes, every demodulated sample against the model with its synthesizer timing
   * - ``host_slots``
     - host accesses meeting the pipeline in the tone's own slot, two requests on one tone
   * - ``host_absent``
     - an access to a tone that has no slot ends with PSLVERR after 512 cycles, ``TIMEOUTS`` counts it
   * - ``fit_write``
     - a circle fit written by the host is used by the same visit
   * - ``core_reset``
     - ``rst_n`` alone in mid-traffic, memory kept, an access in the first cycle after it
   * - ``apb_reset``
     - ``presetn`` alone with an access held across it, an access in the first cycle after it
   * - ``drain_stall``
     - ``res_ready`` low for bursts just under and just over the allowance at the shortest frame
   * - ``frame_overflow``
     - a whole frame dropped and counted, the stream intact afterwards
   * - ``bist``
     - BIST passing on good memories, and failing exactly one bit with a fault forced in one macro
   * - ``absent_tone``
     - a tone without valid samples reports the absent marker and the frame still closes
