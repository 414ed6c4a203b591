==========================
Lane outline at 52 percent
==========================

The first full pass closed the lane in a 1,440.00 x 899.64 um outline, where the routed cells
(326,893 um\ :sup:`2`) and the four SRAMs filled 57.1% of the core. ``make measure-lane-area`` now
derives the outline that 52% at 1.6:1 needs from those figures, with the same core margins, and
gives 1,509.60 x 941.22 um (3,145 sites by 249 rows). The clock pin keeps its place 29.76 um west of
the port region, now at x = 879.84 um. The strip of 70.74 um east of the history row is open to
cells.

Runs
====

lane-outline-1 (b1b5a85, before the slot-count change) reached global route at +0.01 ns. Setup
repair had reached +0.35 ns, and hold repair then put a 0.84 ns delay cell on the ``stage_warm`` net,
which feeds both an SRAM input and a filter path::

    u_history/hold9318/X (sg13g2_dlygate4sd3_1)   0.839   3.243 v
    ...
    0.007   slack (MET)

Hold repair now keeps 0.3 ns of setup (``-setup_margin 0.3``). lane-outline-2 reached global route
at +0.19 ns setup and +0.05 ns hold.

lane-outline-3 (fce9c18, the slot counter reset to 255) was taken to its ECO and whole sign-off
(lane-signoff-8), which failed three checks:

- drc: two NW.b1 markers (1.8 um of p-well between n-wells of different nets) at (712.50, 590.88) and
  (361.29, 439.68). Both lie under an R0 row whose n-well edge ended 2.0 and 2.2 um below the I/Q
  and fit SRAMs. In the first outline the rows there had the other orientation.
- slack: setup -0.116 ns from ``sum_in_q[3]`` into ``u_sum_hop/sum_out_q[19]``. The ECO's own view
  on sign-off's extraction of 6_final had read this path at +0.05 ns. The nets that the ECO rerouted
  came back about 0.17 ns slower, and the path's nand3 and xor2 cells have no stronger size.
- electrical: ``u_demodulator/u_state/hold9172/X``, a hold delay cell, drove 320.8 fF against
  300 fF. The ECO stopped at it before, since the kit has no stronger delay cell.

The floorplan now removes every row that faces an SRAM edge with its n-well side within 2.5 um (two
rows in this lane). The ECO buffers a capacitance miss that no stronger size can take, sizes with
``repair_timing -skip_buffering`` at a setup margin of 0.25 ns, and repairs hold at the fast corner.

lane-outline-4 (c3da668) came to sign-off's extraction of 6_final at +0.25 ns setup and +0.08 ns
hold, and the ECO changed one cell.

=================  ==========================  ==========================  ==========================
run                global route, setup / hold  6_final on sign-off's RC    6_1_eco, own extraction
=================  ==========================  ==========================  ==========================
lane-outline-1     +0.01 / +0.04                not run                     not run
lane-outline-2     +0.19 / +0.05               not run                     not run
lane-outline-3     -0.05 / +0.06               -0.25 / -0.02               +0.07 / +0.09
lane-outline-4     +0.12 / +0.11               +0.25 / +0.08               +0.39 / +0.08
=================  ==========================  ==========================  ==========================

lane-signoff-9 (on lane-outline-4) passed DRC, LVS and timing (+0.262 ns setup, +0.079 ns hold) and
failed only the clocks check: ``u_demodulator/state[8]`` had 203 ps of clock slew against 150 ps at
the typical corner. The tree builder had left it on a trunk net of 190 fF beside three leaf buffers.
The ECO now gives every register on a trunk net a leaf buffer of its own (eight registers in this
lane). The whole run on that database, with ``--record``, gave::

    SIGNOFF PASS bbfb_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

==============================  ====================  ====================
figure                          lane-signoff-7        lane-signoff-10
==============================  ====================  ====================
outline (um)                    1,440.00 x 899.64     1,509.60 x 941.22
utilization (cells and SRAMs)   57.1%                 52.1%
setup, func, slow (ns)          +0.072                +0.278
hold (ns)                       +0.041                +0.081
cell area (um2)                 326,893               328,000
power (mW)                      not recorded          54.4
==============================  ====================  ====================
