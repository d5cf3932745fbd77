release-11: release run of eb75301, the core reset repair
==========================================================

``make signoff SIGNOFF_ARGS="--release -j 6" CPUS=4-7`` ran in a fresh clone of commit eb75301 at
``/var/cache/opah-trk/rel16/main`` with an empty build folder, from 15:52 on 24 December, on a 15-core
host with OpenROAD 26Q2, Yosys 0.69+post, KLayout 0.30.8 and sign-off command 1.6d. eb75301 changes the
RTL of both levels (``upd_valid`` and ``rpt_valid`` clear synchronously, ``tone_valid`` has no reset),
so both levels were rebuilt from synthesis with release 1.3's flow and constraints. The partition signed
off with the release bars. The top did not: sign-off failed its ``clocks`` and ``electrical`` checks,
and this record was written while the run's last project checks were still running.

.. code-block:: text

   SIGNOFF PASS tone_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL opah_trk (not signed off): 29 passed; failed: clocks, electrical; not applicable: frozen, rebuilt, faults

The two failures
----------------

.. code-block:: text

   FAIL  electrical   25 of 28 items passed
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_frame_buffers/g_bank[1].u_bank/u_macro/A_DOUT[10] 64.69 fF (at most 64)
   FAIL  clocks       21 of 24 items passed
           fail slew/func/typ_1p20V_25C: 204.46 ps (at most 150), u_frame_buffers/capture_enable[0]$_SDFF_PN0_/CLK; 3 of 1533 pins over

(each line repeats for the ``shift`` and ``mbist`` modes.)

The capacitance miss comes from a fault in the ECO rounds that every earlier top had too. Each round
buffers the memory outputs loaded over 57.6 fF (90% of the 64 fF limit) and the memory inputs with slew
over 0.536 ns, and finds each memory by the pin name that STA prints. The database keeps the brackets of
the frame buffers' generated names escaped (``u_frame_buffers/g_bank\[1\].u_bank/u_macro``), so the
bare lookup returned no instance and the pin was skipped without a word. Both rounds therefore never
buffered a frame-buffer pin (``eco: buffered 0 memory outputs loaded over 57.6 fF`` in round 2, while
the same pin read 64.7 fF on sign-off's parasitics in a probe of the final database). The partition's
memories have no brackets in their names and were always handled. The fix is in ``flow/lib.tcl``
(``pin_instance``, which tries the escaped name first and stops the round on a pin whose instance it
cannot find). It was seen finding the bank 1 memory and refusing an unknown name on this run's final
database, and has not yet run in a layout.

The clock slew miss is on one leaf net of the top's east tree. ``clkbuf_4_13_0_clknet_tap_east_3_2``
(``sg13g2_buf_16`` at x 3010, y 1603 um) drives three frame-buffer registers about 300 um south of it
(``capture_enable[0]``, ``macro_read_address[2]`` and ``[16]``, near y 1305 um), while its sibling leaf
stands beside them. Why the tree builder hung these three registers on the far leaf has not been traced.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3's bar
     - release-10 (1.3)
     - release-11
   * - Partition setup / hold (sign-off)
     - at least +0.174 / +0.046 ns
     - +0.249 / +0.062 ns
     - +0.340 / +0.062 ns
   * - Top setup / hold (sign-off, ``slack`` passed)
     - at least +0.18 / +0.05 ns
     - +0.402 / +0.057 ns
     - +0.383 / +0.062 ns
   * - Power, top / partition
     - at most 396.6 / 90.7 mW
     - 389.39 / 89.80 mW
     - 393.25 / 90.19 mW
   * - IR drop, top / partition
     - within the locked limits
     - 0.34% / 0.05%
     - 0.35% / 0.07%
   * - Stricter antenna deck
     - no gate over 200
     - none over 200
     - none over 200 at either level (the partition's round put diodes on two gates at 201.3)
   * - Partition cells (synthesis)
     - estimate 17,000
     - 33,112
     - 33,054
   * - Kit's extra DRC rules, partition
     - pass
     - pass in 1,864 s
     - pass in 4,367 s (``make full-deck FULL_DECK_LEVEL=tone_engine``, beside the release run)

The four-state, BIST fault and scan shift checks passed on the RTL and both final netlists (scan shift
in 1,221 s). Spare cells: 52 groups in the partition. When this record was written, flat timing,
register clocks, current density, the views' clock tree paths and ``make digests`` had not finished or
not run, and the kit's extra rules have not run on this top.

Bench
-----

The bench run ``core_reset`` took 6.5 s of the twelve runs' 21.8 s on the RTL (sign-off's bench at the
top, in a trial before this run). It fails on release 1.3's RTL with eight tone words that were never
sent (two a lane) and the last update 2 cycles after ``rst_n`` fell, and passes on eb75301's RTL and on
both levels' final netlists in this run's ``bench`` and ``gatesim`` checks.

Pictures: ``release-11_opah_trk.png`` and ``release-11_tone_engine.png`` (``make pictures`` on this run's
final GDS).
