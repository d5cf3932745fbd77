top-route-1: the top to GDS, with one ECO round
================================================

The top was rebuilt from placement with the clock fixes of top-cts-4, a capacitance margin of 30% and a
slew margin of 40% in repair (the BIST broadcast and the drain's word index had come out up to 30% over
their limits after a first route), and a global-route hook (``flow/opah_trk/route.tcl``). Before global
routing the hook moves the ports onto their tracks, since the router stops with DRT-0416 on pin shapes
between tracks, and puts an ``sg13g2_antennanp`` beside every partition input and beside every gate that
a partition output drives, because the partition's abstract carries no antenna values. It also derates
Metal2 to Metal4 less than the partition does, since the first trial route overflowed in the ingress
strip at the partition's derates (that trial was made before the ribs of top-cts-4 took most of the
strip's hold buffers away). The stock final report stopped with ODB-1111 on the obstructions that the
database places over the notch, and ``flow/opah_trk/final.tcl`` keeps them.

.. code-block:: text

   antenna diodes: 444 at tone_engine inputs, 498 at gates that it drives
   [INFO GRT-0012] Found 218 antenna violations.
   [INFO GRT-0302] Inserted 231 jumpers for 215 nets.
   [INFO GRT-0015] Inserted 12 diodes.
   [INFO GRT-0012] Found 0 antenna violations.
   Total           2821849        223267            7.91%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 0.

Global routing took 1:37 and found no overflow; detailed routing took 13:33 and ended with no violation.
The flow's final report, with OpenRCX parasitics, read setup +0.07 ns register to register, no slew or
capacitance violation, and 63 hold violations. ``make opah_trk-closed`` then ran one ECO round from
sign-off's parasitics: a buffer beside each of 430 block outputs loaded over 57.6 fF (most are the
partitions' outputs, whose long nets the same rule catches as the memories'), a buffer in front of 90
block input nets whose slew was over 0.536 ns, repair_design with a 10% margin, 126 hold buffers and an
incremental route of 650 nets with two antenna rounds. The flow then read setup +0.11 ns and no hold,
slew or capacitance violation. Its whole sign-off run is signoff-top-1.

.. list-table::
   :header-rows: 1

   * - Figure (flow's final report, slow corner)
     - routed
     - after the ECO round
   * - Setup WNS
     - +0.07 ns
     - +0.11 ns
   * - Hold violations
     - 63
     - 0
   * - Slew and capacitance violations
     - 0 and 0
     - 0 and 0
   * - Antenna diodes
     - 954
     - 960

A flat timing run over the routed netlist before the ECO (``make flat-timing``, the top's and the
partition's netlists and SPEF, four partition copies, both corners, three modes; 451 s) read setup +0.07
ns and hold -0.199 ns at the slow corner and -0.108 ns at the fast one, with 15 and 20 endpoints failing,
the worst across the boundary from ``u_engine2``'s BIST fail bits to the BIST status register
(``runs/opah_trk/flat_timing_base.txt``). Inside a partition it read hold +0.045 ns at the fast corner, a
few picoseconds above the partition's own +0.036 ns. The run on the ECO database was not made.
