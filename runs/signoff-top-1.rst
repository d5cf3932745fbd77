signoff-top-1: the top's first whole sign-off run
=================================================

The whole run on top-route-1's ECO database (``signoff run signoff/opah_trk.toml --record``, 44 minutes on
eight cores, 25 of them in DRC) passed 20 checks, among them bench, coverage, mutants, gatesim, power,
grid, routing, placement, LVS and setup in every mode (+0.073 ns at the slow corner), and failed ten. The
partition's layout was taken as checked from signoff-te-4. The excerpt is in
``runs/opah_trk/signoff_top1.txt``.

.. list-table::
   :header-rows: 1

   * - Check
     - Miss
     - Cause and what follows
   * - structure
     - 8 constant outputs, 3 unread inputs
     - the interface fixes them (the lane number in ``tone_index``, the byte address, ``apb_penable``);
       listed under ``[[allow]]`` with their reasons
   * - crossings
     - 11 crossings without an entry
     - the handshake synchronizers, the two reset synchronizers and the held request and response;
       entries added, and ``--only crossings`` on this database then passed 9 of 9
   * - equiv, rtl
     - ``u_engine0/scan_in[0..3]`` differ from the synthesized netlist and the RTL
     - the top's scan segment ran ahead of the partitions, so the partition's scan inputs were driven by
       a top flop; the flow now stitches the segment after the partitions
   * - rtl
     - ``u_apb_bridge_core.acknowledge`` and ``busy`` unpaired
     - synthesis recoded the bridge's 2-bit state to one-hot and the comparison could not pair the
       handshake flops; synthesis now keeps every ``state`` register's encoding (``flow/opah_trk/synth.tcl``)
   * - drc
     - 40 TopMetal2 shapes off the 5 nm grid
     - the south taps sat at fractions of the arm's width (2374.789 um); they are now rounded to whole
       microns
   * - clocks
     - port skew 0.631 ns on ``mbist_done`` (0.5 allowed), clock slew 276 ps on ``tone_word[7]`` (150)
     - the tree delayed the BIST controller's clock gate by 18 buffers to balance it; a register hung
       straight on a 1.5 mm branch net. ``advance_clock_gates`` and ``buffer_branch_sinks`` now follow the tree
   * - slack
     - hold -0.004 ns at the fast corner, ``smp_valid[3]`` to the ingress register
     - the ECO's hold margin left it; to be repaired by the next ECO round
   * - electrical
     - 3 frame buffer read registers driving 325 fF (300 allowed); ``scan_in[2]`` meets logic without a buffer
     - the ECO's repair_design margin is raised from 10 to 25%; the port buffer goes with the new chain order
   * - antenna
     - ``upd_word[82]`` on Metal2, ratio 516 against 200
     - the ECO buffered the partition output, which left the net beyond the buffer without the hook's
       diode; the round's own antenna check did not report it
   * - ir
     - 1.61% on VDD and 1.63% on VSS against 0.96%, worst in the ingress strip beside ``u_engine3``
     - five taps a rail each feed one 10 um TopMetal2 strap, and even the cells beside a tap see 8 mV;
       the grid needs wider straps and taps that spread over several straps, judged at the floorplan

The current density script on this run's current maps (``make current-density``) found 121 Metal1 items of
VSS over 70% of the limit at 1.25 times the workload, worst 1.44 times beside the south VSS tap at (2367,
60) um, and TopMetal2 at 0.91 of it at the west taps (``runs/opah_trk/current_density_top1.txt``, maps in
``runs/opah_trk/``). Both follow from the same tap structure as the IR drop. The partition's own maps
passed with a worst ratio of 0.25 (``runs/tone_engine/current_density.txt``).

The top was rebuilt from synthesis with all of these changes except the grid, as top-route-2.
