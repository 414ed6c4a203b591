=================
Integration notes
=================

``bbfb_top`` is delivered as one hard block in IHP SG13G2. It contains four placements of the
hardened partition ``bbfb_lane`` around a central cross, the capture SRAMs and the shared logic, and
runs on one core clock of 8.40 ns with a synchronous AXI4-Lite slave at half that rate. The ports
and registers are given in the interface specification, and the function, floorplan and clocking in
the Fulvous-BBFB specification. These notes describe release 1.1, whose databases and figures come
from the run release-5 at commit e747405. Every measured figure names the run that produced it.

Hand-off files
==============

The routed databases of both levels are the last stage files that make writes, and ``make views``
writes the views of each level from them. Nothing under build/ is committed.

========================  ===================================================================
file or folder            content
========================  ===================================================================
build/lane/6_1_eco.odb    routed ``bbfb_lane`` after its ECO stage
build/top/6_1_eco.odb     routed ``bbfb_top`` after its ECO stage, the lanes as blocks
build/views/lane/         views of ``bbfb_lane``
build/views/top/          views of ``bbfb_top``
========================  ===================================================================

Each views folder holds the following.

=========  ============================================================================
view       content
=========  ============================================================================
GDS        layout of the level
LEF        abstract with pins, obstructions and supply pins
Liberty    timing model at the slow, typical and fast corners
netlist    Verilog gate netlist, the top's with the lanes as ``bbfb_lane`` instances
SPEF       parasitics at each of the three corners
SDC        constraints of the ``func`` and ``shift`` modes
=========  ============================================================================

==========  ===============  ===============================  ========================
corner      standard cells   SRAMs                            parasitics
==========  ===============  ===============================  ========================
slow        1.08 V, 125 C    1.08 V, 125 C                    maximum RC
typical     1.20 V, 25 C     1.20 V, 25 C                     nominal
fast        1.32 V, -40 C    1.32 V, -55 C (the kit's model)  minimum RC
==========  ===============  ===============================  ========================

Setup is signed off at the slow corner and hold at the slow and fast corners, with 5% OCV on cells
and nets, 0.25 ns of setup uncertainty and 0.05 ns of hold uncertainty.

Outline and placement
=====================

The lane is 1,509.60 x 941.22 um, 3,145 sites by 249 rows. The top's die is two lanes and the
channel wide and two lanes and the band high. The channel is the largest multiple of the 0.48 um
site within 40 um, 39.84 um. The band holds the top's cells and the two capture SRAMs at 52% after
40% growth, with at least 90 rows (Fulvous-BBFB specification, Floorplan). This gives 125 rows,
472.50 um, and a die of 3,059.04 x 2,354.94 um.

=========  ===========  ====================  =====================
instance   orientation  origin (um)           clock pin (um)
=========  ===========  ====================  =====================
lane 0     R0           (0, 1,413.72)         (879.84, 1,413.72)
lane 1     MY           (1,549.44, 1,413.72)  (2,179.20, 1,413.72)
lane 2     R180         (1,549.44, 0)         (2,179.20, 941.22)
lane 3     MX           (0, 0)                (879.84, 941.22)
=========  ===========  ====================  =====================

Every lane faces the band with its port edge, so the four port regions open into the band on both
sides of the channel. The capture SRAMs sit at the two ends of the band against its north edge.

The top's floorplan keeps the following areas free of cells.

- The channel between lanes 0 and 1 and between lanes 3 and 2 holds only the H-tree trunk on
  TopMetal1, the buffered ADC and kick nets and supply straps. Its end rows under the north and
  south pins are removed.
- Every capture SRAM has a placement keep-out of 10 um around it, and no rows lie under the macros
  or in slivers narrower than 20 um beside them.
- The H-tree's buffers stand at the band centre (y = 1,177.47 um) and under the lanes' clock pins
  (x = 879.84 and 2,179.20 um), placed LOCKED; its runs lie on TopMetal1 down the channel and up
  and down the band under the lane pins, and on Metal5 along the band's middle row.

The top routes signals on every layer up to TopMetal1 and supply on TopMetal2 across its whole die,
so chip wiring must not cross the block. The crossing bus of the vertical-plane processor enters on
the west edge and leaves on the east edge within the band.

Pins
====

Top pins
--------

North and south pins lie inside the channel, centred on it (x = 1,529.52 um), one per 0.48 um track
on Metal2 and Metal4 alternately, each 0.20 x 1.00 um. West and east pins lie on the band's edges
from 10 um above the southern lanes to 10 um below the northern lanes (y = 951.22 to 1,403.72 um),
beside the capture SRAMs, which stand 60 um in from the die edges, on Metal3 and Metal5 in the order
that the pin placer gives. The LEF gives every position.

=====  ============================================  ====  ===================================
edge   ports                                         pins  order
=====  ============================================  ====  ===================================
north  ``adc_data``, ``adc_marker``, ``rst_n``,      36    west to east ``adc_data[7:0]``,
       ``clk``, ``axi_aclken``                             ``adc_data[31:24]``, ``rst_n``,
                                                           ``clk`` (x = 1,529.28 um),
                                                           ``axi_aclken``, ``adc_marker``,
                                                           ``adc_data[23:16]``,
                                                           ``adc_data[15:8]``
south  ``kick_data``, ``kick_marker``                65    west to east ``kick_data[15:0]``,
                                                           ``kick_data[63:48]``,
                                                           ``kick_marker``,
                                                           ``kick_data[47:32]``,
                                                           ``kick_data[31:16]``
west   ``xbus_in``                                   72    pin placer
east   ``xbus_out`` (72), ``s_axi_*`` (115),         209   pin placer
       ``scan_in``, ``scan_out`` (20), ``scan_en``,
       ``test_mode``
=====  ============================================  ====  ===================================

Lanes 0 and 3 take the west half of the north and south pins, and lanes 1 and 2 the east half.

Lane pins
---------

Every lane signal pin is on the south edge of the lane's own frame, on Metal2 and Metal4. The 316
signal pins lie in the port region, the last 600 um of that edge less the 9.60 um core margin
(x = 909.60 to 1,500.00 um), in the pin placer's order. The clock pin is a 0.20 x 1.00 um Metal2
pin at x = 879.84 um, 29.76 um west of the port region, so that mirrored copies keep it on the track
grid.

====================  =================================================  ====  =========  ==========
group                 ports                                              bits  direction  budget
====================  =================================================  ====  =========  ==========
sample                ``sample_data``, ``sample_marker``                 9     in         60%
per-turn controls     ``coef_set``, ``nco_cos``, ``nco_sin``,            84    in         60%
                      ``fit_gain_a``, ``fit_gain_b``, ``fit_turn``,
                      ``fit_update``
reset and chain head  ``rst_n``, ``chain_head``                          2     in         60%
configuration         ``cfg_valid``, ``cfg_addr``, ``cfg_data``          22    in         60%
readout request       ``readout_req``, ``readout_slot``                  9     in         60%
sum in                ``sum_in_i``, ``sum_in_q``, ``sum_in_first``,      42    in         50%
                      ``sum_in_warmup``
sum out               ``sum_out_i``, ``sum_out_q``, ``sum_out_first``,   42    out        75%
                      ``sum_out_warmup``
kick and capture      ``kick_data``, ``kick_marker``, ``capture_data``   25    out        60%
status                ``warmup``, ``marker_error``                       2     out        60%
readout reply         ``readout_valid``, ``readout_data``,               73    out        60%
                      ``readout_reply_slot``
scan                  ``scan_in``, ``scan_out``                          4     in, out    60%, shift
test controls         ``scan_en``, ``test_mode``                         2     in         20%
clock                 ``clk``                                            1     in         none
====================  =================================================  ====  =========  ==========

The budgets are input or output delays as shares of the period.

The lane's supply pins are its TopMetal1 straps, VDD and VSS alternately, 2.2 um wide at a pitch of
75.6 um for each net, across the whole core height.

Clock
=====

Every port budget of both levels counts from the mean clock arrival at the block's registers, as the
constraints (``at_mean_arrival``) and sign-off do. The kick and crossing-bus output registers are on
the balanced tree like every other register. The integrator's clock tree must therefore deliver the
edge at the ``clk`` pin early by the block's insertion delay, that is, time the ports against the
block's clock latency as its timing views give it at each corner. The block's registers then see
the edge when the chip's registers do, and the budgets hold as written.

The specification's limit on insertion delay is 5.1 ns. In the routed top of release 1.1 (the
``make signoff`` run release-5) the mean arrival over every register of both levels is 2.14 ns at
the slow corner and 0.95 ns at the fast corner, from 1.83 to 2.40 ns and from 0.81 to 1.11 ns
(``make measure-taps`` on the extraction of that run). The lane clock pins see 0.85 to 0.86 ns and
0.370 to 0.374 ns.

=======  ======================  ===============================================================
clock    period                  source
=======  ======================  ===============================================================
``clk``  8.40 ns (``func``),     pin on the north edge
         40.0 ns (``shift``)
axi_clk  16.80 ns                ``clk`` through the block's clock gate enabled by ``axi_aclken``
=======  ======================  ===============================================================

The AXI master must run on the divided clock whose edges are the ``clk`` edges that close a cycle
with ``axi_aclken`` high. ``axi_aclken`` is high in every second ``clk`` cycle for 59.5 MHz and never
in two consecutive cycles, since the AXI paths are timed for 16.80 ns. Nothing in the block is
asynchronous.

Port budgets
============

Every port is driven by sg13g2_buf_4 and loaded with 20 fF in the budgets, and every minimum delay
is 0, so an input may change from the clock edge on and an output holds until the edge.

==============================  ======  ==========  ================  ==========
ports                           edge    direction   budget            clock
==============================  ======  ==========  ================  ==========
``adc_data``, ``adc_marker``    north   in          3.80 ns           ``clk``
``rst_n``, ``axi_aclken``       north   in          4.20 ns           ``clk``
``kick_data``, ``kick_marker``  south   out         3.40 ns           ``clk``
``xbus_in``                     west    in          4.20 ns           ``clk``
``xbus_out``                    east    out         4.20 ns           ``clk``
``s_axi_*``                     east    in and out  8.40 ns           axi_clk
``scan_in``, ``scan_out``       east    in and out  10.0 ns in shift  ``clk``
``scan_en``, ``test_mode``      east    in          constant          none
==============================  ======  ==========  ================  ==========

``scan_en`` and ``test_mode`` are 0 in ``func`` and 1 in ``shift``. The kick path holds exactly 12
registers from ``adc_data``, and the crossing bus exactly 2, which have no reset and no other
connection.

The lane's budgets are shares of the period. They are derived from the sum hop and the other groups
in the Fulvous-BBFB specification (Lane port budgets), which also gives the worst slack of each group
at each of the four placements.

Supply
======

The supplies are VDD and VSS. The top's grid is Metal1 rails, TopMetal1 straps in the band and the
channel, and TopMetal2 straps across the whole die, 6.0 um wide and 6.0 um apart at a pitch of
75.6 um, which also reach the lanes' TopMetal1 supply pins. The top's supply pins are the ends of the
TopMetal2 straps on the west and east edges, where the chip grid must connect. The database also has
pins at the ends of the band's Metal1 rails on those edges, which need no chip connection.

The specification allows 3% static IR drop per rail. A lane's cells see the drop in the top's grid
to the lane's pins and the drop in the lane's own grid, which add, so the limit is shared out at 1%
inside a lane and 2% at the top. Each level is signed off against its own share.

=======  =====  ================================  ==============
level    share  measured (VDD, VSS)               run
=======  =====  ================================  ==============
lane     1%     0.159%, 0.129%                    lane-ir-1
top      2%     0.172%, 0.165%                    top-rerun-1
=======  =====  ================================  ==============

Both runs are sign-off runs on release 1.1's databases rebuilt from the committed files. The chip's
own drop to the block's edges is outside these shares.

Resets
======

``rst_n`` is the core reset, active low and synchronous to ``clk``, at least one ``clk`` cycle long
(low at one rising edge). ``s_axi_aresetn`` is the AXI reset, active low and synchronous to
axi_clk, at least one axi_clk cycle long (low at one axi_clk edge). Both must come from the
chip's reset synchronizers on those clocks, since the block takes both as synchronous inputs. Either
may be asserted alone or with the other, in any cycle.

The core reset clears the lanes, the sequencer, the tracker, the capture and every control register.
The AXI reset clears only the slave's handshake state and a waiting readout request. Neither port
accepts a transfer while the logic behind it is in reset, and a transfer taken at the first axi_clk
edge that sees a core reset is refused with SLVERR. The Fulvous-BBFB specification (Resets) lists
what each reset does to every item.

Scan
====

The block has 10 scan chains. In the ``shift`` mode ``scan_en`` and ``test_mode`` are held at 1,
which also opens every clock gate, and ``clk`` runs at 25 MHz. No chain inverts its data. The SRAMs
are not on the chains, and their BIST pins are tied off inside the block.

=====  ===============================  ==========================  ======
chain  ports                            flops                       length
=====  ===============================  ==========================  ======
0, 1   ``scan_in[1:0]``,                lane 0, its chains 0 and 1  891
       ``scan_out[1:0]``
2, 3   ``scan_in[3:2]``,                lane 1, its chains 0 and 1  891
       ``scan_out[3:2]``
4, 5   ``scan_in[5:4]``,                lane 2, its chains 0 and 1  891
       ``scan_out[5:4]``
6, 7   ``scan_in[7:6]``,                lane 3, its chains 0 and 1  891
       ``scan_out[7:6]``
8      ``scan_in[8]``, ``scan_out[8]``  top, east half of the die   1,712
9      ``scan_in[9]``, ``scan_out[9]``  top, west half of the die   1,148
=====  ===============================  ==========================  ======

Chains 0 to 7 pass from the top's east pins straight to the lanes' scan ports and back, with no top
flop on them. A lane's chain 0 holds the west half of its flops in the lane's own frame and chain 1
the east half, each in a serpentine through 50 um bands from the south edge up. Chain 8 runs from
the east pins through the top's flops of the east half, out along the upper part of that half and
back along the lower part, and chain 9 likewise through the west half. The order of every chain is
in the netlists.

The lane chains are fixed by the lane's netlist, which splits its 1,782 flops evenly. The top's two
follow its placement and change with every build of the top. The scan flush on the routed databases
of release-5 (``make check-scan-final``) shifted the lane's 2 chains through 1,782 flops and the
top's 10 chains through 9,988. The lengths of chains 8 and 9 were read by the scan flush of the
same databases rebuilt from the committed files (dev-signoff-1), and the longest chain takes 1,712
shift cycles.

Timing again after a change
===========================

The block is timed flat across both levels, and the lane's budgets hold only through that check.
The table gives what must be timed again after each change.

===============================================  ===============================================
change                                           time again
===============================================  ===============================================
the chip's clock tree at ``clk`` (arrival,       every port in both modes at the slow and fast
slew)                                            corners, against the latency of the views
new views of either level                        every chip path to the block's ports, since
                                                 the latency in the views may move
drivers or loads beyond sg13g2_buf_4 and 20 fF   the ports concerned
the crossing-bus neighbours                      ``xbus_in`` and ``xbus_out``
the AXI master's clock or the phase of           ``s_axi_*`` against axi_clk
``axi_aclken``
the tester's shift timing                        the scan ports in the ``shift`` mode
the chip grid's connection to the TopMetal2      the static IR drop of the top with the lanes
strap ends
a lane change                                    the lane's own sign-off against its budgets,
                                                 then the flat timing of both levels in both
                                                 modes (``make measure-flat-timing``) and the
                                                 tap arrivals (``make measure-clock``)
the top's floorplan (band, lane placements)      the sum hops and the lane-to-top groups at the
                                                 four placements, and the tap arrivals
===============================================  ===============================================

Release 1.2
===========

Release 1.2 corrects the lane's log magnitude (specification, Log magnitude) and clears
STATUS.fit_valid at every warm-up (specification, Grow-damp sequencer). It is an ECO of release
1.1's routed lane and routed top. The top keeps release 1.1's placement and clock tree, with one
gate added before the sequencer's fit_valid register and the patched lane inside.

=====================================  ==========================================================
item                                   change from release 1.1
=====================================  ==========================================================
ports, pins, pin order, outline        none, at both levels
port budgets and the lane's abstract   none; the lane's LEF is equal to release 1.1's
top GDS, netlist, SPEF, Liberty        new; ``bbfb_top`` holds the new fit_valid logic and
                                       the patched lane
lane GDS, netlist, SPEF, Liberty       new; ``bbfb_lane`` holds the log-magnitude table
fit words and capture bytes            the log magnitude m gains c(f), so the growth fit and
                                       the captured log magnitude read from 0 to 22 LSBs of m
                                       higher than release 1.1 for the same I and Q
STATUS.fit_valid                       also cleared by every warm-up
=====================================  ==========================================================

The databases of release 1.2 are build/eco/lane/7_2_eco.odb and build/eco/top/7_1_eco.odb, and
``make eco-views`` writes their views to build/eco/views/. A chip that holds release 1.1 takes the
new GDS and views of both levels and times again as for new views of either level. Release 1.1
stays buildable, and ``make`` writes both releases.
