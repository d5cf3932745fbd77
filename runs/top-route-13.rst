top-route-13: leaf buffers beside their registers, on release-8's placement
============================================================================

Release-8's top failed sign-off's clock-pin slew at the typical corner (168.92 ps against 150 ps on nine
frame buffer registers), because the tree builder had put every leaf buffer of ``tap_east_3_2`` on the
rows above frame buffer bank 0 while some of their registers sit in the channel below it. These trials
rebuild the top from release-8's placement in the development build (the partition's final database has
release-8's digest, and the placement, rebuilt by ``make opah_trk-closed CPUS=3-6``, came out with
release-8's digest too), with ``move_far_leaves`` in ``flow/opah_trk/clock.tcl``. Trial c, e5d1a8b's
tree stage, meets the clock slew, and its top fails one capacitance limit.

.. list-table::
   :header-rows: 1

   * - Trial
     - Leaves moved
     - Global routing
   * - a: every leaf over 60 um from its sinks
     - 44, among them the four partitions' clock pin buffers, moved 2,259 um onto the partitions' origins
     - overflow 6 (Metal2 and Metal4) at x 0 to 43 um, y 2,347 to 2,390 um, the west edge beside ``u_engine1``
   * - b: over 200 um
     - 20, the partition pin buffers among them
     - overflow 5, at the same place
   * - c: over 200 um, and only leaves that drive registers alone (e5d1a8b)
     - 9, all of ``tap_east_3_2``, by 280 to 436 um
     - no overflow; setup +0.06 ns and hold -0.04 ns after its repair

.. code-block:: text

   clock leaves: clkbuf_4_12_0_clknet_tap_east_3_2 moved 288 um to u_frame_buffers/macro_read_address\[0\]$_DFFE_PP_, beside its 5 sinks
   clock leaves: clkbuf_4_2_0_clknet_tap_east_3_2 moved 436 um to u_frame_buffers/read_data\[45\]$_DFFE_PP_, beside its 5 sinks
   clock leaves: 9 leaf buffers moved to their sinks

Trial c went on through detailed routing, both ECO rounds and the antenna round (no gate over 200),
from 20:54 to 22:02, and ``signoff run signoff/opah_trk.toml -j 8`` read it from 22:02 to 22:35:

.. code-block:: text

   PASS  clocks       24 of 24 items passed, 392 s
   FAIL  electrical   25 of 28 items passed, 337 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_frame_buffers/read_data[23]$_DFFE_PP_/Q 319.3 fF (at most 300)
   SIGNOFF FAIL opah_trk (not signed off): 30 passed; failed: electrical; not applicable: frozen, rebuilt, faults

The clock slew now passes at every corner, with setup +0.388 ns, hold +0.057 ns and 389.40 mW, but one
frame buffer read-data register drives 319.3 fF at the slow corner. The first ECO round split one net
over its limits (``u_frame_buffers/net6343``) and the second found none, so this net went over the limit
in the second round's reroute, which no later step checks. Release-8's top had no such pin. The ECO
rounds' split must keep a margin under the limits, or the last round must check the rerouted nets
again; neither is made yet, and the flat run, the register clocks and current density were not run on
this top.

Repeat of the tree stage
------------------------

Release-8 and a second build folder of d260c55 gave different tops from the clock tree on, because
``hang_memories`` took the frame buffers in the order of their handles. With e5d1a8b, which takes them by
name, two new folders (``/var/cache/opah-trk/rep14a`` and ``rep14b``) ran the stock flow's tree stage
alone on release-8's placement and views, one after the other on cores 7 to 10, and wrote
``4_1_cts.odb`` with the same digest (90e30d5c0462626072ce853f740d10da). Both hung the banks in order 0,
1, 2, 3. This is one pair of runs, not a whole second build.
