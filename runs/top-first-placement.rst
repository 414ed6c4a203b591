===================
Top first placement
===================

The top was synthesised against an estimated lane abstract (outline and pins of the plan, timing
from the lane port budgets) and placed with the four lanes at R0, MY, R180 and MX. Its logic came to
22,735 cells (302,758 um2) against the estimate of 13,000, mostly the four 64-to-1 selection-list
multiplexers of the capture, the drive multiplier and the register file. The band was grown to 127
rows (480.06 um) to keep it near 50% (49.3% after placement), so the die is 2,919.84 x 2,279.34 um
against the planned 2,920 x 2,140 um. The channel is 39.84 um, the nearest width on the 0.48 um
grid inside 40 um.

Placed setup misses by 2.20 ns (TNS -593 ns):

=====================================  ===============  =========
source                                 worst slack, ns  endpoints
=====================================  ===============  =========
AXI ready outputs                      -2.20            3
capture fill data                      -2.08            199
readout control                        -2.06            34
fit gain                               -2.05            86
NCO                                    -1.86            84
coefficient port                       -1.61            19
kick merge (estimated lane outputs)    -1.53            80
=====================================  ===============  =========

The AXI ready outputs are combinational from a clk-domain reset register, so a path from a clk
register to an axi_clk output with an 8.4 ns budget. The others are RTL depth. The RTL is being
pipelined for these paths. An abstract from the placed lane was tried and rejected, because before
the lane's clock tree its clock net (4.8 pF) gave 5.2 to 6.5 ns of clock path and a lane
clock-to-output near 5 ns.
