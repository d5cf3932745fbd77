mutants-4: memory pin rules in the testbench
============================================

Sign-off's mutant draw on the core reset repair left five survivors, the same in release-11,
top-route-14 and top-route-15:

.. code-block:: text

   opah_trk    survivor 4 (all): rtl/lib/clock_gate.sv:10: ... inverted at pin CLK of u_engine1.u_host_access.u_answer_gate.u_cell
   opah_trk    survivor 90 (control): rtl/engine/state_memory.sv:48: '~read_cancel' stuck at 1, in the logic of u_engine2.u_phase_memory.u_sram.read_enable
   opah_trk    survivor 102 (control): rtl/top/frame_buffers.sv:108: u_frame_buffers.capture_enable[0] stuck at 1
   tone_engine survivor 90 (control): rtl/engine/tone_engine.sv:327: u_loop_memory.read_request stuck at 1
   tone_engine survivor 95 (control): rtl/engine/fit_memory.sv:27: the value after 'if (!rst_n) begin' stuck at 1, in the logic of u_fit_memory.enable_q

Each mutant was applied by hand to a copy of the RTL outside the repository, limited to the named
instance, and all twelve bench runs were traced pin by pin against the unmutated RTL with the same seeds.
Every run passed on every mutant. Top 4 and top 102 left every pin the same in every cycle. Top 90 and
partition 90 changed only their lane's ``tone_word``, and only in cycles with ``tone_valid`` low, which
the interface gives no meaning. Partition 95 left every pin the same.

Three of them break rules that the specification states at the memory pins. Top 90 reads the phase memory
in a dropped repeat slot, at the edge of the live slot's phase write-back to the same tone, and partition
90 does the same on the loop memory. The interface says that port A read and port B write of a two-port
macro never meet on one address in one cycle. Partition 95 holds the fit memory enabled while its
address moves in a core reset, which the specification's core reset rule forbids. The kit's ideal model
returns the old word in a collision and ignores reads, so no pin showed either.

The testbench now holds every macro to both rules. ``tb/memory_models.sv`` gives each kit macro a model
that keeps the words in the kit's behavioural core and checks the pins that the core selects (BIST or
functional). Sign-off takes it as each macro's ``[[macro]] model``, for the RTL bench, gatesim and the
mutant runs. A ``bind`` to the kit's module was tried first, and sign-off's ``design`` check refused it::

   fail bench/inside: 1 places where the bench reaches inside the design: tb/bind_try.sv:4 bind RM_IHPSG13_1P_256x64_c2_bm_bist

Faults reach the testbench's own report through the package in ``tb/macro_rules.sv``. The reset rule is
judged from edge E5 after ``rst_n`` falls to edge E3 after it rises, since the interface keeps
write-backs up to E4 and the partitions, which register their reset once, clear their enables at E4.
Collisions are judged from the first core reset on, outside ``test_mode``.

On the scratch mutants:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Runs that fail
     - First message
   * - top 90
     - ``host_absent``, ``clears``
     - ``opah_trk_tb.dut.u_engine2.u_phase_memory.u_sram.u_macro: port A read and port B write on address 0x2a at the edge ending cycle 11440``
   * - partition 90
     - ``host_absent``
     - ``opah_trk_tb.dut.u_engine0.u_loop_memory.u_sram.u_macro: port A read and port B write on address 0x28 at the edge ending cycle 11331``
   * - partition 95
     - all twelve
     - ``opah_trk_tb.dut.u_engine0.u_fit_memory.u_sram.u_macro: port A enabled in core reset with its address moving from 0x0 to 0x5 at the edge ending cycle 17``
   * - top 4, top 102
     - none
     - (neither breaks a pin rule)

On the unmutated RTL every run passes. A scratch copy of the partition's final netlist with the fit
memory's ``A_MEN`` tied high fails ``core_reset`` with the same message, so the models work on netlists
too. Sign-off's mutant check on the RTL (``--only mutants``, its own output folder):

.. list-table::
   :header-rows: 1

   * - Level
     - All, caught
     - Control, caught
     - Survivors
   * - opah_trk, before (top-route-14)
     - 29 of 30
     - 18 of 20
     - 4, 90, 102
   * - opah_trk, after
     - 29 of 30
     - 19 of 20
     - 4, 102
   * - tone_engine, before (top-route-14)
     - 30 of 30
     - 18 of 20
     - 90, 95
   * - tone_engine, after
     - 30 of 30
     - 20 of 20
     - none

Sign-off with the release bars then ran with the new models at both levels on top-route-15's build
(``signoff run signoff/NAME.toml --release -j 3`` with its own output folder, from a clone of the new
commit whose build folder pointed at top-route-15's):

.. code-block:: text

   SIGNOFF PASS tone_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults

   SIGNOFF PASS opah_trk: 31 passed; not applicable: frozen, rebuilt, faults

The partition's run took 46 minutes and the top's 62 minutes, on three cores, and their bench, gatesim
and mutant checks passed with the new models. The top's draw caught 19 of 20 control mutants, with
survivors 4 and 102 left, and the partition's 20 of 20. CI
(``.ci/run`` on a clean clone of the testbench commit, 12 steps) passed in 41 minutes. ``make
long-drain`` and ``make long-clear``, which build the same testbench with the new models, were only
linted.

The two survivors left
----------------------

Top 4 feeds the partition's answer register an inverted clock, so ``cfg_rdata`` loads the same value
half a cycle early. Its enable and data come only from rising-edge registers inside the partition, and
the bridge reads ``cfg_rdata`` at the edge after ``cfg_ack``. The register could differ there only if it
loaded again in the cycle after the acknowledge, and one access places one request and at most one tag.
With ``test_mode`` high the gate is open in every cycle, and a read of a counter then returned one count
more, but the specification gives no read values in that mode.

Top 102 captures frame buffer bank 0's output at every edge. The output changes only on a read, and every
functional and BIST read is captured anyway, except a read at the first edge of a core reset. That word is
overwritten before the drain next uses bank 0, and only a drain during BIST, whose result the
specification calls undefined, could use it. No test written from the specification can tell either
mutant from the design, and both stay listed as survivors. Neither was proved equivalent by a tool.
