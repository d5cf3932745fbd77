project-checks-1: four-state, BIST fault and scan shift checks
================================================================

The three project checks beside the sign-off command were run on the RTL of 4e1f7f4, on the
synthesized netlists of both levels and on the placed, scan-stitched databases of both levels. The
partition's netlist and database come from that RTL. The top's come from the RTL of d5d471c, before the
BIST broadcast to the partitions gained its register stage, and the checks must be run again on the
top's next build. Each is a script in ``scripts/`` with a make target (``four-state``, ``bist-fault``,
``scan-shift``, or ``checks`` for all three), and each simulates in Icarus 13 with the kit's functional
SRAM models (``-DFUNCTIONAL``).

.. list-table::
   :header-rows: 1

   * - Check
     - Design
     - Result
     - Wall time
   * - ``four_state.sh``
     - RTL
     - pass, 2,389 cycles, 8,172 tone updates, 1,056 result words, one ``res_last``
     - 6 to 11 s
   * - ``four_state.sh``
     - ``synth.v`` of the top and the partition
     - pass, the same counts as the RTL
     - 90 to 126 s
   * - ``bist_fault.sh``
     - RTL
     - pass, four runs of 10,252 cycles (good, one fault in each of three macros)
     - 25 to 36 s
   * - ``bist_fault.sh``
     - ``synth.v`` of the top and the partition
     - pass, the same four runs
     - 289 to 322 s
   * - ``scan_shift.sh``
     - ``tone_engine`` placed database
     - pass, chains of 947, 947, 947 and 948 flops
     - 34 to 39 s
   * - ``scan_shift.sh``
     - ``opah_trk`` placed database with four copies of the partition netlist
     - pass, chains of 4,146, 4,146, 4,146, 4,151 and 94 flops
     - 850 s

``make checks`` ran all of them in 23 minutes (39 minutes of processor time, at most four threads).

The four-state run holds both resets for 20 cycles, releases them, and from then on checks every
``clk`` cycle that ``tone_valid``, ``res_valid``, ``res_last``, ``mbist_done``, ``mbist_fail``,
``scan_out`` and each partition's ``upd_valid``, ``rpt_valid``, ``cfg_ack``, ``cfg_error`` and
``bist_fail`` are 0 or 1, and every ``pclk`` cycle the same for ``apb_pready`` and ``apb_pslverr``.
Memories start unknown and are not loaded, so data outputs are not judged. The traffic is four lanes
of ascending slots with nine in ten valid, loop enables and a gain written through APB, frames
enabled, two per-tone reads and register reads, and it runs until the first frame has drained.

The BIST runs start the controller with ``mbist_en`` and read ``MBIST_STATUS`` over APB when
``mbist_done`` rises. A run-time copy of the kit's SRAM core models in ``build/checks`` adds a cell
that is set to one on every falling clock edge, in the one macro instance whose hierarchical name
contains both plusargs ``+stuck_scope`` and ``+stuck_memory``. The check demands the whole status
word: bit 31 set, bit 30 and ``mbist_fail`` set exactly when a fault is placed, and bits 19:0 equal
to the faulted macro's bit alone.

.. list-table::
   :header-rows: 1

   * - Run
     - Stuck cell
     - ``MBIST_STATUS``
   * - good
     - none
     - 0x8000_0000
   * - engine1_word
     - ``u_engine1`` tone word (two-port 256x32), word 77, bit 13
     - 0xC000_0200
   * - engine2_fit
     - ``u_engine2`` circle fit (single-port 256x64), word 200, bit 50
     - 0xC000_8000
   * - bank3
     - frame buffer bank 3 (two-port 512x32), word 301, bit 6
     - 0xC000_0008

The scan check writes each database as Verilog with OpenROAD, traces every chain from ``scan_in[k]``
to ``scan_out[k]`` through buffers (``scripts/scan_chains.py``), and requires every scan flop of the
netlist to lie on a chain. At the top a chain that reaches a partition's ``scan_in[k]`` continues at
the same instance's ``scan_out[k]`` with the partition's traced length. With ``test_mode`` and
``scan_en`` at 1, both clocks at 40 ns and the resets inactive, a random pattern is shifted in, and
for 256 cycles after each chain's length every ``scan_out`` bit must equal the bit shifted in exactly
that many cycles before, and never be unknown. The traced lengths agree with the flow's own log
(``scan chain 0: 947 flops``, ``scan chain 0: 358 core flops ahead of u_engine0``).

Partition after routing
-----------------------

The partition's routed netlist (``6_final.v`` of the flow, with its clock tree and repair buffers) was
run with the top's synthesized netlist, and its final database with the top's placed one.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Wall time
   * - ``four_state.sh``
     - fail, ``scan_out[3:0]`` unknown in 2,370 of 2,370 checked cycles, every other output known
     - 140 s
   * - ``bist_fault.sh``
     - pass, the four runs as above
     - 451 s
   * - ``scan_shift.sh``
     - pass, the same chain lengths as the placed databases, through the top too
     - 41 s for the partition, 771 s for the top

In the RTL, ``scan_out`` is tied low. Once the flow has stitched the chains, each ``scan_out`` pin shows
the last flop of its chain in functional mode too, and the four chains of the partition end on data
registers (``u_phase_dissipation/magnitude_corrected[20]``, ``product_low[25]``, ``product_high[4]``
and ``u_fit_memory/write_data_q[61]``). These hold unknown values while the memories are unknown, and
``write_data_q`` has no reset and changes only on a host fit write. The top passes the partition's
``scan_out`` on to its own pins, so the same failure will appear at the top once both levels are
stitched. Ending each chain on a flop with a reset, or gating each ``scan_out`` with ``scan_en``, would
make the pins known in functional mode. The check is left as it is until that is decided.

Simulation models
-----------------

Gate-level runs use a run-time copy of the kit's cell models with 100 ps on every flop and latch
output. At zero delay the flop behind a clock gate took its data after the flop that fed it had
already changed. Icarus 12 (``/usr/bin/iverilog`` on this machine) leaves the delayed signals of the
cells' timing checks undriven, so the clock gate never opened and ``mbist_done`` never rose. The
scripts therefore stop with a failure when the compile log shows ``delayed signal ... will not be
driven``.

Failures shown on bad inputs
----------------------------

Each check was run once on a copy, made in ``build/checks``, that breaks what it guards.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Outcome
   * - ``four_state.sh``
     - top ``synth.v`` with ``u_mbist_controller``'s ``reset_n`` tied to 1
     - fail, ``FOUR_STATE X: mbist_done = x at cycle 25``, also ``mbist_fail`` and every partition's
       ``bist_fail``, 7,106 unknown values
   * - ``bist_fault.sh``
     - top ``synth.v`` with ``u_engine1``'s ``bist_fail[1]`` and ``bist_fail[2]`` swapped
     - fail in engine1_word, ``MBIST_STATUS 0xc0000400, expected 0xc0000200``, the other three runs pass
   * - ``scan_shift.sh``
     - partition netlist with ``SCE`` of ``u_repeat_detector/history_tone[0][23]`` tied to 0
     - fail, ``chain 2, 947 flops: 256 bits checked, 131 wrong, 0 unknown``
   * - all three
     - a missing netlist or database, no ``PDK_ROOT``, or Icarus 12 first in ``PATH``
     - fail before simulating, with the cause

Tying the ``RESET_B`` pin of the ``mbist_done`` flop was tried first and did not fail. Every flop of
the top has a synchronous reset, so synthesis ties its ``RESET_B`` high and the reset reaches the flop
through its data input. The unit's ``reset_n`` was tied instead.

Open
----

The top's final netlist does not exist yet, and the four-state check fails on the partition's routed
netlist as described above. ``make checks`` takes the netlists from ``CHECK_TOP_NETLIST``,
``CHECK_PARTITION_NETLIST``, ``SCAN_PARTITION`` and ``SCAN_TOP``, and these must point at the final
views for sign-off. The top's scan run takes about 14 minutes in Icarus. Chain 4 of the top ends on
``u_apb_bridge_slave/u_ready_sync/first_stage``, a synchronizer's first stage, which the stitching
script does not avoid because that flop's data comes from a register and not from a port.
