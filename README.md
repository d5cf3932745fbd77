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

The picture is the top after routing and its two ECO rounds (run top-route-6 in
[runs/runs.rst](runs/runs.rst)). The pink bands are the TopMetal2 supply pairs, and the four west taps
and the south tap show at the die's edges.

## Targets and results

Both levels were built by `make` in new build folders from the flow of commit 4648985 (te-route-3 and
top-route-6), and both pass sign-off: the partition `tone_engine` (SIGNOFF PASS, signoff-te-7) and the
top `opah_trk` (SIGNOFF PASS, signoff-top-8). The project's own checks ran on the same databases. Figures
come from the runs named beside them, and [runs/](runs/) holds a record of each. Physical figures are
sign-off's unless marked as the flow's.

| Target (specification) | Measured | Run |
|---|---|---|
| Throughput 4 samples a cycle | 4.0 | sign-off goals, `+test=workload` |
| Retune latency at most 32 cycles | 26 cycles (R = 14) | sign-off goals, `+test=workload` |
| Core clock 8.333 ns at slow 1.08 V 125 C with 5% OCV, partition | setup +0.034 ns in every mode | signoff-te-7 |
| Core clock, top | setup +0.318 ns in every mode | signoff-top-8 |
| Hold at every corner | partition +0.063 ns; top +0.064 ns | signoff-te-7, signoff-top-8 |
| Flat timing across the hierarchy | setup +0.190 ns (inside a partition, slow corner), hold +0.065 ns (fast corner), every mode | top-route-6 (`make flat-timing`) |
| Memories clocked no later than their capture registers | partition memories 28 ps or more ahead, frame buffers 118 to 302 ps ahead | top-route-6 (`make macro-clocks`) |
| Partition start utilization 54% | core sized at 54%, 1802 x 862 um | te-route-3 (`make check-floorplan`) |
| Channels between partitions at most 50 um | 40.88 um | top-route-6 (`make check-floorplan`) |
| Notched outline, 40% of width by 45% of height, at most 12.30 mm2 | die 3298.3 x 3725.8 um, 12.289 mm2 | top-route-6 (`make check-floorplan`), signoff-top-8 (goals) |
| Five TopMetal2 taps a rail, west and south, none at the notch | 4 west (one a partition) and 1 south a rail | top-route-6 (`make check-floorplan`) |
| Partition cells, estimate 17,000 | 33,112 at R = 14 | signoff-te-7 (synthesis) |
| Top cells, estimate 11,000 | 5,472, partitions and macros counted as cells | signoff-top-8 (synthesis) |
| Static IR drop, partition share 0.64% at the workload | 0.047% over the block pins at 90.0 mW | signoff-te-7 |
| Static IR drop at the top's real taps, 0.96% at the workload | 0.37% (VDD), 0.32% (VSS) at 391.6 mW | signoff-top-8 |
| Current density under 70% of the DC limit at 125 C, at 1.25 times the workload | partition 0.51 of it; top 0.64 of it | `make current-density` on signoff-te-7 and signoff-top-8 |
| DRC and LVS clean | both levels clean | signoff-te-7, signoff-top-8 |
| Scan and BIST shown on the final netlists | four-state, BIST fault and scan shift checks pass | top-route-6 (`make checks`) |

The current-density limit at 125 C is the process specification's 105 C figure derated by Black's
equation (0.500, derived in the specification's power grid section), and `scripts/current_density.py`
holds every supply wire and via to 70% of it. The maps of both rails at both levels are in
[runs/tone_engine/](runs/tone_engine/) and [runs/opah_trk/](runs/opah_trk/).

## What is closed and what is open

Closed: the specification, the bit-exact reference model and its phase error budget, the RTL at full size
(frozen from commit 2fca6d5, see the specification's last section), the self-checking testbench (coverage
at both levels above 99% of lines and 97% of branches, in CI), the constraints of the three modes at both
levels, both levels signed off from databases that `make` built, the hand-off views with one SDC a mode
and the top's notched LEF (`make handoff`, read back by `make handoff-readback`), and the project's own
checks: four-state, BIST fault, scan shift, flat timing, memory clocks, current density at 125 C and the
stricter antenna deck, each shown failing on a bad input. `signoff/pending` is empty.

Open:

- The stricter copy of the kit's antenna deck (a diode counts only where it joins the net on the gate's
  own metal) reads three top gates over the 220 that may stand: 327.8, 305.7 and 260.6 at APB read-data
  gates of `u_apb_bridge_core` on `cfg_rdata` nets from `u_engine2`, whose diodes were legalized 13 to
  19 um away (top-route-6). Three more read 200.2 to 201.3: two `u_tone_merge` register inputs on
  Metal2 and the partition's port buffer `output4181` on Metal4 (te-route-3). Sign-off's own antenna
  check passes at both levels. The fix that remains is to give the partition's abstract the antenna
  values of its pins, so that the router's repair sees these nets.
- The ECO round's guard diodes are judged from the gate's pin, so the second round placed 503 diodes
  beside gates that already had one 13 to 19 um away.
- No release run has been made of this flow: `make signoff` from a clean checkout and
  `signoff run --release` at both levels are next, and release 1.0 is not tagged.
- `runs/signoff.csv` holds the partition's figures of signoff-te-6, whose database signoff-te-7 judged
  again with the changed testbench (18,775 bench cycles against 18,771 and 89.98 mW against 89.97 mW,
  timing unchanged).
- Mutants that no pin-level test can see are listed in [runs/mutants-1.rst](runs/mutants-1.rst),
  [runs/mutants-2.rst](runs/mutants-2.rst) and [runs/mutants-3.rst](runs/mutants-3.rst).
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
- `make checks`, `make flat-timing`, `make macro-clocks`, `make current-density` and
  `make strict-antenna` run the project's own checks on the final databases; current density needs a
  whole sign-off run first. `make long-drain` runs 1,000 shortest frames on the RTL, outside CI.
- `make signoff` is the release: both levels from a clean checkout to GDS with their ECO rounds and
  hand-off views, the sign-off command at each level, then the project's own checks. It takes about
  three hours on four cores.
- `make handoff-readback` reads every hand-off view back in OpenROAD and lists what each session read.

Every tool runs on four threads on any host, so that runs repeat exactly, and is pinned to the last four
cores that make may use unless you name them with `CPUS=a-b`.

The flow drives OpenROAD-flow-scripts from `flow/BLOCK/setup.mk` with the project's own floorplan,
pin, grid, scan and clock scripts. Constraints are in `constraints/BLOCK/MODE.sdc` and the sign-off
configurations in `signoff/`.
