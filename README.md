# Fulvous-BBFB

Fulvous-BBFB is the horizontal-plane bunch-by-bunch feedback processor of a 1,024-bucket ring at
476 MHz, built in IHP SG13G2 (ihp-sg13g2) at 119 MHz. Four copies of one hardened partition
(`bbfb_lane`), each owning 256 bunches at one sample per cycle, sit around a top level (`bbfb_top`)
that holds the tune NCO and tracker, the fit gain, the grow-damp sequencer, the kick merge, the
capture SRAMs and the AXI4-Lite registers. Each lane runs a 6-tap turn-by-turn feedback filter
with two coefficient sets, a complex demodulator, a log-magnitude stage and a per-bunch growth fit.

![Placed lane](runs/lane_placed.png)

The placed lane (1,440.00 x 899.64 um): history SRAMs along the north edge, the I/Q and fit SRAMs
on the west edge, the ports on the south edge near the east corner.

The design is **not signed off**. The lane has been routed to GDS, repaired by an ECO stage and
gives SIGNOFF PASS in its whole sign-off run (lane-signoff-4). The top has reached placement; its clock trees, routing, GDS and sign-off, and
flat timing across both levels, are the next work.

## Status

Figures are from the runs listed in [runs/runs.rst](runs/runs.rst). Timing at placement uses ideal
clocks and estimated parasitics at the slow corner with 5% OCV and 0.25 ns uncertainty.

| target | limit | measured | run, commit |
|---|---|---|---|
| bench runs pass at both levels | all 12 | 12 of 12 | signoff `--only lock,design,bench`, eec0c59 |
| samples per cycle (workload) | at least 4.0 | 4.000 | bench workload, eec0c59 |
| sample-to-kick latency | at most 12, constant | 12 in every run | bench, eec0c59 |
| crossing-bus latency | exactly 2 | 2 in every run | bench, eec0c59 |
| mutants caught (top) | 26 of 30, 14 of 20 control | 26 of 30, 19 of 20 | signoff `--only mutants`, f6a04a4 |
| mutants caught (lane) | 26 of 30, 14 of 20 control | 29 of 30, 20 of 20 | lane-signoff-2, 1f2300d |
| lane cells at synthesis (logic, no buffers or ties) | estimate 17,000, limit 34,000 | 17,393 at TAPS 6 | lane-synth-taps6, 610f249 |
| top cells (logic, no buffers or ties) | estimate 13,000, limit 26,000 | 20,639 | top-place-2, f6a04a4 |
| lane placed setup WNS, slow | no worse than -0.42 ns | +0.23 ns, TNS 0 | lane-place-taps6, 610f249 |
| lane utilization | 52% | 53% | lane-place-taps6, 610f249 |
| top placed setup WNS, slow | met | -1.08 ns (AXI ready outputs), TNS -3.70 ns | top-place-2, f6a04a4 |
| lane and top constraints (`signoff --early`) | pass | lock, sdc, constrained, exceptions pass | lane-early, top-early, f6a04a4 |
| lane sign-off (whole run, both modes) | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed | lane-signoff-4, 066ceda |
| lane setup and hold at sign-off | 0 or better | +0.072 ns (slow), hold +0.041 ns (fast) | lane-signoff-3, 844cd8c |
| lane DRC, LVS, routing, antenna | clean | 0 DRC markers, LVS pass, 0 router violations | lane-signoff-3, 844cd8c |
| lane static IR drop | at most 1% | 0.15% | lane-signoff-2, 1f2300d (ir passes again in lane-signoff-3) |
| lane coverage | 90% lines and branches | 97.5% lines, 96.4% branches | lane-signoff-2, 1f2300d |
| lane utilization at sign-off | 52% | 57.1% | lane-signoff-2, 1f2300d |
| scan shift flush (lane, top's own chains) | every chain | lane 2 x 891 flops, top chains 8 and 9 | check-scan-lane, check-scan-top, 1e1e1f2 |
| four-state reset simulation | no control output unknown | 0 of 1,036 cycles | check-four-state, 1e1e1f2 |
| clock insertion, tap spread, flat skew, hold-buffer share | 5.1 ns, 100 ps, 0.8 ns, 10% | top clock not built yet | |
| top static IR drop | at most 2% | not measured yet | |
| flat timing with extracted parasitics | met | not run yet | |
| top DRC, LVS | clean | not run yet | |

Open items stand in [signoff/pending](signoff/pending).

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog: lane, top, and the SRAM and clock-gate wrappers |
| tb/ | the self-checking top-level testbench |
| model/ | the bit-accurate reference model, the bench case generator, the fit-range and mode studies |
| tests/cases/ | the bench scenarios and the bad inputs of the project's own checks |
| constraints/ | SDC of each level, functional and scan |
| flow/ | synthesis settings and the Tcl stages of each level |
| scripts/ | the floorplan check and the layout picture |
| signoff/ | sign-off configurations, locked limits and the open items |
| doc/ | specification, interface, design review and integration notes |
| runs/ | the table of runs and their records |

## Tools

The project needs the machine's `signoff` command (the project's sign-off), OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout
with its Python module (`$PYTHON_EXE`), Python 3 with NumPy, and the ihp-sg13g2 kit in `$PDK_ROOT`.

## Commands

The test command, which CI runs through `.ci/run`, is

    make ci

It generates the bench cases from the model, runs `signoff run --only lock,design,bench` and the
mutant check at both levels, takes the lane through placement and holds it to the floorplan and scan
targets (`make lane-check`, and `make lane-check-cases`, which must see that check fail on a flipped
macro), flushes the lane's scan chains (`make check-scan-lane`), runs the four-state reset simulation
(`make check-four-state`), synthesises the top and runs `signoff run --early` at both levels. Each
of the project's own checks first runs on its bad input from tests/cases and must fail there. Other targets:
`make lane-place`, `make lane-gds`, `make lane-eco` and `make lane-views` (the lane through
routing, GDS, the ECO stage and its timing views), `make top-place`, `make check-scan-top`, `make model-study` (fit-range and mode studies, outside CI) and
`make runs/lane_placed.png`.
