top-route-12: the top on partition views whose check arcs carry the partition tree's variation
================================================================================================

top-route-11 missed 1.3's flat hold bar (+0.031 ns against +0.04 ns) into ``u_engine3`` at the fast corner,
because the views held the partition's own clock tree at its nominal delay in their check arcs.
d260c55 adds 5% of the latest register clock to every check arc (``flow/liberty_view.py --check-ocv
0.05``: +38.6 ps at fast, +54.3 ps at typ, +83.2 ps at slow). This run builds the same top again on those
views.

Run
---

te-route-4's partition with its views written by d260c55's ``flow/abstract.tcl``, and the top of
top-route-10's placement built again from its clock tree stage (``make opah_trk-closed CPUS=11-14``),
from 17:48 to 18:58 on 23 December, then ``make flat-timing``, ``signoff run signoff/opah_trk.toml -j 4``,
``make register-clocks``, ``make macro-clocks`` and ``make current-density``. The tree's trunk reads as
in top-route-11 (registers at 3.353 ns against 3.341, no padding), since the clock tree paths of the views
did not move. After global routing the flow read setup +0.12 and hold -0.04 ns (52 hold endpoints). The
first ECO round put 119 hold buffers (55 in top-route-11): the partition inputs' hold now counts the
partition tree's variation. The second round rerouted 52 nets, and the antenna round put diodes at the
four gate shapes that the stricter deck read from 202.6 to 204.1 (``Ant.b_Metal3``).

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-11
     - top-route-12
     - 1.3's bar
   * - Top setup / hold at sign-off (ns)
     - +0.323 / +0.056
     - +0.369 / +0.062
     - at least +0.18 / +0.05
   * - Flat timing setup / hold (ns)
     - +0.364 / +0.031
     - +0.401 / +0.068
     - at least +0.18 / +0.04
   * - Flat hold across a partition edge, fast (ns)
     - +0.031
     - +0.071
     -
   * - Register clock skew, slow (ns)
     - 0.288
     - 0.288
     - at most 0.40
   * - Power (mW)
     - 390.06
     - 390.21
     - at most 396.6
   * - Current density, top
     - 0.617
     - 0.617
     - at most 0.70

Sign-off ended ``SIGNOFF PASS opah_trk: 31 passed; not applicable: frozen, rebuilt, faults``, with
``goals`` 6 of 6 and ``record`` 20 of 20, IR drop 0.33% and sign-off's register skew 0.257 ns. Its
worst hold path is now the one that the flat run had found, ``u_sample_ingress/lane_i[32]`` into
``u_engine2`` (+0.062 ns), so the views and the flat run agree on where the edge is. The flat run's
worst paths:

.. code-block:: text

   func slow    setup boundary   1.404 ns  top to u_engine0: scan_in[0] -> u_engine0/u_sequencer/tone[131]$_DFF_P_/SCD
   func fast    hold boundary    0.071 ns  top to u_engine2: u_sample_ingress/lane_i[32]$_DFF_P_/Q -> u_engine2/u_input_register/slot_i[0]$_DFF_P_/D
   func fast    hold inside      0.089 ns  u_engine1 to u_engine1: u_engine1/u_phase_memory/write_address_q[5]$_DFF_P_/Q -> u_engine1/u_phase_memory/u_sram/u_macro/B_ADDR[5]

``make flat-timing`` (with 581a798's bars), ``make register-clocks``, ``make macro-clocks`` and
``make current-density`` passed. Across each partition port, the top's registers and the partition's
stay within +0.286 and -0.284 ns of each other at the slow corner. The release run of d260c55
(release-8) builds both levels from a clean clone; this run only showed that the views' change closes
the flat hold bar before it.
