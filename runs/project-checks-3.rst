project-checks-3: flat timing and current density, and their failure runs
==========================================================================

Two project checks were added: ``scripts/flat_timing.sh`` (``make flat-timing``), which times the top
flat with its four partition copies in OpenSTA, one session per mode and corner, and
``scripts/current_density.py`` (``make current-density``), which holds every supply wire and via of a
level's sign-off current maps, at 1.25 times the workload's currents, to 70% of the technology LEF's DC
limit, and draws the IR-drop and current-density maps.

Each was run on inputs broken on purpose, and failed:

.. list-table::
   :header-rows: 1

   * - Check and broken input
     - What it printed
   * - flat timing, a partition SPEF that does not exist
     - ``flat_timing: FAIL: build/flat/inputs/no_such.spef not found``
   * - flat timing, the func constraints with ``clk`` at 2.0 ns
     - ``setup: WNS -6.715 ns, TNS -36575.094 ns, 13856 failing endpoints`` and ``FAIL: func slow: negative slack``
   * - flat timing, constraints naming a port that does not exist
     - ``Warning 366: func.sdc line 30, port 'smp_gain' not found.`` and ``FAIL: func slow: 1 warnings or errors``
   * - flat timing, a top SPEF cut to its first 2,000 nets
     - ``Error: ... 10108 unannotated drivers, over 0.1% of 173723 nets``
   * - flat timing, a top netlist with an unknown cell
     - ``Warning 199: ... module sg13g2_buf_99 not found`` and ``Error: 1570 No network has been linked.``
   * - current density, one Metal1 current multiplied by four
     - ``current_density: FAIL, worst ratio 1.2253, 1 items over, 0 problems``
   * - current density, a row with a text coordinate and a row on a layer without a limit
     - ``cannot read Metal1,abc,...``, ``Metal9 has no DC current limit in the technology LEF``, ``FAIL ... 2 problems``
   * - current density, a level without sign-off current maps
     - ``current_density: FAIL, missing build/signoff/opah_trk/ir/VDD.current.csv, ...``

The flat timing failure runs used a development copy of the inputs (the partition's ECO database of
te-route-1 and the top's clock-tree database of top-cts-3 with estimated parasitics); the current density
ones used signoff-te-2's current maps. On the real inputs, flat timing of top-route-1's routed top before
its ECO round read setup +0.070 ns and hold -0.199 ns (``runs/opah_trk/flat_timing_base.txt``), and
current density passed on signoff-te-4 (worst 0.25) and failed on signoff-top-1 (worst 1.44, 121 items).

The kit rates the LEF's current limits at 105 C and gives none at 125 C, which the specification names,
so the script applies 70% to the 105 C figure. Its widths hold every wire to the per-micron limit, which
is stricter than the fixed limit that the kit allows for lines narrower than 0.36 um on Metal1.
