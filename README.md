# Fulvous-BBFB

Fulvous-BBFB is the horizontal-plane bunch-by-bunch feedback processor of a 1,024-bucket ring at
476 MHz, built in IHP SG13G2 (ihp-sg13g2) at 119 MHz. Four copies of one hardened partition
(`bbfb_lane`), each owning 256 bunches at one sample per cycle, sit around a top level (`bbfb_top`)
that holds the tune NCO and tracker, the fit gain, the grow-damp sequencer, the kick merge, the
capture SRAMs and the AXI4-Lite registers. Each lane runs a 6-tap turn-by-turn feedback filter
with two coefficient sets, a complex demodulator, a log-magnitude stage and a per-bunch growth fit.

![Routed top](runs/top_routed.png)

The routed top (3,059.04 x 2,354.94 um) of release-5: the four lanes in the corners as hardened
blocks, each with its four SRAMs, the 39.84 um channel between them, the band across the middle with
the two capture SRAMs, and the H-tree by layer: from the north pin down the channel on TopMetal1
(red) to the band centre, east and west along the band's middle row on Metal5 (blue), and up and
down on TopMetal1 to the clock pins of each pair of lanes, with the via stacks at pins in black. The
lane is 1,509.60 x 941.22 um at 52% utilization; its placement is in
[runs/lane_placed.png](runs/lane_placed.png).

**Release 1.1 is declared at commit e747405.** One `make signoff` from a clean clone of that commit
with an empty build folder (release-5, runs/release.rst) ended with every step passed ("7 passed, 0
failed", 86 minutes): both levels rebuilt from the committed files to GDS, SIGNOFF PASS at both
levels in whole runs (lane 30 checks, top 31 checks, the record check passing at both against
runs/signoff.csv), the scan flush of every chain on the routed databases, the four-state run, the
project's own measurements, the hand-off views and the grow-damp case on the RTL and the netlists.
`signoff run --release` then passed at both levels on that run's databases (lane-release-3, 30
checks; top-release-3, 31 checks). The top's rows of runs/signoff.csv come from top-signoff-7, whose
figures release-5 repeated to the last digit, and the lane's from lane-signoff-11, a `--record` run
on release-5's lane. The figures in the table below come from release-5 unless a row names another
run.

Release 1.1 differs from release 1.0 (c08be08, release-4) in the top's clock tree. Release 1.0's
H-tree did not lie on the layers that the specification gives it: its trunk and tap branches ran on
Metal4 (377 to 470 um a net) and its east arm on Metal3 to TopMetal1, since the signal router wired
it. In release 1.1 every H-tree net is a scripted, mirrored pre-route on Metal5 and TopMetal1
(specification, Clock tree; runs/htree-preroute.rst), and the top's own scan chains are ordered by
clock tree (specification, Clocking, scan and clock gating).

**Release 1.2 is not declared.** It makes two functional changes as ECOs on release 1.1's routed
databases (doc/eco.rst): the lane's log magnitude gains its correction (specification, Log
magnitude; runs/log-magnitude-eco.rst), and the sequencer clears STATUS.fit_valid at every
warm-up, since a warm-up writes 0 into every fit word (specification, Grow-damp sequencer;
runs/fit-valid-eco.rst). The changed cones are copied into release 1.1's routed lane, and the top
takes one gate before its `fit_valid` register and the patched lane's GDS. Before 11296fd the top
was release 1.1's database byte for byte with the patched lane's GDS, and that flow runs at
c33193b. In the development build at 11296fd, with release 1.1's levels rebuilt from the committed
files, the ECO lane gave SIGNOFF PASS (32 checks), the ECO top SIGNOFF PASS (32 checks, its frozen
check now passing from release 1.1's database) and the grow-damp configuration SIGNOFF OPEN on the
growth-rate goal alone (runs/fit-valid-eco.rst). No clean `make signoff` has run since 11296fd.
Release 1.2 stays open on the items in signoff/pending: the growth-rate goal of the grow-damp configuration, which one bunch misses (-3.78%, against +12.83% in release
1.1; runs/grow-damp.rst) because of the growth fit's dithered rounding of the intercept a, not the
log magnitude (runs/grow-damp-study.rst), and the lane's supply grid, which has no Metal5 across
its core although the requirements ask for a partition grid on Metal5 and TopMetal1.

## RTL freeze

The RTL was frozen at commit b048bee, which made the AXI readies `axi_clk` registers after the top's
timing showed that a ready gated by a `clk` register can't meet its port budget. Two changes followed
with their reasons. At 6cd31b7 each top unit and each lane got its own core reset register, because
top-signoff-3 failed setup by -1.308 ns at the slow corner on the path from the single
`stretched_reset_n` register across the band into the capture `slot_hit` registers. At 8c8f036 the
lane's slot counter resets to 255, so the last sample in reset is slot 0 as the specification states.
The testbench had allowed `kick_marker` one cycle early before the first marker, and that tolerance
is removed.

## Status

Figures are from release-5, the `make signoff` run of release 1.1 at e747405, unless a row names
another run; runs/runs.rst lists every run. Timing is at the slow corner for setup and the fast
corner for hold, with 5% OCV and 0.25 ns setup uncertainty, on sign-off's extraction.

| target | limit | measured | run, commit |
|---|---|---|---|
| `make signoff` from a clean checkout | every step passes | 7 of 7 steps passed, 86 minutes | release-5, e747405 |
| lane sign-off (whole run, both modes) | SIGNOFF PASS | SIGNOFF PASS, 30 checks; `--release` SIGNOFF PASS, 30 checks | release-5, lane-release-3, e747405 |
| top sign-off (whole run, both modes) | SIGNOFF PASS | SIGNOFF PASS, 31 checks; `--release` SIGNOFF PASS, 31 checks | release-5, top-release-3, e747405 |
| bench runs pass at both levels | all 12 | 12 of 12 | release-5 |
| samples per cycle (workload) | at least 4.0 | 4.000 | release-5 |
| sample-to-kick latency | at most 12, constant | 12 in every run | release-5 |
| crossing-bus latency | exactly 2 | 2 in every run | release-5 |
| coverage | 90% lines and branches | pass at both levels | release-5; CI |
| mutants caught | 26 of 30, 14 of 20 control | lane 30 of 30 and 20 of 20; top 29 of 30 and 18 of 20 (survivors in Known weaknesses) | release-5 |
| ECO mutants caught | 26 of 30, 14 of 20 control | ECO lane 30 of 30 and 20 of 20 (CI); ECO top 29 of 30 and 18 of 20, with the fit run reading back every bunch (28 of 30 before: a dither bit of lane 0's b rounding survived; release-7) | top-eco-mutants-sweep, e55bb7f; release-9, adcd57f; top-eco-signoff-4, 11296fd |
| lane setup and hold | 0 or better | +0.278 ns, +0.081 ns | release-5 |
| lane utilization and aspect | 52% within 1.5 points, 1.6:1 | 52.09%, 1.604 | make measure-lane-area, release-5 |
| lane die area (goal) | 1,365,000 to 1,465,000 um2 | 1,420,866 um2 | release-5 |
| top setup and hold | 0 or better | +0.173 ns, +0.104 ns | release-5 |
| top electrical, DRC, LVS, antenna | clean | pass | release-5 |
| top die area (goal) | 6,930,000 to 7,430,000 um2 | 7,203,858 um2 | release-5 |
| top static IR drop and power | at most 2% (top share) | pass; 250 mW | release-5 |
| flat timing, both levels, both modes | met | setup +0.103 ns, hold +0.084 ns | make measure-flat-timing, release-5 |
| clock insertion delay (flat) | at most 5.1 ns | 2.405 ns slow, 1.110 ns fast | make measure-clock, release-5 |
| H-tree on Metal5 and TopMetal1 | every run on those layers | all eight nets; TopMetal1 378 to 467 um a trunk or tap net, Metal5 623 um an arm, 7 um of Metal2 a tap net into the lane pins | make measure-taps, release-5 |
| tap-arrival spread | within 100 ps | 9.8 ps slow, 3.8 ps fast | make measure-taps, release-5 |
| flat clock skew | at most 0.8 ns | 0.575 ns slow, 0.300 ns fast | make measure-clock, release-5 |
| hold-buffer share | under 10% of cell area | lane 1.65%, top 0.29%, die 1.28% | make measure-hold-share, release-5 |
| plain channel width | at most 40 um | 39.84 um, both channels | make measure-channels, release-5 |
| lane port groups, four placements | met | worst setup +1.106 ns (lane 0 kick), worst hold +0.238 ns (lane 3 sum hop into the top, fast); all groups met | make measure-port-groups, release-5 |
| scan shift flush | every chain | routed lane 2 chains, 1,782 flops; routed top 10 chains, 9,988 flops; pass | make check-scan-final, release-5 |
| four-state reset simulation | no control output unknown | 0 of 1,036 cycles | make check-four-state, release-5 |
| hand-off views, both levels | from the ECO databases | GDS, LEF, Liberty slow/typ/fast (one corner a session), netlist, SPEF, SDC of both modes written | make views, release-5 |
| grow-damp capture and fit | measured against model and exact fit | table in runs/grow-damp.rst; gate-level runs read the same 268 words as the RTL | make grow-damp-netlist, release-5 |
| random AXI stress case | bench passes | seeds 1 to 6 pass; the bench fails first on two faulty models | make stress, 4dd257d |
| ECO: log magnitude against 256 log2(mag), every mag 1 to 45,056 | within 2 LSB | -1.673 to +1.232 LSB | make eco-model-check, eco-unit, ba3dc2d |
| ECO: rate fitted to m over 1/8 octave (mag from 256) | within 2% | -0.78% to +0.81% | make eco-model-check, ba3dc2d |
| ECO: rate fitted to m between the table's start points, every 1/32,768 octave, spans 1/8 to 1 octave | within 2% | -1.13% to +1.17% over 1/8 octave; the nearest-integer table fails at -2.35% | make eco-model-check, 7b02d58 |
| ECO: grow-damp lane fit of GROW, worst bunch (`growth_rate_error_pct`) | -2% to 2% | -3.78% (bunch 6); release 1.1 +12.83%; cause: the fit's dithered rounding, 1.8% standard deviation a bunch, least squares of m -0.17% to +0.53% (runs/grow-damp-study.rst) | release-9, adcd57f; `make eco-grow-damp-study`; open, signoff/pending |
| ECO: grow-damp capture fits, mean over bunches | within 2% | GROW +1.49% (release 1.1 +11.72%), DAMP2 +0.04% (-1.09%) | release-9, adcd57f |
| ECO lane sign-off (whole run) | SIGNOFF PASS | SIGNOFF PASS, 32 checks, setup +0.277 ns, hold +0.081 ns, 54.68 mW, static IR drop 0.160%; `--release` SIGNOFF PASS, 32 checks (lane-eco-release-3 on release-9's databases) | lane-eco-signoff-4, 11296fd |
| ECO frozen lane | only the patched cones | 550 cells added, 121 removed, 0 resized, 0 moved, 793 nets rerouted (775 to 792 in earlier clean builds; the count varies, see Known weaknesses) | lane-eco-signoff-4, 11296fd |
| ECO top sign-off (whole run) | SIGNOFF PASS | SIGNOFF PASS, 32 checks: frozen passes from release 1.1's database (1 cell added, 0 removed or moved, 3 nets rerouted), equivalence proves the one-gate patch against the patched RTL's synthesis; setup +0.173 ns, hold +0.104 ns, 251.34 mW, static IR drop 0.172%; mutants 29 of 30 and 18 of 20; lines 97.7%, branches 98.0% | top-eco-signoff-4, 11296fd |
| ECO grow-damp configuration (whole run) | SIGNOFF PASS | SIGNOFF OPEN, 31 passed; open only on the growth-rate goal (-3.78%); frozen passes as for the ECO top | grow-damp-signoff-3, 11296fd; open |
| ECO: STATUS.fit_valid after a warm-up that follows the fit | 0 once the fit words are zeroed | the fit run's early marker after the fit: STATUS 0x0001_f010 and zero fit words three turns later, on the RTL and the netlists; without the sequencer's change the run fails on that STATUS read alone (0x0001_f014) | `make eco-fit-valid-case`, 11296fd; top-eco-signoff-4 |
| ECO top patch | only the fit_valid change | 1 cell (`sg13g2_nor2b_1`), 3 nets rerouted, no routing or antenna violation, +2.506 ns setup slack through the gate on the stage's own extraction | top-eco-patch-1, 11296fd |
| lane supply grid (requirements, Partition) | Metal5 and TopMetal1 | Metal1 rails and TopMetal1 straps across the core, Metal5 straps only across the four SRAMs; static IR drop 0.159% VDD, 0.129% VSS against the lane's 1% share | lane-ir-1 on release 1.1's lane, c33193b; open, signoff/pending |
| ECO own checks | pass | scan flush of every chain, four-state, 7 of 7 measurements (flat setup/hold +0.1001/+0.0842 ns, skew 0.579 ns, taps 9.9/3.7 ps, port groups +1.101/+0.239 ns, hold share 1.27%), views, lane in top's GDS; grow-damp on RTL and netlists: 24 gatesim items PASS, goal fails on the miss | dev-checks-1, 11296fd |
| `make signoff` with the ECO from a clean checkout | every step passes | 8 of 10 steps passed, 146 minutes, with all three ECO configurations whole; eco-checks fails on the grow-damp goal alone, and grow-damp-netlist failed on a fault of the report script (fixed in fcbc16c, the step then passed on that build); not run since the top's ECO (11296fd) | release-10, f9e7dd8; open |
| CI on a clean clone, empty HOME | pass | 5 passed, 0 failed, 31 minutes beside sign-off runs (with the ECO steps, the fit case failing without the sequencer's change, the dense sweep of the log magnitude, the grow-damp study, the ECO mutants (top 29 of 30), the grow-damp configuration's design check and release 1.1's grow-damp case) | .ci/run, a62afd9 |

The CSV files of the project's own measurements are in runs/measure/, copied from build/measure/ as
the measure targets wrote them, with an excerpt of the tap-arrival report. The grow-damp capture and
fit from the workload is in [runs/grow-damp.rst](runs/grow-damp.rst) (`make grow-damp`, RTL only).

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
and the mutant check at both levels, runs release 1.1's grow-damp case and its report on the RTL
(`make grow-damp`), takes the lane through placement and holds it to the floorplan
and scan targets (`make lane-check`, and `make lane-check-cases`, which must see that check fail on a
flipped macro), flushes the lane's scan chains (`make check-scan-lane`), runs the four-state reset
simulation (`make check-four-state`), synthesises the top, runs `signoff run --early` at both
levels and runs the random AXI stress case (`make stress`, below). For the log-magnitude ECO it also
applies the patches of eco/ to a copy (`make eco-copy`), checks the model's error and rate targets
(`make eco-model-check`), runs the unit testbench of the log magnitude over every reachable mag
(`make eco-unit`), runs bench, coverage and mutants of both ECO configurations (`make ci-eco`),
requires the top's fit run to fail on the copy without the sequencer's change and to pass on the
whole copy (`make eco-fit-valid-case`), and
writes runs/grow-damp-study.rst, the sources of the grow-damp lane fit's error, after its replay of
the fit fails on a lane model with the dither halves swapped (`make eco-grow-damp-study`).
Each of the project's own checks first runs on its bad input from tests/cases and must fail
there.

    make signoff

rebuilds every level from the committed files to GDS (lane to its ECO stage and timing views, then
the top through its H-tree, repair, routing and ECO stages), runs each level's whole sign-off, the
scan flush of every chain of both levels on the routed databases (`make check-scan-final`), the
four-state run, the project's own measurements (`make measure`), the hand-off views (`make views`)
and the grow-damp case on the RTL and the netlists (`make grow-damp-netlist`). It then builds the ECO
(`make eco-built`: synthesis of the patched RTL, the patch and repair stages of the lane, its GDS and
views, the top's GDS), runs the three ECO configurations whole (the lane, the top, and the top with
the grow-damp case; `make eco-signoff`) and the same own
checks on the ECO databases (`make eco-checks`), and reports how many of these steps passed. It takes several hours. A stage is redone when the content of its committed inputs
changes: each input has a checksum file under build/stamps.

`make stress` generates a random AXI case of 100,000 cycles from the model (tests/cases/stress.py,
seeded by `STRESS_SEED`, 1 by default) and runs the top's bench on it alone, with `signoff run --only
design,bench`. The case writes and reads both coefficient sets, ROLE_MAP, CONTROL, the sequencer turn
registers and the other registers, many of them timed to take effect within a few cycles of a slot 0
or a tick, over an oscillating beam with six missing markers. Five times in the run it starts a
capture series of its own and reads each record in the turn that collects it: words written early
and late in the turn and words past the end of the list, before and after their write. Seeds 1 to 6
make 126 to 164 such reads each, of which 75 to 102 are compared with the new bytes, 46 to 80 with
the old ones, and at most one is left unchecked. The bench must first fail on the expectations of
two faulty models. One judges a COEF write when issued instead of at the edge where it takes effect
(the fault that ff97e80 corrected, tests/cases/stress_judged_at_issue.py), and one answers a read
of the record in collection with the record's previous contents
(tests/cases/stress_capture_read_old.py, 65 to 81 failed reads a seed).
Seeds 1 to 6 pass, and each takes about 50 s with both failing runs. SELECT is written only before
the first capture, since the interface specification leaves the records collected around a SELECT
write unspecified. CI runs `make stress` with seed 1.

`make views` writes the hand-off views of both levels (GDS, LEF, Liberty at three corners, netlist,
SPEF and the SDC of both modes) under build/views. Other targets: `make lane-place`, `make lane-eco`, `make lane-views`, `make lane-latency`,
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
- In release 1.1 the grow-damp run reads the growth rate 12% high from the log magnitude, because
  the magnitude is linear within each octave and the mode grows by only 0.37 of an octave in GROW
  (runs/grow-damp.rst). The specification (Log magnitude) gives the bound: a rate fitted over part
  of an octave is scaled by -31% to +39%. Release 1.2's correction removes it.
- The lane fit of one bunch over a short stretch is noisy: over the 256 turns of GROW its dithered
  rounding scatters b with a standard deviation of 1.8% of the rate, so the worst of the 8 bunches
  lies within 2% of the exact fit in only 7.5% of random dither sequences, while least squares of
  m lies within -0.17% to +0.53% (runs/grow-damp-study.rst). Nearly all of the scatter comes from
  the rounding of the intercept a (LSB 2^-10): dithering a alone gives 1.82% to 1.87%, b alone 0.11%
  to 0.13%, and an 18-bit a with a 14-bit b in the same word would give 0.62% to 0.68%. The
  growth-rate goal on the worst bunch (-3.78%) therefore stays on the pending list; the fit word and
  its formats are unchanged.
- The ECO lane is not repeated exactly by a clean rebuild. Release 1.1's lane DEF repeats byte for
  byte (release-9 against release-10), but flow/eco/lane_patch.tcl walks the touched nets in the
  order of `lsort -unique` on their database handles, whose text follows memory addresses, so its
  fanout buffers are numbered and inserted in a different order in each run. The ECO lane's
  sign-off figures repeat, but its placement and the count of rerouted nets (775 to 793 over the
  builds) do not (runs/release.rst, release-10). Walking the nets by name would fix it; it
  changes the ECO lane and needs the whole ECO run again. The top's ECO stage reroutes a fixed
  list of three nets.
- The reference model takes STATUS.warmup 3 to 4 cycles earlier than the RTL shows it, which a
  probe case of STATUS reads around an early marker showed (runs/fit-valid-eco.rst). The bench
  masks those bits within -9 to +6 cycles of a change, so the offset is not seen, and the bench does
  not check them closer to a change than that. STATUS.fit_valid is placed exactly.
- The H-tree's east taps arrive 9.8 ps after the west ones at the slow corner in release-5 (3.8 ps
  at the fast corner; limit 100 ps). The wiring is mirrored; the extraction gives the east arm and
  tap run 7 and 12 fF more than the west ones, from coupling to signal wires that are not mirrored
  (runs/htree-preroute.rst).
- The top's own trees take the clock from the last trunk run, above the centre buffer, so a
  lane-to-top path shares the clock tree only down to that run's driver (design review H1). Flat hold
  at the fast corner is +0.084 ns in release-5 and the worst port group +0.238 ns.
- The top's scan chains keep each clock tree's flops together, latest tree first by its mean arrival
  at the fast corner; a single hop between trees can still see a capture flop later than its launch
  flop, and no lockup latch guards it (design review H2). Sign-off times every hop's hold at both
  corners: +0.104 ns at the fast corner, on a hop inside the band tree.
- The H-tree's RMS and peak currents are not checked, since the technology LEF gives only average
  current limits (design review H5); the branch buffers' outputs carry about 0.8 mA RMS on four Via1
  cuts.
- The H-tree wiring check takes a via or a Metal1 to Metal4 shape within 6 um of a pin as pin access,
  so it would not see a stack moved off its pin by a few um (design review H3); the buffers are
  placed LOCKED and marked don't-touch, and LVS checks the connections.
