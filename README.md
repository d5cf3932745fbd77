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

![opah_trk routed: four partitions in the west column under the TopMetal2 supply pairs, frame buffers in the east arm, notch at the northeast](runs/opah_trk_routed.png)

The picture is the top after routing and its two ECO rounds (run top-route-5 in
[runs/runs.rst](runs/runs.rst)). The pink bands are the TopMetal2 supply pairs, and the four west taps
and the south tap show at the die's edges.

## Targets and results

Both levels pass sign-off: the partition `tone_engine` (SIGNOFF PASS, run signoff-te-5, flow of
0dafd28) and the top `opah_trk` (SIGNOFF PASS, run signoff-top-5, flow of 4d0c6c1). The project's own
checks pass on the same databases. Figures come from the runs named beside them, and the records in
[runs/](runs/) give the commit of the flow that built each database. Physical figures are sign-off's
unless marked as the flow's.

| Target (specification) | Measured | Run |
|---|---|---|
| Throughput 4 samples a cycle | 4.0 | sign-off goals, `+test=workload` |
| Retune latency at most 32 cycles | 26 cycles (R = 14) | sign-off goals, `+test=workload` |
| Core clock 8.333 ns at slow 1.08 V 125 C with 5% OCV, partition | setup +0.016 ns in every mode | signoff-te-5 |
| Core clock, top | setup +0.402 ns in every mode | signoff-top-5 |
| Hold at every corner | partition +0.061 ns; top +0.060 ns | signoff-te-5, signoff-top-5 |
| Flat timing across the hierarchy | setup +0.173 ns (inside a partition, slow corner), hold +0.055 ns (fast corner), every mode | top-route-5 (`make flat-timing`) |
| Memories clocked no later than their capture registers | partition 36 to 105 ps ahead, frame buffers 197 to 281 ps ahead (slow corner) | `make macro-clocks` on signoff-te-5 and top-route-5 |
| Partition start utilization 54% | core sized at 54%, 1802 x 862 um | te-route-2 (`make check-floorplan`) |
| Channels between partitions at most 50 um | 40.88 um | top-route-5 (`make check-floorplan`) |
| Notched outline, 40% of width by 45% of height | die 3298.3 x 3725.8 um | top-route-5 (`make check-floorplan`) |
| Five TopMetal2 taps a rail, west and south, none at the notch | 4 west (one a partition) and 1 south a rail | top-route-5 (`make check-floorplan`) |
| Partition cells, estimate 17,000 | 33,112 at R = 14 | signoff-te-5 (synthesis) |
| Top cells, estimate 11,000 | 5,472, partitions and macros counted as cells | signoff-top-5 (synthesis) |
| Static IR drop, partition share 0.64% at the workload | passes, over the block pins at 90.0 mW | signoff-te-5 |
| Static IR drop at the top's real taps, 0.96% at the workload | 0.57% (VDD), 0.52% (VSS) at 391.6 mW | signoff-top-5 |
| Current density under 70% of the DC limit at 1.25 times the workload | partition 0.25 of it; top 0.58 of it | `make current-density` on signoff-te-5 and signoff-top-5 |
| DRC and LVS clean | both levels clean | signoff-te-5, signoff-top-5 |
| Scan and BIST shown on the final netlists | four-state, BIST fault and scan shift checks pass | top-route-5 (`make checks`) |

The current-density limits are the technology LEF's, which the kit rates at 105 C; the kit gives none at
125 C, so the script holds every item to 70% of the 105 C figure (`scripts/current_density.py`).

## What is closed and what is open

Closed: the specification, the bit-exact reference model and its phase error budget, the RTL at full size
(frozen from commit 2fca6d5, see the specification's last section), the self-checking testbench (coverage
at both levels above 99% of lines and 97% of branches, in CI; mutants caught 29 of 30 and 18 of 20 at the
top, 30 of 30 and 17 of 20 at the partition), the constraints of the three modes at both levels, both
levels signed off, the hand-off views (`make handoff`), and the project's own checks: four-state, BIST
fault, scan shift, flat timing, memory clocks and current density, each shown failing on a bad input
([runs/project-checks-1.rst](runs/project-checks-1.rst), [runs/project-checks-3.rst](runs/project-checks-3.rst)
and [runs/project-checks-4.rst](runs/project-checks-4.rst)). `signoff/pending` is empty.

Open:

- `make signoff` ran from a clean checkout of 0dafd28 ([runs/release-1.rst](runs/release-1.rst)) and
  rebuilt both levels with the same figures as that flow's own runs (signoff-te-5, signoff-top-3). The
  top's flow has changed since then (scan segment ends, a second ECO round, a clock leaf buffer), and
  the final flow has had no release run.
- A stricter copy of the kit's antenna deck, which counts a diode only where it joins the net on the same
  metal, read at most 200.2 in the partition's GDS, under the 220 that may stand; in the top's GDS it read 385.5 at the input of one hold buffer (`u_tone_merge/hold6579`, on a net from
  `u_engine2` beside its hook diode), over that bar, and 203.7 at one other gate (top-route-5).
  Sign-off's own antenna check passes at both levels.
- The model's top-level stall allowance (739 cycles) is 2 cycles short of the RTL's and the
  specification's 741, because the model does not issue the drain's reads ahead of their words; the model
  checks the rule and the testbench the figure. A run over 1,000 consecutive shortest frames has not been
  made on the RTL.
- Mutants that no pin-level test can see are listed in [runs/mutants-1.rst](runs/mutants-1.rst) and
  [runs/mutants-2.rst](runs/mutants-2.rst).
- The locked cell counts are twice the requirements' estimates; the partition holds 33,112 cells at
  R = 14.

## Building and testing

You need the installed `signoff` command (the project's sign-off), OpenROAD with its flow scripts
(`$FLOW_HOME`), Yosys, Verilator, Icarus Verilog, KLayout, the IHP SG13G2 kit in `$PDK_ROOT`, and
Python 3.11 with pytest and matplotlib.

- `make ci` is the test command: the model's tests, `signoff run --only lock,design,bench,coverage,mutants`
  at both levels, the partition's flow through placement with its checks, early sign-off at both levels,
  and the floorplan check shown failing on a broken database. `goals` is left to the whole sign-off
  runs: its outline goal (`die_area_um2`) needs a built layout, so an `--only goals` run without one
  fails. The bench still prints and checks its own FIGURE lines in CI. `.ci/run` installs what it needs and
  calls it.
- `make` builds both levels to GDS, the partition with one ECO round and the top with two, each round
  from sign-off's parasitics of the database before it
  (`make BLOCK-closed`), and collects the hand-off views in `build/handoff/`.
- `make tone_engine-final` and `make opah_trk-final` stop at the routed GDS before the ECO rounds.
- `make checks`, `make flat-timing`, `make macro-clocks` and `make current-density` run the project's
  own checks on the final databases; current density needs a whole sign-off run first.
- `make signoff` is the release: both levels from a clean checkout to GDS with their ECO rounds and
  hand-off views, the sign-off command at each level, then the project's own checks. It takes about
  three hours on four cores.
- `make handoff-readback` reads every hand-off view back in OpenROAD and lists what each session read.

Every tool runs on four threads on any host, so that runs repeat exactly, and is pinned to the last four
cores that make may use unless you name them with `CPUS=a-b`.

The flow drives OpenROAD-flow-scripts from `flow/BLOCK/setup.mk` with the project's own floorplan,
pin, grid, scan and clock scripts. Constraints are in `constraints/BLOCK/MODE.sdc` and the sign-off
configurations in `signoff/`.
