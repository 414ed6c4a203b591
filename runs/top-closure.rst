===================
Top timing closure
===================

top-signoff-3 failed setup by 1.308 ns (166 endpoints), hold by 0.254 ns, 75 electrical pins and
flat skew by 1.1 ns. This pass took each class to its cause. The reset change has a record of its
own (`top core reset tree <top-reset-tree.rst>`_).

Clock tree
==========

The kick and second crossing-bus registers hung on an early branch from the band centre at about
1.2 ns, while the balanced registers saw 2.63 ns, and the register file behind its clock gates
arrived at 3.1 ns, since the gated nets had trees of their own that nothing balanced. Every port
budget now counts from the mean register arrival, as the constraints already did, and the early
branch is gone. The 65 clock gates hang on a tree of their own from the band centre, behind a chain
and per-gate trims that the balancing step sizes (``reports/4_1_balance.rpt``). With both corners
loaded, the generated ``axi_clk`` had taken its latency from the other corner, so the step now times
``clk`` through the gates with the generated clocks removed.

=======================================  ==============  ==============
at the clock tree, placement parasitics   before (slow)   after (slow)
=======================================  ==============  ==============
top registers, min / max (ns)             1.316 / 3.121   2.346 / 2.797
flat skew (ns)                            1.805           0.532
largest clock-net fanout                  16              8
=======================================  ==============  ==============

Setup and electrical
====================

Setup repair had strung 46 ``rebuffer`` cells within 30 um on the coefficient-check path, 5.6 ns of
pure delay. ``flow/top/rebuffer_chains.tcl`` removes runs of four or more such cells after each setup
repair before routing, from a checked, non-empty list, and repairs again. The path then has more than
4 ns to spare.

The 47 slew pins of top-signoff-3 lay on the capture write side: one mux at the die centre drives
each data and address bit into both SRAMs at the band's ends, and the ECO had put an sg13g2_buf_1 in
the middle of such a net (532 fF). Design repair before routing now splits wires at 400 um. The 128
capture read registers start fixed under their SRAM outputs for global placement, so the SRAM
outputs drive short wires. Global placement is timing driven, which took the capture packer's path
from -0.057 to +0.284 ns at global route.

The crossing-bus registers are now placed beside their pins, as the specification asks. The first
run had put the second stage in the west, 2.9 mm from its pins.

Global routing
==============

The first global route of the new floorplan overflowed by 266, then 195 with TopMetal1 at full
capacity, and 64. A count of TopMetal1 guides per 100 um bin found 40 to 54 clock guides in each bin
of the east band (x = 2,000 to 2,400 um), because clock nets were held to Metal5 and TopMetal1, so
every vertical clock segment needed TopMetal1 at its 2.28 um pitch. Clock nets may now use Metal4 as
well. The remaining overflow of 9 sat at the east edge, where 209 pins were squeezed into the 272 um
below capture 1. The capture SRAMs now stand 60 um in from the die edges, and the band-edge pins run
the whole band height. Global route then ended with 0 overflow, +0.083 ns setup in the functional
mode and no slew, capacitance or fanout pin.

Sign-off
========

On sign-off's extraction of 6_final, setup missed by 0.246 ns on 6 endpoints, from lane 0's
``kick_marker`` into the capture ``slot_hit`` registers, and no electrical or clock item failed. The
ECO changed 11 cells and rerouted 35 nets. The whole run on the ECO database with ``--record``
(top-signoff-4) gave::

    SIGNOFF FAIL bbfb_top (not signed off): 30 passed; failed: record

The record check failed only because the pending row for the top's record was still listed when
the run started, while the run itself wrote the top's figures to runs/signoff.csv. The row was
removed, and the whole run on the same databases with ``--record`` (top-signoff-5, 52dea7b) gave::

    SIGNOFF PASS bbfb_top: 30 passed; not applicable: frozen, rebuilt, faults, record

with the same figures as top-signoff-4 to the last digit in runs/signoff.csv.

``signoff run --release`` at afb2078 on the same databases of both levels (lane-release-1 and
top-release-1, each with its own output folder) gave::

    SIGNOFF PASS bbfb_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS bbfb_top: 31 passed; not applicable: frozen, rebuilt, faults

The top's record check compared its 17 figures with runs/signoff.csv and passed.

===============================  ==================  ==================
figure                           top-signoff-3       top-signoff-4
===============================  ==================  ==================
die (um)                         2,919.84 x 2,271.78 3,059.04 x 2,354.94
setup, func, slow (ns)           -1.308 (166)        +0.112
hold (ns)                        -0.254              +0.080
slew, capacitance, fanout pins   47, 26, 2           0
flat clock skew, slow (ns)       1.904               0.486
tap spread, slow (ps)            1.4                 60
power (mW)                       248                 250
===============================  ==================  ==================

The tap spread grew from 1.4 to 60 ps (limit 100 ps). Arrivals along the H-tree on the same
extraction (slow corner, no derate) put the difference between the east taps (lanes 1 and 2) and
the west taps (lanes 0 and 3) in the east branch net. From the centre the two sides arrive within
4 ps at the branch buffers' drivers; the drivers' outputs reach the branch buffers 56 ps later in
the east against 30 ps in the west, with an input slew of 136 ps against 86 ps, and the slower slew
costs the east branch buffer another 29 ps. The tap nets below them add 56 and 55 ps. The router
took ``clk_htree_east`` 70 um south of the buffer row and across in jogs (791 um with 20 vias, a
29 um Metal3 stretch and a 61 um TopMetal1 drop), while ``clk_htree_west`` is one Metal5 run with two
Metal4 legs (723 um, 8 vias); the east net has 148 fF of wire against 100 fF. Routing the H-tree
ahead of the signal nets, on fixed tracks, would make the two sides equal; that was not done, since
the spread is within its limit.

Scan flush of the routed databases
==================================

``make check-scan-lane LANE_SCAN_DB=build/lane/6_1_eco.odb`` and ``make check-scan-top
TOP_SCAN_DB=build/top/6_1_eco.odb``, on the databases of lane-signoff-10 and top-signoff-4, each
after its damaged copies had failed::

    SCAN SHIFT FAIL: scan flops on no flushed chain: 1, such as u_growth_fit/mantissa_a[5]$_SDFFE_PN0P_
    SCAN SHIFT FAIL: shifted bits lost on chains 1, 26 s
    SCAN SHIFT PASS: chains 0 1 flushed through 1782 scan flops, 26 s
    SCAN SHIFT FAIL: chain 4 starts at scan_in[5]
    SCAN SHIFT FAIL: shifted bits lost on chains 4 5, 110 s
    SCAN SHIFT PASS: chains 0 1 2 3 4 5 6 7 8 9 flushed through 9988 scan flops, 81 s

On the routed lane, ``scan_in[0]`` reaches its first flop through a hold delay cell
(sg13g2_dlygate4sd3_1) and an input buffer, so the scripts that damage the lane's chains now follow
delay cells as well as buffers to the next scan flop; before that they stopped on the routed lane
with an empty instance. ``make check-scan-final`` flushes the routed lane (it took the placed one
before).
