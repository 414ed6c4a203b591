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

Release 1.0 is not declared until this run, or one after it, ends with every step passed.
