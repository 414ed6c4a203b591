=================
Integration notes
=================

``bbfb_top`` is delivered as one hard block of 2,920.00 x 2,139.48 um in IHP SG13G2. It contains four
placements of the hardened partition ``bbfb_lane`` and runs on one core clock of 8.40 ns with a
synchronous AXI4-Lite slave at half that rate. The ports and registers are given in the interface
specification, and the function, floorplan and clocking in the Fulvous-BBFB specification.

Figures in these notes are the specification's targets and budgets. Measured figures come only from
the runs recorded in runs/, and the README's table of targets against results quotes them.

Views
=====

``make handoff`` builds every level from the checkout and writes the views below into
build/handoff/. Nothing under build/ is committed.

=============  ===========================================================================
view           content
=============  ===========================================================================
GDS            ``bbfb_top`` with the lanes, the SRAM macros and the standard cells merged
LEF            abstract of ``bbfb_top`` with pins, obstructions and supply pins
Liberty        timing model of ``bbfb_top`` at the slow (1.08 V, 125 C) and fast corners
netlist        Verilog gate netlists of ``bbfb_top`` and ``bbfb_lane``
SPEF           parasitics of each level at the slow (max RC) and fast (min RC) corners
SDC            the top's constraints for the ``func`` and ``shift`` modes
=============  ===========================================================================

Clock
=====

The ``clk`` pin is on the north edge at x = 1,460.00 um, the centre of the 40 um channel. A scripted
H-tree on TopMetal1 and Metal5 drives one tap per lane at the lanes' clock pins.

=======  ========================  ===========
lane     tap position (um)         orientation
=======  ========================  ===========
0        (810.24, 1,239.84)        R0
1        (2,109.76, 1,239.84)      MY
2        (2,109.76, 899.64)        R180
3        (810.24, 899.64)          MX
=======  ========================  ===========

The taps must arrive within 100 ps of each other. The H-tree script, which is not written yet, is to
report the tap arrivals at the slow and fast corners. Insertion delay is at most 5.1 ns, budgeted at
about 1.8 ns to the taps and 1.5 ns inside a lane. Flat skew is at most 0.8 ns.

``axi_clk`` is made inside the block from ``clk`` by a clock gate enabled by ``axi_aclken``. The AXI
master must run on the divided clock whose edges are the ``clk`` edges that close a cycle with
``axi_aclken`` high. ``axi_aclken`` is high in every second ``clk`` cycle for 59.5 MHz and never in
two consecutive cycles, since the AXI paths are timed for 16.80 ns.

Port budgets
============

Every port is driven by sg13g2_buf_4 and loaded with 20 fF in the budgets. The constraints count
each budget from the mean clock arrival at the top's registers (``at_mean_arrival``), as sign-off
does. Counted from the ``clk`` pin, that mean is the top's insertion delay, 2.6 ns at the slow corner
after the tree is balanced to the lanes, so an integrator who times the pins against the ``clk`` pin
adds it. The ``kick_*`` and ``xbus_out`` output registers are clocked from an early branch, so that
those outputs also meet their budgets counted from the pin.

=====================  ======  =================  ==========  =========
ports                  edge    direction          budget      clock
=====================  ======  =================  ==========  =========
``adc_*``              north   in                 3.8 ns      ``clk``
``rst_n``,             north   in                 4.2 ns      ``clk``
``axi_aclken``
``kick_*``             south   out                3.4 ns      ``clk``
``xbus_in``            west    in                 4.2 ns      ``clk``
``xbus_out``           east    out                4.2 ns      ``clk``
``s_axi_*``            east    in and out         8.4 ns      ``axi_clk``
``scan_*``,            east    in and out         shift mode  ``clk``
``test_mode``                                     only
=====================  ======  =================  ==========  =========

The kick path is exactly 12 registers from ``adc_data`` and the crossing bus exactly 2, with no
reset and no other connection.

Supply
======

The supplies are VDD and VSS. The top's grid is TopMetal1 straps in the band and the channel and
TopMetal2 straps across the whole die, which also reach the lanes' TopMetal1 supply pins. The chip
grid connects to the TopMetal2 straps at their ends on the west and east edges, where the top is fed.
The static IR drop inside the block is at most 3% per rail, 2% at the top and 1% inside a lane. The
chip's own drop to those edges is outside this budget.

Resets
======

``rst_n`` is synchronous to ``clk`` and at least one ``clk`` cycle long. ``s_axi_aresetn`` is
synchronous to ``axi_clk`` and at least one ``axi_clk`` cycle long. Both must come from the chip's
reset synchronizers on those clocks, since nothing in the block is asynchronous. The core reset
clears the lanes, the sequencer, the tracker, the capture and every control register. The AXI reset
clears only the slave's handshake state and a pending readout request. The slave accepts no transfer
while either reset is seen.

Scan
====

The block has 10 scan chains. Chains 2k and 2k+1 run through lane k and chains 8 and 9 through the
top's own flops. In the ``shift`` mode ``scan_en`` and ``test_mode`` are held at 1, which also opens
every clock gate, and ``clk`` runs at 25 MHz. The SRAMs are not in the chains, and their BIST pins
are tied off inside the block. The chain lengths are given by the scan insertion report of the run
recorded in runs/.
