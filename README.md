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

![opah_trk placed: four partitions in the west column, frame buffers in the east arm, notch at the northeast](runs/opah_trk_placed.png)

The picture is the top after placement (run top-place-3 in [runs/runs.rst](runs/runs.rst)).

## Targets and results

The design is **not signed off**. Figures come from commit 8d395ba and the runs named beside them.
Physical figures are from the flow's own reports, except those marked signoff-te-1 and signoff-te-2, the
partition's whole `signoff` runs before and after its ECO rounds. The partition now stands open on two
items, listed in `signoff/pending`: the rtl comparison, which cannot pair 271 registers that synthesis
flattened from small arrays, and the record row. The top has had no whole run yet.

| Target (specification) | Measured | Run |
|---|---|---|
| Throughput 4 samples a cycle | 4.0 | testbench `+test=workload`, `signoff --only bench` |
| Retune latency at most 32 cycles | 26 cycles (R = 14) | testbench `+test=workload` |
| Core clock 8.333 ns at slow 1.08 V 125 C with 5% OCV, partition | +0.177 ns setup in every mode with extracted parasitics | signoff-te-2 |
| Core clock, top | placed WNS +0.39 ns; after clock tree -0.04 ns | top-place-3, top-cts-3 (flow reports) |
| Hold at the fast corner | partition +0.064 ns; top +0.06 ns after its clock tree (flow report) | signoff-te-2, top-cts-3 |
| Partition start utilization 54% | core sized at 54%, 1803 x 862 um | te-place-3 |
| Channels between partitions at most 50 um | 41.65 um | top-place-2 |
| Notched outline, 40% of width by 45% of height | die 3295.6 x 3722.7 um, notch from 0.6 W and 0.55 H | top-place-2 |
| Five TopMetal2 taps a rail, west and south, none at the notch | placed, grid connected | top-place-2 |
| Partition cells, estimate 17,000 | 33,229 at R = 14 | te-place-3 (synthesis) |
| Top cells, estimate 11,000 | 5,724, partitions and macros included as cells | top-place-3 (synthesis) |
| Static IR drop, partition share 0.64% at the workload | 0.051% over the block pins at 90.2 mW | signoff-te-2 |
| Static IR drop at the top's real taps, 0.96% at the workload | not run | |
| Current density under 70% of the DC limit | not run | |
| DRC and LVS clean | partition: DRC 0 markers, LVS clean; top not run | signoff-te-2 |
| Scan and BIST shown on the final netlist | partition routed netlist: BIST fault check and scan shift pass, four-state check fails on `scan_out` | project-checks-1 |

## What is closed and what is open

Closed: the specification, the bit-exact reference model and its phase error budget, the RTL at full
size, the self-checking testbench (all 11 runs pass; coverage 99.45% of lines and 97.02% of branches;
mutants caught 29 of 30 and 18 of 20 at the top, 28 of 30 and 16 of 20 at the partition), the
constraints of the three modes at both levels with early sign-off passing, placement of both levels on
their designed floorplans, the partition routed to GDS, and the project's own four-state, BIST fault
and scan shift checks. Open: sign-off at both levels (the partition passes all but the rtl comparison and the record,
listed in `signoff/pending`; the top has had no whole run), the top's last 0.04 ns after its clock tree and its routing, the hand-off views, the power-grid analysis at the real taps
and current density, and the scan chain ends (the partition's chains end on data registers without
reset, so the four-state check sees `scan_out` unknown on the routed netlist, and the top's pclk chain
ends on a synchronizer's first stage). Mutants that no pin-level test can see are listed in
[runs/mutants-1.rst](runs/mutants-1.rst).
The run records in [runs/](runs/) say what each run decided.

## Building and testing

You need the installed `signoff` command (the project's sign-off), OpenROAD with its flow scripts
(`$FLOW_HOME`), Yosys, Verilator, Icarus Verilog, KLayout, the IHP SG13G2 kit in `$PDK_ROOT`, and
Python 3.11 with pytest.

- `make ci` is the test command: the model's tests, `signoff run --only lock,design,bench,mutants` at
  both levels, the partition's flow through placement with its checks, early sign-off at both levels,
  and the floorplan check shown failing on a broken database. `.ci/run` installs what it needs and
  calls it.
- `make` builds both levels through the top's clock tree into `build/`.
- `make tone_engine-final` and `make opah_trk-final` continue to GDS.

The flow drives OpenROAD-flow-scripts from `flow/BLOCK/setup.mk` with the project's own floorplan,
pin, grid, scan and clock scripts. Constraints are in `constraints/BLOCK/MODE.sdc` and the sign-off
configurations in `signoff/`.
