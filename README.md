# Opah-TRK

Opah-TRK is the resonator tracking engine of a kinetic inductance detector readout chip, in IHP SG13G2
at 120 MHz. Four hardened `tone_engine` partitions each track 256 tones, one complex sample a cycle:
an NCO and an unrolled CORDIC demodulate the sample, a second CORDIC measures its phase and
dissipation on the tone's fitted resonance circle, and a proportional-integral loop sends a new tone
word to the probe-tone synthesizer. The `opah_trk` top feeds the four sample lanes, merges the tone
updates, streams a frame of results through four double-buffered frame memories, and holds the APB
registers and the memory BIST. The specification is [doc/specification.rst](doc/specification.rst),
the ports and registers are in [doc/interface.rst](doc/interface.rst), and the chip team's notes are in
[doc/integration.rst](doc/integration.rst).

![opah_trk routed: four partitions in the west column, frame buffers in the east arm, notch at the northeast](runs/opah_trk_routed.png)

The picture is the top after routing and its ECO round (run top-route-1 in [runs/runs.rst](runs/runs.rst)).
equiv, rtl, structure, crossings, DRC and antenna pass on the rebuilt top (top-route-2).

## Targets and results

The partition `tone_engine` is **signed off** (SIGNOFF PASS, run signoff-te-4); the top `opah_trk` is
**not**. Figures come from the runs named beside them; the records in [runs/](runs/) give the commit of
the flow that built each database. signoff-top-1 read the top's ECO database of top-route-1 (flow of
ffea1af), and signoff-top-2 the routed database of top-route-2 (flow of 3bb22c9) before its ECO round.
Physical figures are sign-off's unless marked as the flow's.

| Target (specification) | Measured | Run |
|---|---|---|
| Throughput 4 samples a cycle | 4.0 | sign-off goals, `+test=workload` |
| Retune latency at most 32 cycles | 26 cycles (R = 14) | sign-off goals, `+test=workload` |
| Core clock 8.333 ns at slow 1.08 V 125 C with 5% OCV, partition | setup +0.016 ns in every mode | signoff-te-4 |
| Core clock, top | setup +0.073 ns in every mode after the ECO round; +0.487 ns on the rebuilt top before it | signoff-top-1, signoff-top-2 |
| Hold at every corner | partition +0.036 ns; top -0.004 ns (one endpoint) after the ECO round | signoff-te-4, signoff-top-1 |
| Flat timing across the hierarchy | setup +0.070 ns, hold -0.199 ns (15 endpoints), before the top's ECO | top-route-1 |
| Partition start utilization 54% | core sized at 54%, 1802 x 862 um | te-route-2 (`make check-floorplan`) |
| Channels between partitions at most 50 um | 40.88 um | top-route-1 (`make check-floorplan`) |
| Notched outline, 40% of width by 45% of height | die 3298.3 x 3725.8 um | top-route-1 (`make check-floorplan`) |
| Five TopMetal2 taps a rail, west and south, none at the notch | 3 west and 2 south a rail | top-route-1 (`make check-floorplan`) |
| Partition cells, estimate 17,000 | 33,112 at R = 14 | signoff-te-4 (synthesis) |
| Top cells, estimate 11,000 | 5,472, partitions and macros counted as cells | signoff-top-2 (synthesis) |
| Static IR drop, partition share 0.64% at the workload | passes, over the block pins at 90.1 mW | signoff-te-4 |
| Static IR drop at the top's real taps, 0.96% at the workload | 1.59% (VDD), 1.63% (VSS) at 392 mW | signoff-top-2 |
| Current density under 70% of the DC limit at 1.25 times the workload | partition 0.25 of it; top 1.44 times it on 121 Metal1 items beside a south tap | `make current-density` on signoff-te-4 and signoff-top-1 |
| DRC and LVS clean | partition clean; top clean on the rebuilt top (40 TopMetal2 shapes off grid at the south taps before) | signoff-te-4, signoff-top-2 (signoff-top-1) |
| Scan and BIST shown on the final netlists | four-state, BIST fault and scan shift checks pass | project-checks-2 |

The current-density limits are the technology LEF's, which the kit rates at 105 C; the kit gives none at
125 C, so the script holds every item to 70% of the 105 C figure (`scripts/current_density.py`).

## What is closed and what is open

Closed: the specification, the bit-exact reference model and its phase error budget, the RTL at full size
(frozen from commit 2fca6d5, see the specification's last section), the self-checking testbench (coverage
at both levels above 99% of lines and 97% of branches, in CI; mutants caught 29 of 30 and 18 of 20 at the
top, 30 of 30 and 17 of 20 at the partition), the constraints of the three modes at both levels, the
partition signed off, the top routed to GDS with an ECO round, the hand-off views (`make handoff`), and
the project's own checks: four-state, BIST fault, scan shift, flat timing and current density, each shown
failing on a bad input ([runs/project-checks-1.rst](runs/project-checks-1.rst) and
[runs/project-checks-3.rst](runs/project-checks-3.rst)).

Open, with the worst figures of the top's runs, and the rows of `signoff/pending`:

- Top IR drop 1.59% and 1.63% against 0.96% (pending rows), and current density 1.44 times the limit on
  Metal1 beside a south tap (signoff-top-1). Each tap feeds one 10 um TopMetal2 strap; the grid and the
  taps must be redesigned and judged at the floorplan.
- The rebuilt top's ECO round and its whole sign-off run: before the round, hold misses by 0.279 ns on 79
  endpoints, and the gate-level runs that these break fail; two loads of 311 and 305 fF; `scan_in[4]`
  meets its first flop without a buffer; `mbist_done` is clocked 0.663 ns after the port registers'
  mean (0.5 allowed). The last two are fixed in the flow (commit 41f1871) and not yet run. The ECO round
  on this database was stopped after over an hour in incremental global routing of 706 nets, most of them
  at partition outputs that the memories' buffering rule caught; the rule now takes only the memories.
- After its ECO round, top-route-1 held one antenna ratio of 516 on a partition output that the round
  had buffered (the rebuilt top passed antenna before its round).
- A stricter copy of the kit's antenna deck, which counts a diode only where it joins the net on the same
  metal, read ratios up to 246 at the phase memory's inputs inside the partition and 238 on an ingress
  gate at the top, above the 220 that may stand, in a trial route of the top over the partition of
  te-route-1. It was not run on the current layouts.
- The model's top-level stall allowance (739 cycles) differs from the RTL's and the specification's 741,
  and a run over 1,000 consecutive shortest frames has not been made on the RTL.
- Mutants that no pin-level test can see are listed in [runs/mutants-1.rst](runs/mutants-1.rst) and
  [runs/mutants-2.rst](runs/mutants-2.rst).

## Building and testing

You need the installed `signoff` command (the project's sign-off), OpenROAD with its flow scripts
(`$FLOW_HOME`), Yosys, Verilator, Icarus Verilog, KLayout, the IHP SG13G2 kit in `$PDK_ROOT`, and
Python 3.11 with pytest and matplotlib.

- `make ci` is the test command: the model's tests, `signoff run --only lock,design,bench,coverage,mutants`
  at both levels (and `goals` at the top), the partition's flow through placement with its checks, early sign-off at both levels,
  and the floorplan check shown failing on a broken database. `.ci/run` installs what it needs and
  calls it.
- `make` builds both levels to GDS, each with one ECO round from sign-off's parasitics
  (`make BLOCK-closed`), and collects the hand-off views in `build/handoff/`.
- `make tone_engine-final` and `make opah_trk-final` stop at the routed GDS before the ECO round.
- `make checks`, `make flat-timing` and `make current-density` run the project's own checks on the
  final databases; the last two need a whole sign-off run first.

The flow drives OpenROAD-flow-scripts from `flow/BLOCK/setup.mk` with the project's own floorplan,
pin, grid, scan and clock scripts. Constraints are in `constraints/BLOCK/MODE.sdc` and the sign-off
configurations in `signoff/`.
