signoff-te-2: the partition after its ECO rounds
================================================

The five memory read-data nets over their 64 fF limit in signoff-te-1 had their capture registers
placed 220 to 300 um from the macro pins. A first ECO round ran repair_design with sign-off's
parasitics and fixed two of the five, because it judges wires by its own estimate. A second round put an
``sg13g2_buf_4`` just outside the pin keep-out of every memory output over 57.6 fF (90% of the limit),
eight nets in all (``buffer_macro_outputs`` in ``flow/lib.tcl``), then rerouted incrementally. Both
rounds were started by hand on the routed database; ``make tone_engine-eco`` now performs one round of
the second kind, and that single round has not been run as such. ``make tone_engine-eco-final``
finishes the ECO database as the flow variant ``eco`` with its own GDS.

The whole run on the ECO database took 38 minutes:

.. code-block:: text

   FAIL  electrical   28 of 29 items passed
         fail pending/capacitance/*/slow_1p08V_125C: nothing fails under the pending row ...: remove the row
   OPEN  rtl          4 of 6 items passed
   OPEN  record       0 of 1 items passed
   figures: power_mw=90.184 period_ns=8.333 setup_slack_ns=0.17732 hold_slack_ns=0.063997
   SIGNOFF FAIL tone_engine (not signed off): 27 passed; failed: electrical; open: rtl, record

Every measured electrical item passes now; the one failure was the pending row for the capacitance,
which has been removed. With it gone the partition stands open on rtl and record only.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-te-1
     - signoff-te-2
   * - Memory read-data capacitance, slow corner
     - 71.07 fF (limit 64)
     - within the limit
   * - Setup slack, slow corner
     - +0.176 ns
     - +0.177 ns
   * - Hold slack, worst corner
     - +0.009 ns
     - +0.064 ns (fast)
   * - Power on the workload, typical corner
     - 90.1 mW
     - 90.2 mW
   * - Static IR drop
     - 0.051%
     - 0.051%
   * - Placed cells
     - 40,160
     - 40,215
