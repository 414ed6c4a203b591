=============
Release runs
=============

``make signoff`` from a clone of the repository with an empty build folder, at a fixed thread count
(4 threads for placement and repair, 8 for routing and the ECO, ``SIGNOFF_JOBS=8``).

release-1 (afb2078)
===================

The lane was built to its ECO stage and views, and its sign-off started; the top stopped at its
clock tree::

    Error: cts.tcl, 332 couldn't open "build/top/lane_estimate/bbfb_lane_slow.latency": no such file or directory

The top's make exported the lane abstract that it chose when it started. ``make signoff`` starts
before the lane's views exist, so it chose the estimate from the lane's RTL and handed it to every
make below it, the top's synthesis and stages among them; the databases of the earlier runs had been
built with the lane's views. The abstract is no longer exported, synthesis
gets it by name, and ``make signoff`` builds the lane to its views in a step of its own before the
step that runs the lane's sign-off beside the top's flow (1f8c946). The steps after it that need the
top failed with it, and the run was stopped.

release-2 (1f8c946)
===================

The top's synthesis, now with the lane's views, gave the same netlist as the earlier runs, byte for
byte. The lane repeated lane-signoff-10 to the last digit (SIGNOFF PASS, 30 checks, record passed).
The top's placement already differed from the earlier databases (32,698 cells against 32,782 at
global route), since those were built stage by stage outside make; its global route met setup with
+0.145 ns. The top's sign-off failed one item::

    FAIL  slack        29 of 30 items passed, 131 s
            fail setup/func/slow_1p08V_125C: -0.030775 ns (at least 0), axi_aclken to u_registers/g_select[7].u_clock_gate/u_cell/GATE; 2 of 6567 endpoints miss, by 0.05748 ns in all

The path runs from the ``axi_aclken`` port (4.2 ns input budget) across the die through five wire
buffers, then a fanout tree of sg13g2_buf_1 cells with 8 loads each (0.3 to 0.38 ns a stage) and an
sg13g2_a21oi_1 that drives the clock gate's enable with 0.6 ns of slew. The ECO's repair_timing had
started from -0.056 ns on sign-off's extraction of 6_final, resized five cells and stopped at
-0.040 ns (RSZ-0062). The ECO now first swaps every drive-1 gate or buffer on the paths under its
0.1 ns margin for the drive-4 twin (else drive-2), then runs repair_timing (64e4aad). On the same
parasitics, 12 cells swapped took the top from -0.06 to +0.11 ns. The run was stopped after the
top's LVS, with every other check that had run passing.

release-3 (64e4aad)
===================

``make signoff`` at 64e4aad in the clone and build folder of release-2, brought to 64e4aad by a
pull with no local change. Every stage whose inputs kept their content was kept by its checksum:
the lane, and the top up to 6_final. The ECO and every later step ran again. The ECO swapped 12
cells and then met the margin::

    worst slack max -0.06
    upsized 12 weak cells on paths under 0.1 ns
    worst slack max 0.11

The lane's sign-off repeated lane-signoff-10 to the last digit::

    SIGNOFF PASS bbfb_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults

At the time of this record every check of the top's sign-off that had ended had passed, slack among
them (setup +0.122 ns at the slow corner and hold +0.036 ns at the fast corner, read from its timing
reports), and its DRC decks were still running after 95 minutes, where top-signoff-5 took 47
minutes for DRC. The scan flushes, the four-state run, the measurements, the views and the
grow-damp step of this run had not started.

The session's stop ended this run in the top's DRC.

release-4 (c08be08): release 1.0
================================

``make signoff SIGNOFF_JOBS=8`` at c08be08 in a new clone with an empty build folder, on a machine
whose build cache was empty, from 20:33 to 21:53 (80 minutes). The flow at c08be08 is the flow of
64e4aad; the commits between them change docs and runs/ only. The run ended::

    7 passed, 0 failed

- lane-built: the lane from synthesis to its ECO stage, GDS, views and latency file.
- levels-signoff, the whole sign-off of each level beside the other::

      SIGNOFF PASS bbfb_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
      SIGNOFF PASS bbfb_top: 31 passed; not applicable: frozen, rebuilt, faults

  The lane repeated lane-signoff-10 to the last digit (setup +0.278 ns, hold +0.081 ns, 18,121
  synthesis cells, 1,420,866 um2). The top's ECO swapped 12 drive-1 cells under its margin and met
  it (``worst slack max -0.06`` before, ``worst slack max 0.24`` on its own extraction after); on
  sign-off's extraction setup is +0.122 ns at the slow corner and hold +0.036 ns at the fast corner,
  on the scan hop from ``u_nco/phase[22]`` into the scan input of ``u_axi_slave/s_axi_rdata[25]``.
  The top's DRC took 1,439 s. Mutants: lane 30 of 30 and 20 of 20 control, top 29 of 30 and 18 of 20.
- check-scan-final: each damaged copy failed first; then the routed lane flushed 2 chains through
  1,782 scan flops and the routed top 10 chains through 9,988.
- check-four-state: 1,036 cycles checked, 0 with an unknown control output, after the bad input
  failed.
- measure: all seven measurements passed (runs/measure/, copied from this run's build/measure; the
  tap-arrival excerpt is the first 30 lines of its report).
- views: both levels' hand-off views.
- grow-damp-netlist: the grow-damp case on the RTL and in 8 gate-level runs, each reading the same
  268 AXI words (runs/grow-damp.rst, written by this run).

``signoff run --release -j 4`` (lane) and ``-j 8`` (top) then ran on the same databases, each with
its own output folder::

    SIGNOFF PASS bbfb_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults   (lane-release-2)
    SIGNOFF PASS bbfb_top: 31 passed; not applicable: frozen, rebuilt, faults            (top-release-2)

The record check passed in all four runs: their figures lie within 2% of runs/signoff.csv, whose
rows come from lane-signoff-10 and top-signoff-5.

After these runs, ``make -B runs/top_routed.png runs/lane_placed.png`` in the same build folder
remade the lane from synthesis to its ECO stage as well as the pictures. The GDS of that rebuild and
the copy that the run's views had taken compare equal in cells and geometry (KLayout's LayoutDiff).
The top's databases were not touched, and runs/top_routed.png is drawn from them. A later
``signoff run --record`` of the top in that build folder, meant to renew the top's rows of
runs/signoff.csv, failed LVS on the lane (``nothing shows that this macro is clean``): the rebuilt
lane files were no longer the ones that the lane's sign-off had passed. It was stopped there, and
runs/signoff.csv keeps the rows of lane-signoff-10 and top-signoff-5.

Release 1.0 is declared at c08be08 with these verdicts.

release-5 (e747405)
===================

``make signoff SIGNOFF_JOBS=8`` at e747405 in a new clone with an empty build folder, from 03:37 to
05:04 (86 minutes). The flow at e747405 is the flow of 6b6e1db with the H-tree pre-routed on Metal5
and TopMetal1 (`H-tree pre-routed on its layers <htree-preroute.rst>`_); the commit after it changes
runs/signoff.csv and the picture only. The run ended::

    7 passed, 0 failed

- lane-built: the lane from synthesis to its ECO stage, GDS, views and latency file.
- levels-signoff::

      SIGNOFF PASS bbfb_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
      SIGNOFF PASS bbfb_top: 31 passed; not applicable: frozen, rebuilt, faults

  The lane repeated lane-signoff-10 to the last digit (setup +0.278 ns, hold +0.081 ns). The top
  repeated top-signoff-7 to the last digit: setup +0.173 ns at the slow corner, hold +0.104 ns at
  the fast corner (on a scan hop inside the band tree, shift mode), 486,550 um2 of cells, 250.07 mW.
  Its ECO upsized 30 drive-1 cells under its margin and then met it (``worst slack max -0.26``
  before, ``0.31`` on its own extraction after). The top's DRC took 1,418 s. The record check passed
  at both levels against runs/signoff.csv. Mutants: lane 30 of 30 and 20 of 20 control, top with the
  same three survivors as release-4.
- check-scan-final: each damaged copy failed first; then the routed lane flushed 2 chains through
  1,782 scan flops and the routed top 10 chains through 9,988, the top's two chains in their new
  order by clock tree.
- check-four-state: 1,036 cycles checked, 0 with an unknown control output, after the bad input
  failed.
- measure: all seven measurements passed (runs/measure/, copied from this run's build/measure; the
  tap-arrival excerpt is the first 53 lines of its report, the arrivals and the H-tree's wire
  lengths by layer). The H-tree wiring check failed first on the copy with its runs on Metal4, on
  the five nets moved there, and then passed on the routed top.
- views: both levels' hand-off views.
- grow-damp-netlist: the grow-damp case on the RTL and the netlists after its bad input failed
  (runs/grow-damp.rst, written by this run).

``signoff run --release`` (``-j 5`` for the lane, ``-j 6`` for the top) then ran on the same
databases, each with its own output folder::

    SIGNOFF PASS bbfb_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults   (lane-release-3)
    SIGNOFF PASS bbfb_top: 31 passed; not applicable: frozen, rebuilt, faults            (top-release-3)

The top's rows of runs/signoff.csv were recorded by top-signoff-7 in the development build, at the
flow of 6b6e1db, and release-5 and top-release-3 repeated its figures to the last digit. The lane's
rows were renewed by lane-signoff-11, ``signoff run --record`` of the lane in release-5's build
folder: SIGNOFF PASS, 29 checks and the record written (not compared in a --record run); its 15
figures equal the rows already committed, which came from lane-signoff-10, to the last digit.

Release 1.1 is declared at e747405 with these verdicts.

release-6 (8669ba8)
===================

``make signoff`` (``SIGNOFF_JOBS`` at its default of 12) at 8669ba8 in a new clone with an empty
build folder, on a machine whose build cache was empty, from 13:06 to 15:06 (119 minutes). The run
ended::

    8 passed, 2 failed

- The seven steps of release 1.1 passed: SIGNOFF PASS at both levels (lane 30 checks, setup
  +0.278 ns, hold +0.081 ns; top 31 checks, setup +0.173 ns, hold +0.104 ns, 250.07 mW), equal to
  release-5 to the last digit, with the scan flushes, the four-state run, the measurements, the
  views and the grow-damp case on the netlists.
- eco-built failed: the repair round of the ECO lane runs ``signoff run --only parasitics`` on the
  ECO configuration, which reads the ECO design description, and nothing had written it yet::

      ERROR parasitics   0 of 1 items passed, 0 s
              error run: design: there is no file build/eco/designs/bbfb_lane.json

  The development build had the file from the CI steps. The repair round now depends on
  ``eco-designs`` (8d65928).
- eco-signoff, which writes the design descriptions first, then built the rest of the ECO lane and
  ran both ECO configurations whole::

      SIGNOFF PASS bbfb_lane_eco: 32 passed; not applicable: rebuilt, levels
      SIGNOFF OPEN bbfb_top_eco (not signed off): 31 passed; open: frozen; not applicable: rebuilt, faults

  The ECO lane: setup +0.277 ns, hold +0.081 ns, 54.68 mW, frozen 550 cells added, 121 removed,
  0 resized, 0 moved, 789 nets rerouted; record passed. The top: setup +0.173 ns, hold +0.104 ns,
  251.33 mW; its frozen outline is the open item of the pending list (signoff 1.6d).
- eco-checks: 4 passed, 2 failed. The scan flushes, the four-state run, the measurements and the
  views passed on the ECO databases; eco-grow-damp and eco-grow-damp-netlist failed on the
  growth-rate goal alone (bunch 6, -3.78%), after each bad input had failed first, with the bench
  and the 8 gate-level runs passing.

The runs/grow-damp.rst that this run wrote differs from the committed one only in the commit that it
names and the simulation time.

release-7 (8d65928)
===================

``make signoff`` (``SIGNOFF_JOBS`` at its default of 12) at 8d65928 in a new clone with an empty
build folder, from 14:35 to 17:05 (149 minutes; its first half shared the machine with the end of
release-6). The run ended::

    9 passed, 1 failed

- The seven steps of release 1.1 passed, as in release-6: SIGNOFF PASS at both levels (lane 30
  checks, setup +0.278 ns, hold +0.081 ns; top 31 checks, setup +0.173 ns, hold +0.104 ns,
  250.07 mW), equal to release-5 to the last digit, the record check passing at both.
- eco-built passed: synthesis of the patched RTL, the patch stage and the repair round of the lane
  (no repair needed), its GDS and views, the top's GDS with the patched lane, the list of removed
  cells and the comparison of the lane cell in the top's GDS.
- eco-signoff::

      SIGNOFF PASS bbfb_lane_eco: 32 passed; not applicable: rebuilt, levels
      SIGNOFF OPEN bbfb_top_eco (not signed off): 31 passed; open: frozen; not applicable: rebuilt, faults

  The ECO lane: setup +0.277 ns, hold +0.081 ns, 331,912 um2 of cells, 54.68 mW, frozen 550 cells
  added, 121 removed, 0 resized, 0 moved, 792 nets rerouted, mutants and the two faults caught,
  record passed. The top: setup +0.173 ns, hold +0.104 ns, 251.33 mW, record passed; its frozen
  outline is the open item (``tool:`` row of the pending list).
- eco-checks: 4 passed, 2 failed. The scan flushes, the four-state run, the seven measurements and
  the views passed on the ECO databases (runs/measure_eco/, copied from this run's
  build/eco/measure). eco-grow-damp and eco-grow-damp-netlist failed on the growth-rate goal alone
  (bunch 6, -3.78%), after each bad input had failed first, with the bench and the 8 gate-level runs
  passing; runs/grow-damp.rst, grow-damp.csv and grow-damp.png are this run's.

``signoff run --release`` then ran on the ECO configurations with this run's databases, each with
its own output folder::

    SIGNOFF PASS bbfb_lane_eco: 32 passed; not applicable: rebuilt, levels                (lane-eco-release-2, -j 4)
    SIGNOFF FAIL bbfb_top_eco (not signed off): 31 passed; failed: frozen; ...              (top-eco-release-1, -j 6)

A release run fails an open item by rule. Release 1.2 is not declared: the top's ECO configuration
is SIGNOFF OPEN on the frozen outline (a fault of the command), and the grow-damp goal fails on the
fit's dithered rounding (runs/grow-damp-study.rst). Before this run, ``signoff run --only frozen``
on release-6's ECO top with signoff 1.6d (frozen-retry-1) gave the same outline item, and a scratch
configuration that named release 1.1's database as the start (frozen-retry-2) was refused again
with "frozen.start is the final layout itself". After it, ``signoff run --only frozen`` on
release-7's ECO top (frozen-retry-3, signoff 1.6d) gave the same outline item again: core "was 0.0
3.78 3059.04 2351.16, is 0.0 0.0 3059.04 2354.94", 19 of 20 items passed. A scratch configuration
that named the ECO top's DEF as its layout (frozen-retry-4) read the database still where both were
named (the same core item), and with the DEF alone was refused with "frozen.start is the final
layout itself", since the ECO top's DEF is release 1.1's byte for byte.

release-9 (adcd57f)
===================

``make signoff`` (``SIGNOFF_JOBS`` at its default of 12) at adcd57f in a new clone with an empty
build folder, from 20:07 to 22:37 (149 minutes), with the dense sweep of the log magnitude, the
split grow-damp study and the fit run that reads back every bunch (patch 50). An earlier clone at
69dfd90 (release-8) was stopped in the top's sign-off to take patch 50. The run ended::

    9 passed, 1 failed

- The seven steps of release 1.1 passed: SIGNOFF PASS at both levels (lane 30 checks, setup
  +0.278 ns, hold +0.081 ns, 54.37 mW; top 31 checks, setup +0.173 ns, hold +0.104 ns, 250.07 mW;
  mutants lane 30 of 30 and 20 of 20, top 29 of 30 and 18 of 20), equal to release-7.
- eco-built passed.
- eco-signoff::

      SIGNOFF PASS bbfb_lane_eco: 32 passed; not applicable: rebuilt, levels
      SIGNOFF OPEN bbfb_top_eco (not signed off): 31 passed; open: frozen; not applicable: rebuilt, faults

  The ECO lane: setup +0.277 ns, hold +0.081 ns, 331,912 um2 of cells, 54.68 mW, frozen 550 cells
  added, 121 removed, 0 resized, 0 moved, 778 nets rerouted (792 in release-7), mutants 30 of 30
  and 20 of 20. The ECO top: setup +0.173 ns, hold +0.104 ns, 251.34 mW, mutants 29 of 30 and 18 of
  20 (28 of 30 in release-7, before patch 50); its frozen outline is the open item (``tool:`` row).
- eco-checks: 4 passed, 2 failed. The scan flushes, the four-state run, the seven measurements
  (flat setup +0.0998 ns and hold +0.084 ns, skew 0.579 ns, taps 9.9 and 3.7 ps, port groups
  +1.101 and +0.239 ns, hold share 1.27%; runs/measure_eco/ is this run's) and the views passed.
  eco-grow-damp and eco-grow-damp-netlist failed on the growth-rate goal (bunch 6, -3.78%), after
  each bad input had failed first, with the bench and the 8 gate-level runs passing. These runs
  check only design, bench, gatesim and goals, so the goal check also reports the top's
  die_area_um2 goal as unmeasured; make reads only the bench's and the growth goal's lines.

``signoff run --release`` was not run again on this run's databases; the figures of
lane-eco-release-2 and top-eco-release-1 are release-7's.

Later runs on release-9's databases
===================================

These runs used release-9's build folder, with the configurations of adcd57f and, from
grow-damp-signoff-2 on, of f9e7dd8 (the same databases; only the grow-damp configuration, its
design description and the pending rows changed). ``signoff`` was 1.6d throughout.

- frozen-retry-5 (``--only frozen``, ECO top): the same outline item, core "was 0.0 3.78 3059.04
  2351.16, is 0.0 0.0 3059.04 2354.94", 19 of 20 items passed.
- lane-eco-release-3 (``--release``, ECO lane, ``-j 4``): SIGNOFF PASS, 32 passed; setup +0.277 ns,
  hold +0.081 ns, 54.68 mW, mutants 30 of 30 and 20 of 20.
- grow-damp-whole-1 (whole run of bbfb_top_eco_grow_damp as adcd57f had it, whose bench held the
  grow-damp case alone, ``-j 8``): SIGNOFF FAIL, 28 passed; failed: mutants, frozen, goals, record.
  The grow-damp case alone caught 23 of 30 mutants and 11 of 20 in control logic (bars 26 and 14),
  the frozen outline failed under this configuration's own name, which had no pending row, and the
  goal row did not match the failing item, whose name is bench_growth_rate_error_pct/min ("nothing
  fails under the pending row ... remove the row"). The top's die-area goal was measured and met
  (7,203,858 um2). f9e7dd8 answers all three: the configuration's bench is the top's twelve runs
  with the grow-damp case in place of warmup, which its extra bench runs, and both pending rows
  carry the names that the checks give.
- grow-damp-signoff-2 (whole run at f9e7dd8, ``-j 12 --record``)::

      SIGNOFF OPEN bbfb_top_eco_grow_damp (not signed off): 29 passed; open: frozen, goals; not applicable: rebuilt, faults, record

  Setup +0.173 ns, hold +0.104 ns, 251.34 mW, the ECO top's figures. Coverage 97.7% of lines and
  98.0% of branches, mutants 29 of 30 and 18 of 20 ("96.7% by the design's own bench alone, which
  is what binds at a release"); the survivors are the three listed in the README's Known
  weaknesses. Its 16 figures are the rows of runs/signoff.csv for this configuration.
- grow-damp-release-1 (``--release``, started before the record existed): FAIL on frozen, goals
  and record ("runs/signoff.csv has no row"); coverage 97.6% and 97.9% and mutants 29 of 30 and 18
  of 20 from the design's bench alone.
- grow-damp-release-2 (``--release`` with the rows committed, ``-j 4``)::

      SIGNOFF FAIL bbfb_top_eco_grow_damp (not signed off): 30 passed; failed: frozen, goals; not applicable: rebuilt, faults

  The two failures are the two pending items, which a release run fails by rule.
- top-eco-release-2 (``--release``, ECO top, ``-j 4``)::

      SIGNOFF FAIL bbfb_top_eco (not signed off): 31 passed; failed: frozen; not applicable: rebuilt, faults

- ``make eco-grow-damp-netlist`` at f9e7dd8 wrote runs/grow-damp.rst again with the same figures
  (bench 12 runs, 8 gate-level runs passing and reading the same 268 words) and failed on the goal
  alone, as before.

release-10 (f9e7dd8)
====================

``make signoff`` (``SIGNOFF_JOBS`` at its default of 12) at f9e7dd8 in a new clone with an empty
build folder, from 00:59 to 03:25 (146 minutes), the first with the grow-damp configuration's whole
run in ``make eco-signoff``. The run ended::

    8 passed, 2 failed

- Release 1.1: SIGNOFF PASS at both levels (lane 30 checks, setup +0.278 ns, hold +0.081 ns,
  54.37 mW; top 31 checks, setup +0.173 ns, hold +0.104 ns, 250.07 mW), equal to release-9. The
  scan flushes, the four-state run, the measurements and the views passed.
- grow-damp-netlist failed, and not on the design: scripts/grow_damp_report.py as f9e7dd8 had it
  looked for a bench run named ``test=grow_damp,...``, while release 1.1's run is named
  ``test=grow_damp`` ("the bench of build/grow_damp/signoff/report.json has 0 grow-damp runs, not
  one"), after the bench and the 8 gate-level runs had passed. fcbc16c corrects the name test and
  makes CI run ``make grow-damp``. ``make grow-damp-netlist`` at fcbc16c on this run's build then
  passed.
- eco-built passed. eco-signoff::

      SIGNOFF PASS bbfb_lane_eco: 32 passed; not applicable: rebuilt, levels
      SIGNOFF OPEN bbfb_top_eco (not signed off): 31 passed; open: frozen; not applicable: rebuilt, faults
      SIGNOFF OPEN bbfb_top_eco_grow_damp (not signed off): 30 passed; open: frozen, goals; not applicable: rebuilt, faults

  The ECO lane: setup +0.277 ns, hold +0.081 ns, 54.68 mW, frozen 550 cells added, 121 removed, 0
  resized, 0 moved, 790 nets rerouted (778 in release-9). Both top configurations: setup +0.173
  ns, hold +0.104 ns, 251.34 mW, mutants 29 of 30 and 18 of 20. The grow-damp configuration's
  record check passed against the rows from grow-damp-signoff-2.
- eco-checks: 4 passed, 2 failed, as in release-9. The seven measurements passed (flat setup
  +0.1000 ns and hold +0.0842 ns, skew 0.579 and 0.301 ns, taps 9.8 and 3.7 ps, port groups +1.101
  and +0.239 ns, hold share 1.27%). eco-grow-damp and eco-grow-damp-netlist failed on the
  growth-rate goal alone (bunch 6, -3.78%).

Release 1.1's lane DEF (6_1_eco.def) and final netlist are equal byte for byte in release-9 and
release-10, while its odb, GDS and SPEF files differ. The ECO lane's patch stage differs between the
two runs from its start: flow/eco/lane_patch.tcl walks the touched nets in the order of
``lsort -unique`` on their database handles, whose text follows memory addresses, so the fanout
buffers are numbered and inserted in another order in each run. The ECO lane's figures at
sign-off repeat, but its placement and the count of rerouted nets (775 to 792 over the clean runs)
do not. The fix, walking the nets by name, has not been made, since it changes the ECO lane and
needs the whole ECO run again.

