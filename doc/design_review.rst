Design review
=============

The plan was reviewed before design work against the requirements alone, by working concrete cases through
it. Every fault that was shown with a failing case is listed below with its fix and the test or run that
covers it. A second review of the fixed plan added cases R1 to R6, cases C1 and C2 came from the
closure of the physical design, cases E1 to E5 from the review of release 1.2's plan, cases F1 to F5
from the review of release 1.3's plan, F6 to F13 from 1.3's development build and its first release run, and F14 from a core reset test after
release 1.3. Bench runs are selected with ``+test=NAME`` on the top-level testbench,
and model tests are in ``model/tests``. Every bench run passes on the RTL and the final netlists in the
sign-off runs signoff-te-7 and signoff-top-8 and in the release run release-2, and every model test in CI. Cycle figures are at R = 14.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A retune reaches the notch 26 cycles into the tone's interval, so the synthesizer runs the new word for
       230 cycles while the NCO advances by the old one, and the demodulated point turns away from the fit.
     - high
     - The synthesizer applies a word from the start of the tone's next sample interval, and the NCO writes
       back the phase read plus the word read at every slot.
     - ``+test=retune``, ``model/tests/test_engine.py::test_loop_retunes_in_large_steps_and_stays_coherent``
   * - 2
     - A host read of a tone that never has a slot holds ``apb_pready`` low for ever. A host write in an idle
       cycle is overwritten by the tone's write-back still in flight.
     - high
     - Host accesses use only the tone's own slot and end with ``cfg_error`` 513 cycles after ``cfg_req``
       without one. Idle cycles are not used, and no sample is dropped for a host access.
     - ``+test=host_absent``, ``+test=host_slots``, ``model/tests/test_engine.py::test_absent_tone_times_out``
   * - 3
     - ``presetn`` alone makes a stale acknowledge answer the next access. ``rst_n`` alone stalls APB
       accesses into logic held in reset.
     - high
     - A four-phase level handshake with a busy level (R5). ``presetn`` does not drop a request that the core
       has taken, so it finishes and the next access waits for it. A core-ready flag, cleared by the core
       reset, makes the bridge answer at once with ``apb_pslverr``.
     - ``+test=apb_reset``, ``+test=core_reset``
   * - 4
     - The 50 um strip beside the notch needs about 240 vertical wires for P0 and P1 and has 229 tracks.
     - high
     - The strip is 120 um wide. Partition pins toward the top logic sit in the lowest 150 um of the east
       edge (180 um up to release 1.0, which put P1's highest such pin 17 um above the notch's bottom edge),
       so only P0's connections use the strip, and configuration, BIST, frame and test inputs are
       broadcast.
     - Top global route without overflow (top-route-6: 0 overflow, Metal2 at 15.8%), ``make check-floorplan``
       (pin sides and strip width), which passes on the placed top (top-route-6).
   * - 5
     - The PI stage needs the old tone word and the phase stage needs the reference angle and scale, but
       the memory ports are busy with other tones then.
     - medium
     - The tone word and scale travel with the sample, the vectoring CORDIC starts at minus the reference
       angle, and the reference model fixes the loop form and every memory word.
     - ``+test=workload`` (every update and result against the model), the 2,000 arithmetic vectors checked
       at the start of every bench run
   * - 6
     - An asynchronous ``rst_n`` lands in a macro's setup window and writes an undefined word.
     - medium
     - Registers that drive macro inputs have no asynchronous reset and clear their enables from the
       synchronized reset. A core reset keeps per-tone memory except the write-backs in flight.
     - ``+test=core_reset``,
       ``model/tests/test_engine.py::test_core_reset_keeps_memory_but_loses_inflight_writes``
   * - 7
     - At the shortest frame a drain that starts at the next ``frame_start`` has no slack, so one stall cycle
       drops a frame.
     - medium
     - The drain starts 6 cycles after its buffer closes, 287 cycles after ``frame_start``, which leaves a
       cumulative stall allowance of 741 cycles.
     - ``+test=drain_stall`` and ``model/tests/test_top.py::test_stall_allowance_at_shortest_frame``, which
       both find that 741 stall cycles keep every frame and 742 drop one.
   * - 8
     - ``mbist`` held only ``mbist_en``, the partition had no BIST mode input to hold, and ``bist_en``
       changed while functional enables were high.
     - medium
     - The mode table holds every test input at both levels. ``bist_en`` is registered in each partition,
       functional enables are held low while it or its registered copy is high, BIST clock pins are tied to
       the clock pins, and the controller idles on each side of a change.
     - Sign-off timing in ``func``, ``shift`` and ``mbist`` at both levels (signoff-te-7 and signoff-top-8),
       ``+test=bist`` in the gate simulation of both levels (signoff-te-7 and signoff-top-8).
   * - 9
     - Four 512x32 macros rotated to face west need 2.74 mm in an arm 1.87 mm tall.
     - medium
     - Two face-to-face pairs (R0 over MX) around 80 um register channels form one 1,039 um column at the
       east side of the arm, channel mouths west.
     - ``make check-floorplan`` (macro orientation and pin-edge facing), which passes on the placed top
       (top-route-6), and the top's global route without overflow (top-route-6).
   * - 10
     - A host tone word replaces the write-back, but ``upd_word`` still carries the loop's word.
     - low
     - In a slot where the host writes the word, ``upd_word`` carries the host's word, with or without a
       valid sample.
     - ``+test=retune`` (host retune in mid-traffic),
       ``model/tests/test_engine.py::test_host_word_reaches_synthesizer_and_nco`` and
       ``test_host_word_write_on_invalid_slot_sends_update``
   * - 11
     - The March test's addresses 256 to 511 alias onto words 0 to 255 of the partition macros, and every
       partition fail bit sets on a good die.
     - low
     - A partition ignores BIST accesses with ``bist_addr[8]`` set.
     - ``+test=bist`` (a pass on good memories), ``scripts/bist_fault.sh`` (a fault forced into one macro of
       each kind sets exactly its bit)
   * - R1
     - A tone without samples never reports, so its frame never completes and the stream stops.
     - high
     - Every tone has a slot every 256 cycles, a slot without a sample reports the absent marker, and a
       buffer closes 320 cycles after its ``frame_start`` at the latest.
     - ``+test=absent_tone``, ``model/tests/test_engine.py::test_one_report_per_tone_per_frame``
   * - R2
     - A missing or dropped sample skips the tone's phase advance, and the NCO falls behind the synthesizer.
     - high
     - Every slot advances the phase, valid or not, and host accesses never drop a sample.
     - ``+test=retune``, ``model/tests/test_engine.py::test_missing_samples_keep_phase``
   * - R3
     - A host fit write as two 32-bit halves leaves a half-written fit, or removes the visit's fit read.
     - medium
     - The low half goes to ``FIT_LOW`` and the high half commits one 64-bit word in the tone's slot,
       passed to the visit as if read.
     - ``+test=fit_write``, ``model/tests/test_engine.py::test_host_fit_write_reaches_the_same_visit``
   * - R4
     - An asynchronous ``rst_n`` assertion changes a macro address while its enable is high.
     - medium
     - The core reset synchronizer asserts and releases on ``clk`` edges, and macro enables clear
       synchronously from it.
     - ``+test=core_reset``
   * - R5
     - One sequence bit cannot tell an old acknowledge from a new one after two ``presetn`` pulses.
     - high
     - Four-phase level handshake with a busy level. The ``pclk`` side raises a new request only while
       request, busy and acknowledge are low, and ``presetn`` does not drop a request the core has taken.
     - ``+test=apb_reset``
   * - R6
     - At the shortest frame a stall is never made up, so separate stalls add toward a dropped frame.
     - medium
     - The drain has no idle cycle while ``res_ready`` is high, and the specification gives the allowance
       as cumulative.
     - ``+test=drain_stall`` (repeated stalls),
       ``model/tests/test_top.py::test_stall_allowance_is_cumulative`` (three stalls adding up to the
       allowance lose nothing, one cycle more drops one frame), and ``make long-drain`` (``+test=long_drain``
       on the RTL, outside sign-off's bench check), in which 1,000 shortest frames with 741 stall cycles
       spread over the first 500 lose no frame (run long-drain-1).
   * - C1
     - Held to the process specification's 105 C ratings, the supply grid passed the current-density limit.
       Derated to 125 C (a factor of 0.500 by Black's equation), the partition's TopMetal1 pin under each
       west tap strap read 1.16 of the budget in the top's current map (signoff-top-5).
     - high
     - The three TopMetal1 straps of each rail nearest the partition's west edge are 14 um wide, the top
       has an 11 um TopMetal1 bus for each rail along the west strip, and every via stack down to Metal1
       stays ten cuts wide.
     - ``make current-density`` at the 125 C limit on signoff-te-7 (0.51) and signoff-top-8 (0.64), and
       on release-2 (0.506 and 0.631); trials in grid-trial-2
   * - C2
     - Hold buffers that the ECO rounds put on nets from a partition's outputs had no diode of their own,
       and the partition's abstract hides the metal inside it. A stricter copy of the kit's antenna deck
       read 385.5 at one such buffer's input (``u_tone_merge/hold6579``, top-route-5).
     - high
     - After the last repair of every ECO round, each gate that a partition output drives and each partition
       pin gets a diode where it has none near (20 um at a pin, 40 um at a gate), and the round's antenna
       repair runs with its 30% margin on every net. top-route-6 still read three gates over 220 on
       ``cfg_rdata`` nets from ``u_engine2``, whose nearest diodes lay 13 to 19 um from the gate and joined only on
       Metal5, with up to 391 um of the partition's Metal4 on the net. The flow now also fixes a diode beside
       every partition pin at global route (5.7 um from its place at the median, 8.5 um at most), moving
       the cells in its way.
     - ``make strict-antenna`` on release-2, the release run of release 1.0: no gate over 220 at either
       level, worst 200.2 in the partition and 214.4 at the top (inside two frame-buffer memories on a
       BIST address net), each item from 200 to 220 listed in ``runs/release-2.rst``; top-route-6 read
       327.8 before the pin diodes. release-3 read the same. An antenna round after the ECO rounds, on
       trial in release-4, cleared those gates but left a moved net at 530 on the kit's rule, and is not
       part of ``make``.
   * - E1
     - The router of a metal-only change also moves neighbouring wires and clock trunks, which the
       ``frozen`` check's clock-tree item does not see, and the counter's register path
       ``frames_dropped[12]`` to ``frames_dropped[15]`` has +0.009 ns of hold in flat timing.
     - high
     - The ECO routes the changed nets in a scratch database in which every other net is special wiring,
       and copies only their wiring into 1.1's database. The changed nets keep 1.0 um clear of the long
       runs of the nets on setup paths within 0.5 ns.
     - sign-off's ``frozen`` check and ``nets_rerouted`` goal on ``signoff/opah_trk_eco.toml``, flat
       timing before and after (run eco-1)
   * - E2
     - A second build of the top's testbench would take CI past 20 minutes.
     - medium
     - The patched copy's bench takes 1.1's place in CI, and ``make signoff`` still runs 1.1's top.
     - CI's time in run eco-1
   * - E3
     - The decode taps sit beside the top's worst setup path (``cfg_addr[2]`` to ``response_rdata[6]``).
     - high
     - The clear is decoded from the error logic's index terms, the access-and-write term and index 5,
       none of which the paths to ``response_rdata[6]`` or ``[3]`` use, and the added load of each tapped
       net is stated.
     - ``eco/tap_loads.tcl`` of release 1.2's commit (a407636) and both paths read before and after (run eco-1)
   * - E4
     - One build folder for 1.1 and the ECO would mix their sign-off, digests and views.
     - medium
     - The ECO has its own folder, ``build/opah_trk_eco``, and its own sign-off configuration. make holds
       the rebuilt 1.1 to release 1.1's digests before the ECO starts.
     - ``make eco-base-check``, shown stopping on a build that differs (run eco-1)
   * - E5
     - A saturated ``FRAMES_DROPPED`` needs 67 million cycles, beyond the bench's time.
     - medium
     - The clear at saturation is tested in a separate RTL run, and ``SLOT_ERRORS`` saturation (255
       breaks) in the bench.
     - ``make long-clear`` and ``+test=slot_clear``
   * - F1
     - Folding 1.2 into ``rtl/`` and ``tb/`` would leave CI and ``make`` applying 1.2's patches to RTL that
       already holds them, and ``signoff/opah_trk.toml``'s bench has no ``clears`` run.
     - high
     - One commit folds the patches, adds ``+test=clears`` to ``designs/opah_trk.json``, and points CI,
       ``make`` and ``make long-clear`` at ``rtl/``.
     - CI's record of ``signoff_opah_trk`` with ``clears`` among its bench runs
   * - F2
     - A project ``tb/pending`` copied whole from the lock holds ``*``, so every failing CI item would end
       SIGNOFF OPEN with exit 0 and land.
     - high
     - The project's list starts empty, and each row names one item with its reason.
     - a CI run on a clone with a deliberately failing bench item, seen to fail
   * - F3
     - The partition of the antenna fix (memory-pin diodes from 150 um, rc-2) reads hold +0.038 ns, under
       the partition's bar of +0.046 ns, and the top is built on its views.
     - high
     - The partition takes a second ECO round from the first round's extracted parasitics, and its hold
       is recovered before the top uses its views.
     - the partition's sign-off in the release run
   * - F4
     - A bar that sign-off cannot judge (flat timing, register clock skew, current density, the stricter
       antenna deck) or that a team could list away.
     - medium
     - Bounded goals in each level's configuration where sign-off has the figure (setup, hold, power), the
       project's own checks elsewhere, and no bar eased. A bar missed after three well-founded attempts is
       listed in ``tb/pending`` with its best figure.
     - sign-off's ``goals`` check; ``make flat-timing``, ``make register-clocks``, ``make current-density``
       and ``make strict-antenna`` in the release run
   * - F5
     - The release bars leave out the kit's extra DRC rules on a design over 10,000 cells, and both levels'
       layouts are new.
     - medium
     - ``make full-deck`` runs on the release build's GDS of the partition and of the top.
     - the full-deck runs beside the release run
   * - F6
     - The partition's sign-off constraints drive every input from ``sg13g2_buf_2``, the clock too, and
       ``write_timing_model`` counts that driver into every arc of the views, where the top drives the
       port itself. ``set_drive 0``, which the view script used to drop it, does not remove a driving cell.
       The views put the partition's registers 0.487 ns late at the slow corner and 0.152 ns at the fast,
       and the top's tree was balanced to them.
     - high
     - The view script reads the constraints with ``set_driving_cell`` made a no-op (commit a67dd22); the
       top's tree target follows the views.
     - top-route-11 (the trunk's target fell from 3.828 to 3.341 ns, no padding) and ``make flat-timing``
       in the release run
   * - F7
     - F4's project checks did not hold two of the bars: ``make flat-timing`` failed only on negative
       slack and ``make strict-antenna`` only over 220.
     - medium
     - Both now fail under 1.3's bars (+0.18 and +0.04 ns; over 200), each seen failing on a bad input,
       and ``make spare-cells`` counts the spare cells against 1.1's (commit 581a798).
     - ``make signoff-layout-checks`` on the release build
   * - F8
     - The views' check arcs hold the partition's own clock tree at its nominal delay, and the top derates
       cell delays but not checks, so the top's repair read hold into a partition 0.032 ns better than
       the flat run (+0.063 against +0.031 ns, top-route-11).
     - high
     - The view script adds 5% of the latest register clock to every check arc (d260c55).
     - top-route-12 and release-8: flat hold +0.068 and +0.058 ns
   * - F9
     - The tree builder can legalize a local tree's leaf buffers onto rows past a memory, away from
       registers in the channel below it (release-8: 280 um, 168.92 ps of clock slew at typical).
     - high
     - A leaf that drives registers alone and stands over 200 um from them is moved onto them before
       the tree is timed (e5d1a8b).
     - top-route-13, and sign-off's ``clocks`` check in release-9 and release-10 (pass)
   * - F10
     - ``hang_memories`` took the frame buffers in the order of their handles, which follows memory
       addresses, so the top differed between two build folders from its tree on (release-8).
     - high
     - The memories are taken by name (e5d1a8b).
     - ``make digests`` of release-9 and release-10, two build folders: the same list
   * - F11
     - The top's ECO rounds split only nets over their capacitance or slew limit in the parasitics from
       before the round, and the round's own reroute can lengthen a net past its limit with no round
       after it (top-route-13: a frame buffer read-data register drove 319.3 fF against 300 fF).
     - high
     - The rounds split nets at 90% of their limit or more (commit 76f7db2).
     - sign-off's ``electrical`` check in release-9 and release-10 (pass)
   * - F12
     - ``make clock-tree-paths`` held the views, written without the port drivers since a67dd22, to
       sign-off's register clocks, which keep them, so it failed by the drivers' share (0.486 ns at the
       partition, slow) on views that were right.
     - medium
     - Each view session also writes its register clocks with the drivers applied, and the check holds
       each view to its session's undriven registers and the driven ones to sign-off's, register by
       register (commit b8973d4).
     - ``make clock-tree-paths`` in release-10 (pass), and seen failing on five bad inputs
   * - F13
     - The top's run of the kit's extra rules reads each partition as a black box and keeps a
       partition via's Metal3 landing without the wire that it ends, which reads as eight M3.d markers
       (release-8, release-9).
     - low
     - The sign-off command counts no marker inside a partition, and its drc passes; ``make
       full-deck-markers`` measures each marker's polygon in the merged final GDS (commits fb7fd5d,
       caadc7d).
     - ``make full-deck-markers`` on release-9's top: eight polygons of 1.594 and 3.514 um2
   * - F14
     - A core reset in mid-traffic with every loop closed leaves, in every lane, two tones whose word in
       memory never left on ``tone_*``, so the NCO and the synthesizer advance them by different words from
       then on. The partition cleared ``upd_valid`` asynchronously while the tone-word write enable, cleared
       synchronously, still wrote the word, and the top cleared ``tone_valid`` one cycle before the
       partition stopped sending.
     - high
     - ``upd_valid`` and ``rpt_valid`` clear synchronously, in step with the write enables, and
       ``tone_valid`` has no reset (commit eb75301). A tone word is kept exactly when its update leaves.
     - ``+test=core_reset``, which reads back the word of every tone presented in the 40 cycles before the
       reset and fails on 1.3's RTL with eight words (two a lane)
