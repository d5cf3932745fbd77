te-route-3: the partition rebuilt by make with wide tap straps and without repair-buffer chains
===============================================================================================

The partition was built again by ``make tone_engine-closed`` in a new build folder, from synthesis through
its one ECO round, on four threads pinned to cores 11 to 14 (flow of 4648985, RTL of 2fca6d5). Two flow
changes went into it, and sign-off ran on the result (signoff-te-6, then signoff-te-7).

Causes and fixes
----------------

The worst setup path of signoff-te-5 (+0.016 ns) carried 19 ``sg13g2_buf_1`` cells in a row, all within
30 um of each other, 2.2 ns of delay on a path of 52 cells:

.. code-block:: text

   0.1287    8.0967 ^ u_cordic_vector/pair[2].u_stage/rebuffer12450/X (sg13g2_buf_1)
   0.1278    8.2245 ^ u_cordic_vector/pair[2].u_stage/rebuffer12449/X (sg13g2_buf_1)
   ...
   0.0161   slack (MET)   u_cordic_vector/pair[1].u_stage/x_out[5] -> pair[2].u_stage/x_out[4]

Setup repair at global route strung them. Its estimate there read -0.829 ns, about 0.6 ns worse than
extraction, and it stopped at -0.545 ns after inserting 274 buffers, eight chains of 5 to 18 among them.
``remove_buffer_chains`` in ``flow/tone_engine/route.tcl`` now takes out every chain of three or more
repair buffers right after global route, before antenna repair. On te-route-2's global-route database,
placement's estimate then put that path's slack from 0.14 ns to over 0.19 ns. The ECO round repairs
what extraction shows from there.

The three TopMetal1 straps of each rail nearest the west edge are now 14 um wide, for the top's current
density at 125 C (see :doc:`grid-trial-2`).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Runtime
     - Result
   * - synthesis
     - 0:50
     - 33,112 cells (R = 14)
   * - floorplan and grid
     - 0:19
     - no pdngen warning
   * - placement
     - 5:17
     - 60% after detailed placement
   * - clock tree and repair
     - 1:23
     -
   * - global route, repair, chains, antennas
     - 6:14
     - overflow 0; ``buffer chains: 8 chains of 3 or more repair buffers (18 13 12 10 9 7 5 5), 79 buffers``
   * - detailed route
     - 29:42
     - 0 violations
   * - fill, final report, GDS
     - 2:00
     - flow WNS +0.14 ns, hold -0.14 ns before the ECO round
   * - ECO round
     - about 12
     - memory clocks advanced as before, 40 hold buffers, pins swapped on 3 paths, 44 nets rerouted, no
       antenna diode needed; flow WNS +0.19 ns, hold +0.08 ns

Sign-off
--------

``signoff run signoff/tone_engine.toml --record -j 8`` (signoff-te-6, about 40 minutes on cores 0 to 8)
passed every check. The top's gate simulation then showed that the testbench relied on a power-up value
(see :doc:`top-route-6`), and the bench was changed to assert the resets after power-up. The whole run
was made again on the same database with the new bench (signoff-te-7, ``--record -j 6``): it passed every
check with the same timing, 89.98 mW and 18,775 bench cycles against 18,771. Its excerpt is in
``runs/tone_engine/signoff_te7.txt`` and the five worst paths of every mode and corner in
``runs/tone_engine/worst_paths_te7.txt``.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-te-5
     - signoff-te-7
   * - Setup slack, slow corner, every mode
     - +0.016 ns
     - +0.034 ns
   * - Hold slack, fast corner
     - +0.061 ns
     - +0.063 ns
   * - Power on the workload, typical corner
     - 90.0 mW
     - 90.0 mW
   * - Cell area
     - 603,470 um2
     - 602,914 um2
   * - Current density at 1.25 times the workload, against the 125 C limit
     - 0.51 (re-judged)
     - 0.51
   * - Worst gate on the stricter antenna deck
     - 200.2
     - 200.2

Margins
-------

Setup is limited by the vectoring CORDIC's second pipeline stage. The five worst paths all start at
``pair[1].u_stage/x_out[5]`` and end in ``pair[2].u_stage/x_out`` (+0.034 to +0.14 ns), through 48 or 49
cells of adder logic and at most one buffer: two micro-rotations of carry chain and shifter in one cycle.
The flow has no more to remove there. The next step would be a register between the two rotations of a
pair, an RTL change that the freeze excludes without a failing test. Hold is limited by the memories'
input hold times (0.28 ns at the fast corner): the five worst are BIST address and write-data registers
into the phase and loop memories at +0.063 to +0.070 ns, behind the hold buffers that the ECO round adds
with its 0.06 ns margin.

Antennas
--------

``scripts/strict_antenna.sh tone_engine`` (10 minutes) reads one gate over 200 on the stricter deck,
at 200.2: the input of the port buffer ``output4181`` at (1799.1, 65.0) um, on Metal4, on the net from
``u_result_stage/rpt_valid`` to the ``rpt_valid`` port buffer, which has no diode. The router's own
check credits the driving register's diffusion, which the stricter deck does not, so neither its repair
nor the ECO round's (now run with its 30% margin on every net) sees a fault. It is under the 220 that may stand, and
is listed here and in the README.

Other checks on this database: ``scripts/check_floorplan.sh tone_engine`` passes (four chains of 947 or
948 flops), and ``scripts/current_density.py tone_engine`` passes at 0.506 of the 125 C budget on
signoff-te-7's map (Metal1 followpins, 0.046 mA in a 0.26 um pin).
