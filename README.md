# Fulvous-BBFB

Fulvous-BBFB is the horizontal-plane bunch-by-bunch feedback processor of a 1,024-bucket ring at
476 MHz, built in IHP SG13G2 (ihp-sg13g2) at 119 MHz. Four copies of one hardened partition
(`bbfb_lane`), each owning 256 bunches at one sample per cycle, sit around a top level (`bbfb_top`)
that holds the tune NCO and tracker, the fit gain, the grow-damp sequencer, the kick merge, the
capture SRAMs and the AXI4-Lite registers. Each lane runs a 6-tap turn-by-turn feedback filter
with two coefficient sets, a complex demodulator, a log-magnitude stage and a per-bunch growth fit.

![Routed top](runs/top_routed.png)

The routed top (2,919.84 x 2,271.78 um): the four lanes in the corners as hardened blocks, the
vertical channel between them, and the band across the middle with the capture SRAMs at its ends.
The lane is 1,440.00 x 899.64 um; its placement is in [runs/lane_placed.png](runs/lane_placed.png).

The design is **not signed off**. Both levels are routed to GDS. The lane gives SIGNOFF PASS in its
whole sign-off run (lane-signoff-7). The top's whole run (top-signoff-3) passes DRC, LVS, IR drop,
equivalence, gate-level simulation, clocks and 20 other checks (27 in all), and fails setup and hold
timing, electrical limits, levels and the record; those misses stand in
[signoff/pending](signoff/pending). Its levels check failed because the lane's run predated the
AXI ready change in the top RTL, which the lane's bench includes; with the lane's rerun
(lane-signoff-7) it passes.

## RTL freeze

The RTL is frozen at commit b048bee, which made the AXI readies `axi_clk` registers after the top's
timing showed that a ready gated by a `clk` register can't meet its port budget. From that commit on,
an RTL change needs a reason from a report, a review or a failing test.

## Status

Figures are from the runs listed in [runs/runs.rst](runs/runs.rst). Timing is at the slow corner
for setup and the fast corner for hold, with 5% OCV and 0.25 ns setup uncertainty, on sign-off's
extraction unless the row says otherwise.

| target | limit | measured | run, commit |
|---|---|---|---|
| bench runs pass at both levels | all 12 | 12 of 12 | top-signoff-3, 2db57d9 |
| samples per cycle (workload) | at least 4.0 | 4.000 | top-signoff-3, 2db57d9 |
| sample-to-kick latency | at most 12, constant | 12 in every run | top-signoff-3, 2db57d9 |
| crossing-bus latency | exactly 2 | 2 in every run | top-signoff-3, 2db57d9 |
| coverage (in CI) | 90% lines and branches | top 97.2% / 96.9%, lane 97.5% / 96.4% | top-signoff-3, 2db57d9; lane-signoff-7, ac40938 |
| mutants caught (top) | 26 of 30, 14 of 20 control | 29 of 30, 19 of 20 | top-signoff-3, 2db57d9 |
| mutants caught (lane) | 26 of 30, 14 of 20 control | 30 of 30, 20 of 20 | lane-signoff-7, ac40938 |
| lane cells at synthesis (logic, no buffers or ties) | estimate 17,000, limit 34,000 | 17,393 at TAPS 6 | lane-synth-taps6, 610f249 |
| top cells (logic, no buffers or ties) | estimate 13,000, limit 26,000 | 20,669 | top-route-2, 78870b2 |
| lane sign-off (whole run, both modes) | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed | lane-signoff-7, ac40938 |
| lane setup and hold | 0 or better | +0.072 ns, hold +0.041 ns | lane-signoff-7, ac40938 |
| lane DRC, LVS, IR drop | clean, at most 1% | 0 markers, LVS pass, 0.15% | lane-signoff-7, ac40938 |
| lane utilization | 52% | 57.1% (open) | lane-signoff-5, ee747f6 |
| top sign-off (whole run, both modes) | SIGNOFF PASS | FAIL: slack, electrical, levels, record; 27 checks passed (levels passes since lane-signoff-7) | top-signoff-3, 2db57d9 |
| top setup (func, slow) | 0 or better | -1.308 ns, 166 endpoints, TNS -65.5 ns (open) | top-signoff-3, 2db57d9 |
| top hold (both modes) | 0 or better | -0.254 ns slow, -0.101 ns fast, 9 to 10 endpoints (open) | top-signoff-3, 2db57d9 |
| top DRC, LVS, antenna, routing | clean | pass | top-signoff-3, 2db57d9 |
| top static IR drop | at most 2% | 0.21% | top-signoff-3, 2db57d9 |
| flat timing, both levels, both modes | met | setup -1.308 ns, hold -0.254 ns (open) | make measure-flat-timing, 2db57d9 |
| clock insertion delay (flat) | at most 5.1 ns | 3.108 ns slow, 1.388 ns fast | make measure-clock, 2db57d9 |
| tap-arrival spread | within 100 ps | 1.4 ps slow, 6.0 ps fast | make measure-clock, 2db57d9 |
| flat clock skew | at most 0.8 ns | 1.904 ns slow, 0.844 ns fast (open) | make measure-clock, 2db57d9 |
| hold-buffer share | under 10% of cell area | lane 1.48%, top 1.96%, die 1.60% | make measure-hold-share, 2db57d9 |
| plain channel width | at most 40 um | 39.84 um, both channels | make measure-channels, 2db57d9 |
| lane aspect ratio | 1.6:1 | 1.60 | make measure-lane-area, 2db57d9 |
| scan shift flush, every chain | every chain | lane 2 x 891 flops; top 10 chains, 9,973 flops through the lanes | check-scan-lane, ee747f6; check-scan-top on the routed top, 2db57d9 |
| four-state reset simulation | no control output unknown | 0 of 1,036 cycles | check-four-state, b048bee |
| lane and top constraints (`signoff --early`) | pass | pass | CI on a clean clone, cc2e304 |

The CSV files of the project's own measurements are in runs/measure/, copied from build/measure/ as
`make measure` wrote them.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog: lane, top, and the SRAM and clock-gate wrappers |
| tb/ | the self-checking top-level testbench |
| model/ | the bit-accurate reference model, the bench case generator, the fit-range and mode studies |
| tests/cases/ | the bench scenarios and the bad inputs of the project's own checks |
| constraints/ | SDC of each level, functional and scan |
| flow/ | synthesis settings and the Tcl stages of each level |
| scripts/ | the floorplan check, the scan flush, the four-state run, the own measurements and the layout picture |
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

It generates the bench cases from the model, runs `signoff run --only lock,design,bench,coverage`
and the mutant check at both levels, takes the lane through placement and holds it to the floorplan
and scan targets (`make lane-check`, and `make lane-check-cases`, which must see that check fail on a
flipped macro), flushes the lane's scan chains (`make check-scan-lane`), runs the four-state reset
simulation (`make check-four-state`), synthesises the top and runs `signoff run --early` at both
levels. Each of the project's own checks first runs on its bad input from tests/cases and must fail
there.

    make signoff

rebuilds every level from the committed files to GDS (lane to its ECO stage and timing views, then
the top through its H-tree, repair, routing and ECO stages), runs each level's whole sign-off, the
scan flush of every chain of both levels on the routed databases (`make check-scan-final`), the
four-state run and the project's own measurements (`make measure`), and reports how many of these
steps passed. It takes several hours. A stage is redone when the content of its committed inputs
changes: each input has a checksum file under build/stamps.

Other targets: `make lane-place`, `make lane-eco`, `make lane-views`, `make lane-latency`,
`make top-place`, `make top-cts`, `make top-repair`, `make top-route`, `make top-eco`,
`make check-scan-top`, `make measure-flat-timing` (and the other `measure-*` targets),
`make model-study` (fit-range and mode studies), `make runs/lane_placed.png` and
`make runs/top_routed.png`.

## Known weaknesses

- Lane 1's `sum_out_warmup` stuck at 0 survives, and no run at the top can catch it. The four lanes
  take one marker and one reset, so their warm flags are equal in every cycle, and a warm-up always
  ends with a slot-255 sample. The warm samples that only lanes 0 and 1 add to the chain are the
  last two of that turn, in a tracker window that lane 3 has already flagged with its first sum, and
  the sequencer sees the same samples through the lanes' `warmup` status.
- Capture SRAM 1's clock inverted survives, and no zero-delay simulation can show it. Every input of
  the macro comes from registers on the rising clock edge, so with the clock inverted the macro makes
  the same accesses in the same order half a cycle early. Its read data differ from the correct
  macro's only until the next rising edge, and the capture takes them two cycles after the read. No
  access in between can change them, because writes leave the macro's output as it is and no read
  is issued while one is in progress. Only timing analysis of a netlist with the inversion would see
  it.
- `rst_n` stuck at 1 in the per-bunch readout's reset register survives. That unit then enters reset
  one cycle late while every unit around it is already in reset, so no run sees it, and it is
  probably equivalent.
- In two of seven random stress runs of 100,000 cycles, four COEF writes that took effect within a
  cycle of a marker were answered SLVERR by the model and OKAY by the RTL. The bench cases place
  their operations inside the timing window that avoids this, and the difference is not explained.
- The grow-damp run reads the growth rate 12% high from the log magnitude, because the magnitude is
  linear within each octave (runs/grow-damp.rst). The specification does not state this.
