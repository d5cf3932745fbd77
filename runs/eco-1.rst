eco-1: the metal-only change of release 1.2 on 1.1's top
========================================================

Release 1.2 lets software clear ``FRAMES_DROPPED`` and ``SLOT_ERRORS`` by a write, and reads revision
0x02 in ``ID``. The change is made on release 1.1's routed top (d82376e, release-5) with its spare and tie
cells only, in metal, so that parts built from 1.1's base layers can carry it. This record covers the
patch, its trials and the run that decided the flow. The runs were made in the development build of
a4a8cff, whose stage digests equal release-5's, on 4 threads.

The patch
---------

Each change was worked out on 1.1's final netlist by simulating its logic with the registers' outputs
free, so that existing nets with the wanted function could be found, and then checked against 1.2's
resynthesized RTL by sign-off's ``equiv``. The register decode comes from nets that neither the path to
``response_rdata[6]`` nor the one to ``response_rdata[3]`` uses (design review case E3).

.. list-table::
   :header-rows: 1

   * - Change
     - Spares used
     - Connections
   * - ``FRAMES_DROPPED`` clears on a write to index 3
     - ``spare_6_nor``, ``spare_1_nor``, ``spare_1_aoi``, ``spare_1_inverter0``
     - The error logic's terms for index 1, 2 or above 6 (``_176_``) and index 0, 4 or 6 (``_175_``) give
       index 3 or 5. The access-and-write term (``_149_``) and index 5 (``net4917``) give a write that is
       not to index 5. The AOI joins them with the counter's reset term (``_116_``) into
       ``eco_dropped_run``, and its inverse ``eco_dropped_clear`` takes the 14 gates of the 16 bits that
       read the inverted reset. Bits 13 and 14 read the true reset, and their two gates move from
       ``net4985`` to ``eco_dropped_run``.
   * - ``SLOT_ERRORS`` clears on a write to index 5
     - ``spare_6_inverter0``, ``spare_6_aoi``, ``spare_6_buffer``
     - A write (the inverse of ``_149_``) to index 5 with the reset term gives ``eco_slot_run``, which
       drives the lanes' reset inverter and reset buffer. Five more reset gates move from ``net4987`` to
       the spare buffer, since the existing buffer already drives the fanout limit of 8.
   * - Writes to both end without an error
     - ``spare_1_inverter1``
     - The error term took index 0, 3, 4, 5 or 6 from ``_176_``, and now takes index 0, 4 or 6 from the
       inverse of ``_175_``.
   * - ``ID`` reads revision 0x02
     - none
     - Bit 8 took index 0 from the gate that also selects ``FRAMES_SENT`` bit 8 at index 4, and bit 9 had
       a gate for ``FRAMES_SENT`` bit 9 alone. The two gates swap their data inputs and their bits.

Eight spare cells are used, from the two groups nearest the registers, and the tie nets of their
inputs lose those pins. A clear wins over a count in the same cycle, since it joins the counters'
synchronous reset. 25 nets change. The reach of each spare to the pins it drives, from
``build/opah_trk_eco/patch.log``:

.. code-block:: text

   spare_1_inverter0 (sg13g2_inv_1) drives eco_dropped_clear: 56.4 to 125.5 um, 7 pins
   spare_1_aoi (sg13g2_a21oi_1) drives eco_dropped_run: 123.5 and 123.2 um, spare_1_inverter0 9.1 um
   spare_1_inverter1 (sg13g2_inv_1) drives eco_error_index: u_top_registers/_415_/A 182.9 um
   spare_6_nor (sg13g2_nor2_1) drives eco_index_3_or_5: spare_1_aoi/A1 276.6 um
   spare_6_aoi (sg13g2_a21oi_1) drives eco_slot_run: 249.8 and 217.5 um, spare_6_buffer 8.2 um
   spare_6_buffer (sg13g2_buf_1) drives eco_slot_run_lanes: 276.8 to 310.3 um, 5 pins
   spare_6_inverter0 (sg13g2_inv_1) drives eco_write: spare_6_aoi/A1 16.0 um
   spare_1_nor (sg13g2_nor2_1) drives eco_write_not_index_5: spare_1_aoi/A2 4.8 um

Tests
-----

``eco/tb.patch`` adds the bench run ``clears``, which runs ``register_errors``, ``counter_clear`` and
``slot_clear`` in turn (each can also run alone), and expects revision 0x02 in every run's check of ``ID``.
Each test was run on 1.1's RTL with the patched bench and on 1.2's RTL (Verilator 5.046, one thread,
the bench as sign-off builds it). On 1.1's RTL each fails for its own reason:

.. code-block:: text

   register_errors  ERROR [cycle 10789] register 0x3800 reads 0x4f54010e, expected 0x4f54020e (mask 0xffffffff)
                    ERROR [cycle 17115] write 0xffffffff to 0x380c answered PSLVERR 1
                    ERROR [cycle 17132] write 0xffffffff to 0x3814 answered PSLVERR 1
   counter_clear    ERROR [cycle 16995] register 0x380c reads 0x00000003, expected 0x00000000 (mask 0xffffffff)
                    ERROR [cycle 20098] FRAMES_DROPPED reads 6, expected 3
   slot_clear       ERROR [cycle 11490] register 0x3814 reads 0x28ff1105, expected 0x00000000 (mask 0xffffffff)

and 1.1's eleven runs fail only on ``ID reads 0x4f54010e``. On 1.2's RTL every run passes:

.. code-block:: text

   counter_clear    [cycle 26676] 1 clears met a drop in its cycle and left 0, 3 tries, the latest clear before a drop started at -44.90 ns
   slot_clear       [cycle 11991] SLOT_ERRORS write in pclk cycle 3 after the release: 4 wait states, PSLVERR 0
                    [cycle 12073] write in pclk cycle 3 after the release cleared lane 1 after 7 of its 78 breaks

The same-cycle case is found by moving the write's start across a dropped frame and proved from the pins.
A build with the core's signals observed (``-DOBSERVE_CORE``, which sign-off's bench leaves out) saw the
write and the dropped ``frame_start`` in one cycle, and the clear after the core reset reach the core 8
cycles after ``core_ready`` rose. A copy of 1.2's RTL in which the count wins over the clear failed both
same-cycle checks. Not seen failing: the launch-edge observation, the check that the first access after
the reset is taken in its first ``pclk`` cycle, and the order checks of the sweep. The netlist simulation
(``gatesim``) runs ``clears`` on 1.2's final netlist below.

How it is built
---------------

``make eco-base-check`` digests the rebuilt 1.1 and stops on any line that differs from
``runs/release-5_digests.txt`` (design review case E4). It passed on this build. On the build folder
of rc-2, whose partition took diodes from 150 um, it stopped:

.. code-block:: text

   6,13c6,13
   < tone_engine results/ihp-sg13g2/tone_engine/base/5_route.odb 5292e9b9ace6786280a15bcf35d39647
   ...
   eco-base-check: /var/cache/opah-trk/rec2/main/build differs from runs/release-5_digests.txt, so the ECO stops

``eco/opah_trk_eco.tcl`` makes the connections on 1.1's final database and removes the wiring of the
changed nets. ``eco/route_changed.py`` reads the patched DEF in a scratch database, makes every other
net special wiring with its shapes and the router's patches, routes the changed nets alone, and copies
their wiring into the patched database, which the flow's report and GDS stages finish in
``build/opah_trk_eco`` (design review case E1).

Trials
------

The first route left a trial sign-off run that passed ``frozen`` (25 nets rerouted, no cell added,
removed, moved or resized), ``equiv`` (76 s), ``bench`` with the new run, ``gatesim``, ``lvs`` and
``mutants``, and failed on four counts:

- The existing reset buffer of the lanes drove 13 pins, over the fanout limit of 8. Five pins moved to
  the spare buffer.
- Sign-off's routing check read 28 ``Min_Area`` markers on the changed nets. The decoder of a wire gives a
  patch's offsets only through the wire's data, and the copy had written empty patches.
- Two Metal2 spacing markers, also in the kit's deck (M2.b), lay against held nets' patches. The wire
  path iterator leaves patches out, so the scratch database had not held them.
- Setup fell to +0.049 ns against 1.1's +0.093, on the read path to ``response_rdata[6]``. The net
  ``u_top_registers/_110_`` gained 2.9 fF from 36 um of Metal4 that ``_116_`` and ``eco_index_3_or_5``
  ran beside it, at 0.28 um and 0.76 um.

.. code-block:: text

   1.1:   1    9.9640    0.1549    0.1830    8.2278 v u_top_registers/_334_/Y (sg13g2_a22oi_1)
          1   13.2026    0.1097    0.7503    8.9781 v u_top_registers/hold6732/X (sg13g2_dlygate4sd3_1)
   trial: 1   12.8332    0.1791    0.2074    8.2552 v u_top_registers/_334_/Y (sg13g2_a22oi_1)
          1   13.2302    0.1097    0.7648    9.0199 v u_top_registers/hold6732/X (sg13g2_dlygate4sd3_1)

The copy now takes each patch from the wire's data, and the scratch database holds the patches. The
nets on every setup path within 0.5 ns at the slow corner of 1.1's flow report (289 nets on 94 paths,
``eco/guarded_nets.tcl``) keep the changed nets clear of their runs of 2 um or more. A clearance of
0.5 um left +0.082 ns of setup. At 1.0 um, setup was +0.090 ns, but the router left a short of
``_116_`` across a held net beside its pin, at 12 passes and again at 33. The guard widened that net
over the pins, so it now stays 1.5 um off every pin of a changed net. The router's last four markers
in the scratch database then lay against held special wiring, and sign-off's checks of the final
database found none of them.

.. list-table::
   :header-rows: 1

   * - Trial
     - Setup (ns)
     - Hold (ns)
     - Sign-off's routing check
   * - 1.1 (release-5)
     - +0.093
     - +0.026
     - clean
   * - first route
     - +0.049
     - +0.027
     - 28 Min_Area, 2 spacing
   * - patches copied, guard 0.5 um
     - +0.082
     - +0.027
     - 3 spacing (held nets' patches)
   * - held patches, guard 1.0 um
     - +0.090
     - +0.027
     - 1 short beside a pin
   * - guard off the changed pins (final)
     - +0.088
     - +0.027
     - clean

Result
------

The run that decided the flow is ``make opah_trk_eco`` of commit 1150355 in the development build, then
``signoff run signoff/opah_trk_eco.toml --record -j 8``, which passed every check:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 82 s
   PASS  bench        16 of 16 items passed, 164 s
   PASS  frozen       9 of 9 items passed, 172 s
   PASS  slack        45 of 45 items passed, 242 s
   PASS  gatesim      24 of 24 items passed, 460 s
   PASS  routing      6 of 6 items passed, 546 s
   PASS  lvs          11 of 11 items passed, 985 s
   PASS  drc          3 of 3 items passed, 1417 s
   PASS  goals        15 of 15 items passed, 0 s
   SIGNOFF PASS opah_trk_eco: 31 passed; not applicable: rebuilt, faults, record

``equiv`` proved all 1,533 registers' next states, clocks and resets and all 242 outputs against 1.2's RTL
synthesized with 1.1's script. ``frozen`` found no change in ports, pins, pin order, outline, placement,
base layers, clock tree, TopMetal2 or TopVia2. The bench and the netlist simulation ran the new run
``clears`` with 1.1's eleven. The recording run wrote 1.2's figures to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 (release-5)
     - 1.2 (eco-1)
   * - Setup, worst (``cfg_addr[2]`` to ``response_rdata[6]``)
     - +0.0933 ns
     - +0.0877 ns
   * - Setup to ``response_rdata[3]``
     - +0.1383 ns
     - +0.1357 ns
   * - Hold, worst (fast)
     - +0.0265 ns
     - +0.0265 ns
   * - Hold ``frames_dropped[12]`` to ``[15]`` (fast)
     - +0.0306 ns
     - +0.0314 ns
   * - Cells added, removed, resized, moved
     - 
     - 0, 0, 0, 0
   * - Nets rerouted
     - 
     - 25
   * - Wire length
     - 1.6589 m
     - 1.6616 m
   * - Power at the workload
     - 392.69 mW
     - 392.69 mW
   * - Current density, worst share of the limit
     - 0.836
     - 0.836

Both paths beside the taps were read before and after with ``eco/tap_loads.tcl`` at the slow corner with
sign-off's parasitics. The added load of each tapped net, wire and pins (fF):

.. list-table::
   :header-rows: 1

   * - Net
     - 1.1
     - 1.2
     - Added
   * - ``u_top_registers/_149_`` (access and write)
     - 12.9
     - 76.5
     - 63.6
   * - ``u_top_registers/net4917`` (index 5)
     - 28.3
     - 101.7
     - 73.4
   * - ``u_top_registers/_175_`` (index 0, 4 or 6)
     - 6.1
     - 72.9
     - 66.9
   * - ``u_top_registers/_176_`` (index 1, 2 or above 6)
     - 12.9
     - 45.8
     - 32.9
   * - ``u_buffer_control/_116_`` (reset term, 7 pins fewer)
     - 50.9
     - 66.6
     - 15.7
   * - ``u_top_registers/_110_`` (on the worst setup path, untouched)
     - 9.93
     - 10.12
     - 0.19

The project's checks ran on 1.2's netlist and layout in the same build, with the partition's:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make signoff-checks`` (floorplan, four-state and BIST fault on 1.2's RTL and netlists, scan
       shift through every chain)
     - pass, scan shift in 668 s
   * - ``make flat-timing`` (top's netlist and SPEF of 1.2)
     - pass: setup +0.317 ns, hold +0.011 ns on ``frames_dropped[12]`` to ``[15]`` at the fast corner
       (1.1: +0.009 ns)
   * - ``make macro-clocks``
     - pass, memories 29 to 230 ps ahead of their capture registers
   * - ``make current-density`` (``opah_trk_eco``)
     - pass, worst 0.836 of the limit
   * - ``make clock-tree-paths`` (1.2's views)
     - pass
   * - ``make strict-antenna`` (1.2's top GDS)
     - pass, worst 203.5 at the partition's two gate shapes, as in 1.1
   * - ``make handoff`` and ``make handoff-readback`` (1.2's views)
     - pass

CI on a clean clone of 6435e4f, with 1.2's top bench in place of 1.1's, gave 13 passed and 0 failed in
1,078 s on four cores (design review case E2).

Not run: the release run of 1.2 (``make signoff`` with ``--release`` from a clean clone) and the kit's
extra DRC rules on 1.2's top, which take about 4.4 hours (full-deck-1).
