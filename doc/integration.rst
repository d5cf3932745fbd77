Opah-TRK integration notes
==========================

Opah-TRK is a hard block that sits beside the probe-tone synthesizer, which fills the notch at its northeast
corner. It takes the channelizer's four sample lanes on its west edge, sends tone updates to the synthesizer
from the notch's inner edges, and streams results to the link framer on its south edge. This note tells you
what the block needs from the chip around it. The ports, registers and cycle numbers are specified in the
interface document, and the function in the specification.

Ports and sides
---------------

.. list-table::
   :header-rows: 1

   * - Group
     - Ports
     - Side
     - Budget outside the block
   * - Samples
     - ``smp_valid[3:0]``, ``smp_i[63:0]``, ``smp_q[63:0]``, ``smp_tone[31:0]``
     - west, lane k beside ``u_engine``\ k
     - input delay 3.75 ns
   * - Tone updates
     - ``tone_valid[3:0]``, ``tone_index[39:0]``, ``tone_word[127:0]``
     - lanes 0 and 1 on the notch's west edge, lanes 2 and 3 on its south edge
     - output delay 3.3 ns
   * - Results
     - ``res_valid``, ``res_data[31:0]``, ``res_last``, ``res_ready``
     - south
     - 4.2 ns each way
   * - APB
     - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[15:0]``, ``apb_pwdata[31:0]``,
       ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
     - south
     - 8 ns each way on ``pclk``
   * - Clocks and resets
     - ``clk``, ``rst_n``, ``pclk``, ``presetn``
     - south
     - resets asynchronous
   * - Test
     - ``test_mode``, ``scan_en``, ``scan_in[4:0]``, ``scan_out[4:0]``, ``mbist_en``, ``mbist_done``,
       ``mbist_fail``
     - south
     - scan ports 10 ns in ``shift``

Signals inside the block use Metal1 to TopMetal1, and TopMetal2 carries power only.

Clocks and resets
-----------------

``clk`` runs at 120 MHz and ``pclk`` at 50 MHz, asynchronous to each other. In scan shift both run at
25 MHz. Both resets are asynchronous, active low and independent, and each is synchronized inside the block,
so you can assert and release them in any order. Follow these rules:

* Keep ``clk`` running while ``rst_n`` is low, and ``pclk`` while ``presetn`` is low, because both resets
  act through synchronizers.
* Hold ``rst_n`` low for at least 4 ``clk`` cycles and at least 100 ns (5 ``pclk`` cycles), so that the APB
  side sees every core reset before it ends.
* Hold ``presetn`` low for at least 4 ``pclk`` cycles.
* ``mbist_en`` is asynchronous. Hold it high until ``mbist_done`` rises.

After a core reset the NCO phases of the tones whose slots fell in the reset are one interval behind the
synthesizer. Reload the phases, or restart the synthesizer, before you enable the loop again.

Obligations of the neighbours
-----------------------------

The synthesizer must take a tone update in the cycle it is offered and apply the tone word from the start of
the tone's next sample interval, as seen at the channelizer's output. The block's NCOs assume this timing, so
a synthesizer that applies words at another point makes the demodulated phase drift after every retune.

The channelizer must present each lane's tones 0 to 255 in ascending cyclic order, one tone every cycle,
whether or not the cycle carries a valid sample. A broken order counts in ``SLOT_ERRORS``. It can drop slots,
leave older values in a frame's results and put tones behind in phase.

The link framer takes results with a valid/ready handshake. It may hold ``res_ready`` low for the cumulative
stall allowance of the specification without loss. Beyond it the block drops whole frames and counts them in
``FRAMES_DROPPED``, so the stream never stops the tracking.

Start-up
--------

#. Start both clocks, assert ``rst_n`` and ``presetn``, and release them.
#. Read ``ID`` (0x3800) until it answers without ``apb_pslverr``, which it does once the bridge sees the core
   out of reset.
#. Keep ``smp_valid`` low, raise ``mbist_en``, and wait for ``mbist_done``. With ``mbist_fail`` low every
   word of every memory is zero.
#. Program ``KP``, ``KI`` and ``DISS_SHIFT`` of each partition.
#. Write the circle fit of each tone, the low half to region 3 and then the high half to region 4.
#. Write the tone words (region 1). Each one is also sent to the synthesizer as a tone update.
#. Write the NCO phases (region 0) to match the synthesizer's phase of each tone.
#. Start the samples and set ``LOOP_ENABLE`` in each partition's ``CTRL``.
#. Set ``FRAME_LENGTH`` if you need frames longer than 1,024 cycles, and then ``FRAME_ENABLE``. The first
   frame starts within one frame length.

A per-tone write waits for the tone's slot, so each takes up to 256 ``clk`` cycles plus the bridge's wait
states, and loading all 1,024 tones takes a few milliseconds.

Test modes
----------

For scan, set ``test_mode`` and ``scan_en`` to 1 and shift at 25 MHz. ``test_mode`` bypasses every reset
synchronizer and clock gate. The block has five chains. Chains 0 to 3 each pass through chain k of
``u_engine0`` to ``u_engine3`` in that order and end with a segment of top ``clk`` flops, so the partitions'
scan inputs stay on the scan ports. Chain 4 holds the ``pclk`` flops. Each partition has four chains of
nearly equal length (947 or 948 flops in the flow's R = 14 run).
No chain mixes clocks. Every chain ends on a flop that reset clears, so ``scan_out`` is known from the
end of a reset in functional mode too.

For memory test, hold ``test_mode`` and ``scan_en`` at 0 and raise ``mbist_en``. The BIST runs at speed on
``clk`` over all 20 macros and reports on ``mbist_done``, ``mbist_fail`` and ``MBIST_STATUS``, which names the
failing macro. Its duration and rules are in the specification.

Power grid
----------

The block is fed from the chip's core ring through taps on TopMetal2, five per rail. Four are on the west
edge, at the middles of the partitions P0 to P3, and one is on the south edge at the middle of the arm.
There are none at the notch. Each tap is 20 um deep from the edge and as wide as its strap (24 um on the
west edge, 10 um on the south edge). The
block's static IR-drop limit of 2% per rail counts from these taps
at 1.25 times peak power, so the drop in the core ring itself is yours. Treat TopMetal2 over the block as
blocked for chip signals, because it carries the block's own grid.

Views and modes
---------------

``make handoff`` writes the views of each level to ``build/handoff/BLOCK/``: GDS, LEF, Liberty at the slow,
typical and fast corners, netlist, SPEF, and one SDC for each mode (``BLOCK_func.sdc``, ``BLOCK_shift.sdc`` and
``BLOCK_mbist.sdc``). Each SDC holds the constraints that sign-off reads for its mode, resolved at the slow
corner, with port delays counted from the clock pin of one register (``-reference_pin``), so read it with the
netlist and SPEF. The Liberty views are written with ``test_mode``, ``scan_en`` and the BIST enable left free,
so that one view holds the arcs of all three modes, and you set each mode's case analysis in your own
constraints. The top's LEF gives the notched outline on the OVERLAP layer and keeps the notch free. Note that
in the GDS every pin's metal reaches 0.3 um past the outline, into the notch too, and the boundary layer is
the bounding rectangle. Keep the synthesizer's metal at least 0.3 um plus the layer's spacing from the notch's
edges.

Open items
----------

The outline is fixed at RTL freeze from the partition's synthesis at ``ROTATIONS`` = 14, and the figures in
the specification are estimates until then. Timing views (Liberty and abstracts), LEF, GDS, the netlist and
SPEF, and the IR-drop and current-density maps come as the physical design reaches each stage. The block is
not signed off.
