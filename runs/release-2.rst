release-2: release 1.0, make signoff from a clean checkout of 5369ae8 with the release bars
============================================================================================

``make signoff SIGNOFF_ARGS="--release -j 8" CPUS=7-10`` ran in a fresh clone of commit 5369ae8 (release
1.0) with an empty build folder, from 17:47 to 20:02 (2 hours 15 minutes), beside other runs of the
day on other cores. It built both levels from synthesis to GDS with their ECO rounds and hand-off views,
ran the sign-off command with ``--release`` at each level on those databases (the partition's beside the
top's build, the top's after it), and then the project's checks. ``make`` ended with exit 0. After it,
``make handoff-readback`` ran in the same clone on the same views. The tool lines are in
``runs/tone_engine/signoff_release2.txt`` and ``runs/opah_trk/signoff_release2.txt``.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Figures
   * - ``tone_engine``
     - SIGNOFF PASS with the release bars, 30 checks passed; not applicable: frozen, rebuilt, levels and
       faults (nothing is frozen, no view is committed, no block below it, no fault listed); record 19 of
       19 within 2%
     - setup +0.034 ns, hold +0.063 ns, 89.98 mW, cell area 602,914 um2, wire length 1.6078 m, IR 0.047%
       (VSS) and 0.041% (VDD), DRC 0; every figure equal to signoff-te-7's
   * - ``opah_trk``
     - SIGNOFF PASS with the release bars, 31 checks passed; not applicable: frozen, rebuilt and faults;
       levels passed on the partition's run above; goals passed (die 12,288,749 um2, at most 12,300,000);
       record 20 of 20 within 2% of top-route-8's figures
     - setup +0.180 ns, hold +0.058 ns, 391.5 mW, cell area 222,661 um2, wire length 1.6445 m, IR 0.368%
       (VDD) and 0.354% (VSS) at the workload, DRC 0

``signoff/pending`` is empty, as the release bars require.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result on the release's databases
   * - ``make check-floorplan``
     - pass at both levels: partition placed at 60.1% utilization; top at 58.9%, channels 40.88 um,
       ingress strip 39.84 um, strip beside the notch 120.2 um, four west taps and one south tap a rail
   * - ``make checks``: four-state
     - pass on the RTL and on both final netlists (no control output unknown after reset)
   * - ``make checks``: BIST fault
     - pass on the RTL and the final netlists, five cases each (no fault, two partition word memories, a
       fit memory, frame-buffer bank 3)
   * - ``make checks``: scan shift
     - pass: 256 bits through each of the partition's four chains (947 to 948 flops) and the top's five
       (4,148, 4,148, 4,148, 4,153 and 92 flops), none wrong, none unknown
   * - ``make strict-antenna``
     - pass at both levels: no gate over 220, worst 200.2 (partition) and 214.4 (top); the items from 200
       to 220 are listed below
   * - ``make macro-clocks``
     - pass: every memory clocked ahead of its capture registers, by 28 ps (partition memories) to 309 ps
       (frame buffers)
   * - ``make flat-timing``
     - pass in every mode: setup +0.190 ns (inside ``u_engine2``'s vectoring CORDIC, slow corner), hold
       +0.053 ns (fast corner), boundary hold +0.082 ns
   * - ``make current-density`` (125 C limit, 1.25 times the workload)
     - pass: partition 0.506 of the limit, top 0.631; static drop at 1.25 times the workload 0.052% and
       0.059% in the partition, 0.461% (VDD) and 0.442% (VSS) at the top
   * - ``make handoff`` (notched LEF check)
     - pass: OVERLAP polygon on the notched outline, obstructions over the L only, 86 tone-update pins on
       each inner edge of the notch, 477 pins, 0 problems
   * - ``make handoff-readback``
     - pass: nine sessions (views at each corner and both levels' SDC of each mode), 0 problems; not
       checked: the GDS, the LEF shapes against the GDS, the Liberty arcs' values and timing under the SDC

Supply taps of the top at 1.25 times the workload (``runs/opah_trk/current_density_release2.txt``): the
four west taps carry 95.1 to 101.3 mA (VDD) and 96.5 to 102.2 mA (VSS), the south tap 16.3 mA (VDD) and
12.8 mA (VSS), 407.9 mA a rail in all. The maps of both rails at both levels, titled with this run, are
in ``runs/tone_engine/`` and ``runs/opah_trk/``, and the routed pictures ``runs/opah_trk_routed.png``
and ``runs/tone_engine_routed.png`` were drawn from release-2's databases at first and later by ``make
pictures`` from release-3's, whose figures are the same.

Stricter antenna deck: items from 200 to 220
--------------------------------------------

.. code-block:: text

   strict_antenna: build/opah_trk/final.gds: 32 items on 8 gate shapes
        214.4  200 to 220   Ant.b_Metal5     (2933.27,828.91;2933.27,829.47;2933.4,829.47;2933.4,828.91)
        214.4  200 to 220   Ant.b_Metal5     (2933.27,830.51;2933.27,831.495;2933.4,831.495;2933.4,830.51)
        214.4  200 to 220   Ant.b_Metal5     (2933.27,665.915;2933.27,666.9;2933.4,666.9;2933.4,665.915)
        214.4  200 to 220   Ant.b_Metal5     (2933.27,667.94;2933.27,668.5;2933.4,668.5;2933.4,667.94)
        201.1  200 to 220   Ant.b_Metal2     (1892.905,1355.3;1892.905,1356.3;1893.035,1356.3;1893.035,1355.3)
        201.1  200 to 220   Ant.b_Metal2     (1892.02,1353.83;1892.02,1354.57;1892.15,1354.57;1892.15,1353.83)
        200.2  200 to 220   Ant.b_Metal4     (1799.1,66.6;1799.1,67.44;1799.23,67.44;1799.23,66.6)
        200.2  200 to 220   Ant.b_Metal4     (1799.1,65.02;1799.1,65.57;1799.23,65.57;1799.23,65.02)
   strict_antenna: PASS, worst 214.4, 0 gate shapes over 220, 8 between 200 and 220

- 214.4 on Metal5: inside frame-buffer memories ``g_bank[2]`` and ``g_bank[3]``, 6 um from their
  ``B_BIST_ADDR[1]`` and ``[0]`` pins, as in top-route-8; by place the likely net is the BIST address bit
  that one buffer drives into ``B_BIST_ADDR[1]`` of both memories over 349 um of Metal5 with no diode. The
  router's check and sign-off's credit its driver's diffusion.
- 201.1 on Metal2: input A1 of the write-data mux ``u_frame_buffers/_0848_``, on ``write_data[61]`` from
  ``u_buffer_control``, with 605 um of Metal2 and no diode; the same credit applies. top-route-8 had no
  item here and instead 200.1 at ``u_tone_merge/hold6811``.
- 200.2 on Metal4: inside partition ``u_engine0``, at its port buffer ``output4181`` (see te-route-3).

The partition's own GDS reads 200.2 at the same buffer and nothing else from 200 up.

What differed
-------------

- The partition reproduced te-route-3 and signoff-te-7 to the last figure, and its timing views are
  byte for byte the same as those of the development build.
- The top did not reproduce top-route-8 exactly. Placement gave the same
  database bytes, and the clock-tree stage's log gives the same figures, but its database differs, and
  detailed routing differed from its first iteration on the same route guides (6,498 against 6,529
  violations). The cause was not found in this run; top-route-8 was built from top-route-6's clock-tree
  database, made by the same flow earlier in the day. The ECO rounds then placed 41 hold buffers and 58
  guard diodes (42 and 54 in top-route-8). Setup moved from +0.198 to +0.180 ns (the same drain to buffer
  control path), hold from +0.045 to +0.058 ns, cell area by 23 um2, and all within the record's 2%.
- Against the README's figures before this release (top-route-6, signoff-top-8): top setup +0.318 to
  +0.180 ns, now limited by the drain-to-buffer-control path rather than the ``res_ready`` input budget;
  hold +0.064 to +0.058 ns; cell area 227,337 to 222,661 um2 (fewer redundant diodes); current density
  0.64 to 0.631; the stricter deck's worst top gate 327.8 to 214.4. The partition's figures are unchanged.
