top-route-6: the top rebuilt by make at the frozen outline
==========================================================

The top was built by ``make opah_trk-closed`` in a new build folder, from synthesis through its two ECO
rounds, on the partition views that ``make`` wrote from te-route-3 (one corner a session), on four threads
pinned to cores 11 to 14 (flow of 4648985 with the ECO round of cf659a4, RTL of 2fca6d5). It carries the
west TopMetal1 bus of :doc:`grid-trial-2`, pins placed inside the outline, and the ECO round's antenna
protection. Its whole sign-off runs are signoff-top-6 (gate simulation failed), signoff-top-7 (run beside the
partition's, see below) and signoff-top-8.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Runtime
     - Result
   * - synthesis, floorplan and grid
     - about 1
     - no pdngen warning, outline 3298.32 x 3725.76 um as locked
   * - placement
     - 3:25
     - 58.9% utilization
   * - clock tree and repair
     - 0:37
     - four ribs balanced to within 0.29 ns of the mean register arrival before repair
   * - global route, antennas
     - 1:58
     - overflow 0 (Metal2 15.8%, Metal3 10.2%); 444 diodes at partition inputs and 498 at gates that
       the partitions drive
   * - detailed route
     - 25:18
     - 0 violations
   * - fill, final report, GDS
     - 2:25
     - flow WNS +0.39 ns, hold -0.001 ns
   * - ECO round 1
     - about 15
     - 1 net split, 37 hold buffers, 607 guard diodes, 42 antenna diodes, 581 nets rerouted
   * - ECO round 2
     - about 15
     - 1 net split, 4 hold buffers, 503 guard diodes, 18 antenna diodes, 435 nets rerouted; flow WNS
       +0.46 ns, hold +0.06 ns

Gate simulation
---------------

The first whole run (signoff-top-6) failed one check, the gate simulation of the final netlist:

.. code-block:: text

   FAIL  gatesim      19 of 22 items passed, 337 s
         fail final/test=host_slots: fails from seed1, seed2: BENCH FAIL: 2 errors, first: register 0xbc10
         reads 0x0000d4f2, expected 0x00000000 (mask 0x0000ffff)

Register 0xbc10 is ``REPEAT_DROPS`` of lane 2 and 0xbc14 its ``TIMEOUTS``, both read-only counters that
reset clears and that sit behind clock gates which stay off during reset. They read their power-up
values. Each partition feeds its asynchronous resets from ``reset_retimed``, a register without a reset
of its own. The testbench drove ``rst_n`` low from time zero, so where ``reset_retimed`` powered up at 0
the partition's reset never fell. The cell models apply an asynchronous reset on its falling edge, and a
register whose clock is gated off never saw it. Silicon applies the reset by level, so the design is not
at fault, but the bench depended on a power-up value. Which register powered up at 0 depends on the seed
and the netlist's order, so signoff-top-5 had passed by chance.

The bench now starts with both resets high and asserts them after four clock cycles (7960699). A
partial run on the same databases (``--only bench,gatesim``) then passed 22 of 22, and both levels'
whole runs were made again with it: signoff-te-7 on te-route-3's database and signoff-top-7 here.

signoff-top-7 ran at the same time as signoff-te-7, which empties the partition's sign-off folder when
it starts. The top's ``levels`` check then found no run that had judged the partition's GDS, and with it
LVS could not take the partition as clean and DRC checked inside it, including the kit's memories:

.. code-block:: text

   FAIL  drc     rule/metal1_pin_Offgrid: 4096 of '3.1 metal1_pin_Offgrid ...' at (1803.05, 3594.36) in opah_trk ...
   FAIL  lvs     error inside/tone_engine: nothing shows that this macro is clean ...
   FAIL  levels  tone_engine: no run of its own has judged this GDS

The off-grid Metal1 pin shapes lie inside ``u_fit_memory``'s macro in ``u_engine0`` (the kit's GDS,
1 nm off the 5 nm grid), which the partition's own run keeps as a black box. Every other check passed.
The whole run was made again once signoff-te-7 had finished (signoff-top-8).

Sign-off
--------

``signoff run signoff/opah_trk.toml --record -j 10`` (signoff-top-8, about 50 minutes) passed every check, 30 of them. The excerpt is in
``runs/opah_trk/signoff_top8.txt`` and the five worst paths of every mode and corner in
``runs/opah_trk/worst_paths_top8.txt``.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-top-5
     - signoff-top-8
   * - Setup slack, slow corner, every mode
     - +0.402 ns
     - +0.318 ns
   * - Hold slack, fast corner
     - +0.060 ns
     - +0.064 ns
   * - Static IR drop at the workload (worst rail)
     - 0.57%
     - 0.37%
   * - Current density at 1.25 times the workload, against the 125 C limit
     - 1.16 (fails)
     - 0.64
   * - Power on the workload, typical corner
     - 391.6 mW
     - 391.6 mW
   * - Cell area
     - 216,420 um2
     - 227,340 um2
   * - Worst gate on the stricter antenna deck
     - 385.5
     - 327.8

Margins
-------

Setup at the top is limited by the result stream's ``res_ready`` input, whose 4.2 ns budget leaves
+0.318 ns into the drain's queue registers, 0 cells after the input buffer: the five worst paths all end
in ``u_result_drain/queue_entry``. The next register-to-register path is further back. To gain margin
there the queue registers would be placed nearer the ``res_ready`` pin, or the port's fanout split by
the flow, without touching the RTL. Hold is limited by the ECO rounds' 0.06 ns hold margin: the worst are
register to register in the tone merge and frame-buffer write data into the memories (+0.064 to
+0.072 ns). Inside the partitions, flat timing puts the worst setup path (+0.190 ns) in ``u_engine2``'s
vectoring CORDIC, the same path that limits the partition alone (see :doc:`te-route-3`).

Project checks on these databases
---------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-floorplan`` (top)
     - passes: 58.9% utilization, channels 40.88 um, strip 120.2 um, 4 west and 1 south taps a rail,
       five chains
   * - ``make flat-timing``
     - passes: setup +0.190 ns (inside ``u_engine2``, slow corner), hold +0.065 ns (inside ``u_engine2``,
       fast corner), boundary hold +0.074 ns, every mode
   * - ``make macro-clocks``
     - passes: frame buffers 118 to 302 ps ahead of their capture registers, partition memories 28 ps or
       more ahead
   * - ``make current-density`` (125 C limit)
     - passes: worst 0.640 of the 125 C budget (a VSS Metal1 followpin at (2043.7, 960.0) um). The
       partition's 14 um pin under a tap strap reads 0.61 (1.16 at 4 um in signoff-top-5's map), and the
       drop at 1.25 times the workload is 0.46% (VDD) and 0.40% (VSS). Each west tap carries 95 to 102 mA
       a rail at 1.25 times the workload and the south tap 13 to 16 mA.
   * - ``make strict-antenna`` (stricter copy of the kit's deck)
     - fails: worst 327.8, three gates over 220 (see below)
   * - ``make checks`` on the final netlists
     - pass: four-state (no control output unknown after reset), BIST fault (five cases, each fault sets
       exactly its bit and the bits stay set) and scan shift (256 bits through every chain, none wrong)
       on the RTL and on both levels' final netlists
   * - ``make handoff`` and ``make handoff-readback``
     - pass: notched LEF checked (no shape in the notch, 86 tone pins on each inner edge), every view
       read back in OpenROAD

Antennas
--------

``scripts/strict_antenna.sh opah_trk`` (32 minutes on one core) no longer reads the 385.5 of
top-route-5 at ``u_tone_merge/hold6579``, but it finds three other gates over 220, all inputs of APB
read-data gates in ``u_apb_bridge_core`` beside the east edge of ``u_engine2``:

.. code-block:: text

   327.8  Ant.b_Metal4  (1869.35, 1062.78)  u_apb_bridge_core/_0570_ A2, net cfg_rdata[92] from u_engine2
   305.7  Ant.b_Metal4  (1866.95, 1074.22)  u_apb_bridge_core/_0815_ A2, net cfg_rdata[69] from u_engine2
   260.6  Ant.b_Metal4  (1869.63, 1087.42)  u_apb_bridge_core/_0783_ B1, net cfg_rdata[72] from u_engine2
   201.3  Ant.b_Metal2  (1912.66, 3311.87)  u_tone_merge/tone_word[30] D, behind hold buffer hold6770
   201.0  Ant.b_Metal2  (1884.34, 3523.55)  u_tone_merge/tone_word[16] D, net upd_word[16] from u_engine0
   200.2  Ant.b_Metal4  (1799.1, 65.0)      inside the partitions, port buffer output4181 (see te-route-3)

The two gates at 201 are register inputs at the end of a Metal2 run of about 200 times their gate area:
``tone_word[30]`` behind the hold buffer ``hold6770``, on a net with no diode, and ``tone_word[16]`` on a
partition output net whose nearest diode is 15.2 um away. The router's check, which credits the driving
cell's diffusion, passes both, so no repair was made; the stricter deck gives no such credit. The partition's 200.2 is explained in :doc:`te-route-3`.

Each of the three nets over 220 carries diodes, but the nearest lies 13.5 to 19 um from the gate: the guard
diode is placed at the gate's corner and legalized in the dense read-data logic, and the stricter deck
credits it only where it joins the net on the gate's own metal. ``protect_block_nets`` measures its 5 um
reach from the gate's pin, so it added a second diode in the second round at the same place (503 of
them). The fix that remains is to give the partition's abstract the antenna values of its pins, so that
the router's own repair, which puts its diodes beside the gate, sees these nets. This is open.
