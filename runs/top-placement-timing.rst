=========================
Top timing at placement
=========================

The second top placement used the lane abstract written from the lane's clock-tree database, one
corner per session, in place of the estimate. The lane's slow-corner clock-to-output against an
ideal top clock fell from about 3.7 ns (estimate) to 1.27 ns for ``kick_marker``. Each failing group
of the first placement was traced to its cause and fixed in the RTL.

=================================  ===========================================  ==========  =========
group                              fix                                          before, ns  after, ns
=================================  ===========================================  ==========  =========
AXI ready outputs                  ready from an axi_clk register and a reset   -2.20       -1.08
                                   copy, no wide enables behind it
capture (199 endpoints)            selection list compared one cycle ahead      -2.08       -0.058
                                   into a registered hit vector
readout control                    one-hot lane register                        -2.06       met
fit gain                           start from registered turn index             -2.00       -0.007
NCO                                loop steps registered                        -1.86       met
kick merge                         lane kick registered at T8, merge at T9,     -1.66       met
                                   drive product in two registered halves
coefficient port                   registered requests, clock enable last       -1.61       met
=================================  ===========================================  ==========  =========

The top's logic fell from 22,735 to 20,639 cells. Placed setup is now -1.08 ns (TNS -3.70 ns), of
which -0.47 ns is spread over 18 endpoints and the rest is the three AXI ready outputs. Those are
an AND of an axi_clk register and the AXI slave's copy of the core reset, a clk register. The core
reset can fall at a clk edge between two axi_clk edges, and the ready must then be low at the next
axi_clk edge, so with ideal clocks the path from that register to the pin has no budget left after
the 8.4 ns output delay. The specification puts the register on the early clock branch of the
output registers; that is timed once the top's clock tree exists. Hold reads -0.38 ns from lane 3's
``sum_out`` into the tracker registers against an ideal top clock, for the clock tree and hold repair.

A run without buffering moves in ``repair_timing`` was tried and was worse (capture -1.55 ns,
TNS -133 ns), so it was dropped.
