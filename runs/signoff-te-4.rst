signoff-te-4: the partition signed off
======================================

The whole run on te-route-2's ECO database (``signoff run signoff/tone_engine.toml --record``, 43
minutes on eight cores, 42 of them in DRC) passed every check, and wrote the partition's figures to
``runs/signoff.csv``:

.. code-block:: text

   PASS  slack        63 of 63 items passed
   PASS  electrical   28 of 28 items passed
   PASS  rtl          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   SIGNOFF PASS tone_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``record`` reads not applicable on the run that writes the file. The excerpt is in
``runs/tone_engine/signoff_te4.txt``.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-te-3 (routed)
     - signoff-te-4 (ECO)
   * - Setup slack, slow corner
     - -0.040 ns, 3 endpoints
     - +0.016 ns
   * - Hold slack, worst corner
     - -0.096 ns (slow), 7 endpoints
     - +0.036 ns
   * - Slew and capacitance misses at the memory pins
     - 2 and 1
     - none
   * - Power on the workload, typical corner
     - 90.0 mW
     - 90.1 mW
   * - Static IR drop
     - passes (0.64% limit)
     - passes
   * - Cell area
     - 602,880 um2
     - 603,690 um2
   * - Signal wire length
     - 1.608 m
     - 1.609 m

Setup is met by 16 ps on a CORDIC stage of the vectoring rotator and hold by 36 ps at a memory input,
which leaves little for the top. The flat timing script reads hold inside a partition a few tens of
picoseconds worse than this run, because the top's share of the clock net is not common to both sides
of such paths; see the top's records. The testbench was extended after this run (runs/mutants-2.rst),
so its bench, coverage and mutants figures are those of the bench before that change.
