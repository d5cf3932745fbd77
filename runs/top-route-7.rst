top-route-7: two trials of diodes beside the partition pins
===========================================================

top-route-6 left three gates over 220 on the stricter antenna deck (327.8, 305.7 and 260.6 on Metal4,
inputs of APB read-data gates in ``u_apb_bridge_core`` on ``cfg_rdata`` nets from ``u_engine2``). The
databases showed why:

.. code-block:: text

   net cfg_rdata[92] at the top (top-route-6)
     partition_guard_diode_877, _322, partition_load_diode_275   at x 1901.0, 1891.4, 1888.5 um
     u_apb_bridge_core/_0570_ A2 (the gate)                      at x 1869.6 um
     Metal2 45.5 um, Metal3 25.3 um, Metal4 2.5 um, Metal5 17.8 um (gate to diodes, 1869.6 to 1887.4)
   the same net inside the partition (u_engine2 pin cfg_rdata[28], te-route-3)
     driver place10303 (sg13g2_buf_2) at (1189.5, 527.0) um, pin at (1818.3, 135.6) um on Metal3
     Metal4 391.0 um, Metal5 542.8 um

The three diodes on each net were legalized 13 to 40 um east of the gate, in the dense read-data logic,
and the router joined them to the gate's side only on Metal5, so on Metal4 the gate saw the partition's
391 um of Metal4 and the top's wires with no diode. The other two nets were alike (``cfg_rdata[5]`` and
``[8]`` inside the partition: 360 and 347 um of Metal4). The partition's abstract gives the router none
of that metal, and the router's check credits the driver's diffusion, so it made no repair.

Two ways of putting a diode beside each partition pin were tried, each on four threads and on the
partition views of te-route-3.

Trial 1: pin diodes added at global route (flow of cce1eda)
-----------------------------------------------------------

``add_block_diodes`` put a diode beside each of the 496 partition outputs as well as the 444 inputs, at
global route, and the legalization placed them where the logic had left space: a median of 15.1 um from
the pin, 30.6 um at the 90th percentile and 40.4 um at most, 447 of 495 more than 10 um away. In the
first ECO round ``protect_block_nets``, which still counted a pin as guarded only with a diode within
5 um, added 792 more diodes at the same crowded places, and the round's reroute of 685 nets had not ended
after 45 minutes. The run was stopped there; nothing else was measured.

Trial 2: pin diodes fixed before global placement (working copy of cce1eda, not committed)
------------------------------------------------------------------------------------------

``place_block_pin_diodes`` fixed a diode on the free site nearest each pin's place after the grid was
built, before global placement: 440 inputs (the four clock pins left to global route, since the tree
builder crashed on a diode in a clock net) and 496 outputs, 5.67 um from their places at the median and
8.48 um at most. The ECO rounds counted a pin as guarded with a diode within 20 um.

.. list-table::
   :header-rows: 1

   * - Stage
     - Runtime (min:s)
     - Result
   * - global placement
     - 5:33
     - 59% utilization
   * - clock tree
     - 0:33
     - 13 long-wire buffers in 10 nets
   * - global route, antennas
     - 2:02
     - overflow 0 (Metal2 16.1%, Metal3 10.6%); 140 more pin diodes where repair had split a net, 511 at
       gates that the partitions drive
   * - detailed route
     - 14:15
     - 0 violations
   * - ECO round 1
     - 18:26 for both rounds, with their extractions, final reports and GDS
     - 30 hold buffers, 80 guard diodes, 5 antenna diodes, 131 nets rerouted
   * - ECO round 2
     -
     - 22 guard diodes, 1 antenna diode, 24 nets rerouted; flow worst slack +0.44 ns

The database had 12,867 cells of 221,673 um2 (1,811 diodes), against 13,260 cells of 227,337 um2 (2,159
diodes) in top-route-6.

Its whole sign-off run with ``--record`` (signoff-top-9) was stopped after 26 of its checks, once two had
failed; ``runs/signoff.csv`` was not written:

.. code-block:: text

   FAIL  electrical   25 of 28 items passed, 221 s
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
         u_frame_buffers/g_bank[1].u_bank/u_macro/A_DOUT[10] 64.21 fF (at most 64)
   FAIL  clocks       21 of 24 items passed, 269 s
         fail slew/func/typ_1p20V_25C: 188.72 ps (at most 150), u_sample_ingress/slot_break[0]$_SDFF_PN0_/CLK;
         1 of 1533 pins over

(each also in the shift and mbist modes). Both come from the placement that the fixed diodes moved:

- Global placement put ``u_sample_ingress/slot_break[0]`` at (28.8, 1037.4) um in the west strip, where
  top-route-6 had it at (1880.6, 1147.5) um beside the APB logic. The clock tree left it on a net of its
  own from the long-wire buffer ``wire6408`` at (719.0, 1854.0) um, with 686 um of Metal3 and 813 um of
  Metal4.
- The frame buffer's read mux ``_0922_`` sat 60 um further from bank 1 than in top-route-6, and the
  second ECO round's reroute left ``macro_read_data[42]`` on 189 um of Metal5, over the 57.6 fF at which
  the round buffers a memory output, by an estimate that the round made before that reroute.

``scripts/strict_antenna.sh`` on trial 2's final GDS (30 minutes) passed. Its only items are the
partition's own port buffer ``output4181`` in ``u_engine0`` (see :doc:`te-route-3`), and no gate of the
top reads 200 or more, against 327.8 in top-route-6:

.. code-block:: text

   strict_antenna: build/opah_trk/final.gds: 8 items on 2 gate shapes
        200.2  200 to 220   Ant.b_Metal4     (1799.1,66.6;1799.1,67.44;1799.23,67.44;1799.23,66.6)
        200.2  200 to 220   Ant.b_Metal4     (1799.1,65.02;1799.1,65.57;1799.23,65.57;1799.23,65.02)
   strict_antenna: PASS, worst 200.2, 0 gate shapes over 220, 2 between 200 and 220

Checks that passed in signoff-top-9 before it was stopped: lock, design, bench, coverage, mutants,
gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid, routing, antenna, power, ir,
parasitics, slack, corners, constrained, exceptions and sdc. DRC, LVS and the project checks were not
run.

Decision
--------

The flow keeps trial 2's placement of the pin diodes but makes it at global route, on the tree of
top-route-6's placement: only blocks, fixed cells, hard blockages and the diodes already put count as
taken, and the legalization moves the standard cells in the way. On top-route-6's clock-tree database
that put the 940 pin diodes 5.67 um from their places at the median and 8.48 um at most, and moved 579
cells, 6.6 um on average and 27.0 um at most (31 of them clock-tree cells), with no change in the
legalized wire length (commit 65cf196). The release run builds the top with it.
