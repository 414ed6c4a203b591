=============
Design review
=============

The plan was reviewed against the requirements before any design work. Each fault below was shown
with a concrete failing case, and the specification carries its fix. Cases A1 to A6 come from a
second review, row L1 records an inconsistency in the plan's latency rule, and row I1 a fault found
when the top was integrated. Rows C1 to C6 come from the review of three later architecture
changes: the lane outline at 52%, the removal of the early clock branch and the distributed core
reset. Rows H1 to H8 come from the review of the H-tree's pre-routes on Metal5 and
TopMetal1, the power-grid gaps they need and the scan chains ordered by clock tree, by a reviewer
who got only the requirements and the specification. Rows E1 to E14 come from the review of the
log-magnitude ECO by a reviewer who got only the requirements, the specification and the ECO plan. Their timing cases were estimated from the routed top of top-signoff-3, shifted by the clock
moves that each change makes. A fault stays open until the test or run named for it passes, and a
check marked planned is not written yet. Bench runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - After a reset the damping set is in use, so loading it either is refused or mixes old and new
       taps over several turns, and a grow-set write accepted at slot 255 lands after the swap.
     - serious
     - ROLE_MAP maps the roles to physical sets, software loads the idle set and swaps it in at
       slot 0, and a write to a set in use now or after the next slot 0 gets SLVERR.
     - ``coef``
   * - R2
     - The drive changes phase at mid-turn, so at Q = 0.40 the summed response shrinks to 0.32 and
       rotates by 87 degrees, and the tracker locks off resonance.
     - serious
     - The kick merge takes the drive value at the kick-side turn boundary.
     - ``drive``
   * - R3
     - Taps acting on each bunch's own turn series give every mode the same response at one tune.
     - moderate
     - None to the units. The specification states that the grow set selects modes only by their
       tune.
     - mode study of the reference model (model/mode_study.py)
   * - R4
     - A core reset during a waiting read means RVALID never comes, an AXI reset alone leaves a
       stale request whose data goes to the next read, and a one-cycle reply is missed on one
       ``axi_aclken`` phase.
     - serious
     - The reply carries its slot and is held until an ``axi_clk`` edge takes it. A core reset ends
       a waiting read with SLVERR, and an AXI reset cancels the request.
     - ``readout``, ``reset_core``, ``reset_axi``, ``reset_both``
   * - R5
     - In the first turn after a reset or realignment every SRAM read is unknown, and the unknown
       I/Q reaches the tracker, the NCO and every kick.
     - serious
     - A warm-up zeroes read data for 256 samples after a reset or realignment, the tracker drops
       those windows, and marker errors are sticky and realign.
     - ``warmup``, ``marker``. The four-state simulation after reset is planned.
   * - R6
     - A registered scan enable is itself a scan flop, so every chain through a lane fails on the
       first pattern.
     - moderate
     - ``clk``, ``scan_en``, ``test_mode`` and ``scan_in`` are not registered in the lane.
     - The scan shift simulation through every chain of the lane and top netlists is planned.
   * - R7
     - A covariance recursion needs 52 to 68-bit words and over 400 cycles a turn, truncated
       increments bias the slope by a factor of two, and a wrapping n breaks a + b n.
     - serious
     - Closed-form gain with one division per turn, sent as mantissa and shift, formats derived
       from the longest fit, and a fit that never passes n = 65,534.
     - ``fit``, fit-range study (model/fit_study.py)
   * - R8
     - A 1P 512x64 capture SRAM west of the centre spans x = 710 um and covers the H-tree branch
       point below the lanes' clock pins.
     - serious
     - The capture SRAMs lie flat at the band ends, and the lane clock pins move to 810 um from the
       outer edge.
     - Top floorplan script (capture SRAM placement). The H-tree script and its tap-arrival report
       at the slow and fast corners are planned.
   * - R9
     - The 65 south pins need 62.4 um on Metal2 alone, against a 40 um channel.
     - moderate
     - Pins alternate between Metal2 and Metal4, about 0.96 um apart on each.
     - Top floorplan script (pin placement). The CI check of the top's pin sides is planned.
   * - R10
     - Two history SRAMs take 1,405.66 um of a 1,420 um lane, and stock margins and halos need
       1,480 um.
     - moderate
     - The lane is 1,440.00 x 899.64 um with its own margins and macro gap.
     - Lane floorplan and the CI floorplan check (die size, utilization, macro orientation, open
       core at the macro pins, pin sides, scan chains)
   * - A1
     - With a marker repeated every 128 cycles or stuck high, the lane never reaches the requested
       slot and the AXI read channel hangs.
     - serious
     - A readout with no reply after 512 core cycles ends with SLVERR and is dropped.
     - Built, tested by ``marker``.
   * - A2
     - Control registers had no stated reset, so an AXI reset alone could change the live feedback
       through the role map.
     - serious
     - Operating controls are reset by the core reset only. The AXI reset clears only handshake
       state and pending requests.
     - Built and stated in the interface specification, tested by ``reset_axi``.
   * - A3
     - A marker error during a fit restarts the lane's warm-up, and the fit then reports a false
       growth rate.
     - serious
     - At each tick of a fit, the sequencer stops the fit and sets fit_aborted if any warm-up flag
       was 1 since the previous tick.
     - Built, tested by ``warmup``.
   * - A4
     - Rounding to nearest gives zero increments once kb e and ka e fall below half an LSB, so the
       16-bit fit state freezes in long fits.
     - serious
     - Unbiased dithered rounding, with the error against exact least squares stated from the
       fit-range study.
     - Built, shown by the fit-range study (model/fit_study.py), tested by ``fit``.
   * - A5
     - Top registers balanced to the lanes at 3.3 ns (3.47 ns with OCV) leave almost nothing of the
       3.95 ns by which ``xbus_out`` must be valid after the ``clk`` pin edge
       (8.40 - 4.20 - 0.25).
     - serious
     - The kick and ``xbus_out`` output registers are clocked from an early branch of about 2.6 ns,
       and port budgets include the insertion delay. The AXI readies are ``axi_clk`` registers off
       that branch. They fall at the first ``axi_clk`` edge that sees the core reset, and a transfer
       taken at that edge is refused with SLVERR.
     - Rule in the specification, refusal tested by ``reset_core``. Open until the top's clock tree
       is built and timed.
   * - A6
     - The lane had no ports for its warm-up status, marker error or reply slot, so the top could
       neither abort a fit nor match a reply to its request.
     - moderate
     - Ports ``warmup``, ``marker_error``, ``readout_reply_slot``, ``sum_in_warmup``,
       ``sum_out_warmup`` and ``chain_head`` were added.
     - Built, tested by ``warmup``, ``marker`` and ``readout``.
   * - L1
     - The plan counted 12 cycles from the edge that captures ``adc_data`` to the edge that launches
       ``kick_data``. The same count makes a two-register bus 1 cycle, against its 2-cycle target.
     - moderate
     - Latency is the number of registers on the path, 12 for the kick and 2 for the crossing bus.
     - ``workload`` (kick and crossing-bus latency figures), ``registers``
   * - I1
     - The planned tracker error err = angle - target is positive feedback. A phase step that
       follows a positive error raises the measured angle further, so the NCO runs away from the
       target.
     - serious
     - The error is err = target - angle, so the loop settles with the angle at the target.
     - ``drive``, ``workload``
   * - C1
     - Balancing the AXI clock tree to the lane registers moves its capture edge about 0.3 ns
       earlier. The clk to axi_clk paths from ``stretched_reset_n`` into the register file (+0.09 to
       +0.16 ns in top-signoff-3) then fail by about 0.2 ns.
     - moderate
     - The distributed reset gives the register file its own reset register among its loads, and
       the clock change lands together with it. The balancing step reports the worst clk to
       axi_clk slack.
     - Top sign-off slack check
   * - C2
     - Without the early branch, ``xbus_out`` and ``kick_*`` counted from the ``clk`` pin miss their
       budgets by about 1.8 and 1.0 ns. The advance needed is about 2.6 ns at the slow corner and
       1.2 ns at the fast corner, so no fixed delay supplies it.
     - moderate
     - Every port budget counts from the mean register arrival. The integration notes give the
       latency at each corner, and the chip's tree must follow it as the timing views give it.
     - Integration notes (clock and port budgets); top sign-off slack check
   * - C3
     - After the new lane outline the top die, band, lane origins, tap positions and ``clk`` pin in
       the specification still gave the old floorplan (2,920.00 x 2,139.48 um).
     - moderate
     - The Top floorplan section is rewritten from the floorplan rule and the new outline.
     - Top floorplan log against this specification
   * - C4
     - The band rule allows 30% growth from the floorplan, but the routed top grew 40%
       (449,797 um\ :sup:`2` of cells against 320,554). The band of 120 rows would then be 54% full.
     - minor
     - The rule allows the measured 40%, which gives 125 rows and a die of 3,059.04 x 2,354.94 um,
       inside the die-area goal.
     - Top floorplan log; top sign-off size check
   * - C5
     - The lane latency that the top balances to was computed with ``clk`` driven by sg13g2_buf_4,
       which read 1.457 ns against 1.328 ns in flat timing, so the top's trees land about 0.13 ns
       late.
     - minor
     - The latency is computed with ``clk`` driven by sg13g2_buf_16, as the H-tree drives it.
     - ``make measure-clock`` (lane and band means, flat skew)
   * - C6
     - The reset leaf registers are kept apart in synthesis, but nothing places them among their
       loads. The kick-merge copy's loads span 1,035 x 979 um.
     - minor
     - None beyond placement by the global placer, which pulls each register toward its loads. The
       kick merge itself spans that area, so one register serves it.
     - Top sign-off slack check on the reset paths
   * - H1
     - The top's register and gate trees branch off at the last trunk run, above the centre buffer,
       so a lane-to-top path shares the tree only down to that run's driver: about 2.4 ns of
       unshared path at the slow corner, 0.24 ns of 5% OCV at slow and 0.13 ns at fast, with routes
       of only tens of um between a lane's port and its band register.
     - moderate
     - None to the tree: the band and gate taps sit on the trunk so that the centre net stays a
       mirrored two-load net. The flow repairs hold at the fast corner, and the specification names
       the shared point for each hop.
     - Top sign-off slack check (hold at the fast corner); ``make measure`` port groups
   * - H2
     - Ordering the chains by each tree's mean arrival leaves single hops whose capture flop is
       later than its launch flop when two trees' means lie within a few ps, and the order can
       differ between the corners; the order is set on the placement estimate.
     - moderate
     - None beyond the order: every hop's hold is timed by sign-off in the shift mode at both
       corners on the extracted top, and the clock tree stage stops if a hop runs into a tree with
       a later mean. Ending each tree on its latest flop, or lockup latches where the margin is thin,
       are not done.
     - Top sign-off slack check (shift mode, both corners); reports/4_1_scan_order.rpt
   * - H3
     - A repair or legalisation that moved a branch buffer by one site would leave its stack off the
       output finger and break the mirror, while the wiring measurement accepts a via within 6 um of
       the pin.
     - moderate
     - The H-tree buffers are placed LOCKED and, with their nets, marked don't-touch, as the
       specification now states. The measurement still accepts a stack within 6 um of its pin.
     - ``make measure-taps`` (wiring table); top sign-off LVS
   * - H4
     - If the ECO stage reroutes without the blockages beside the runs, new wires may come within
       the least spacing of the runs rather than the rule's.
     - minor
     - The ECO stage puts the blockages back while it reroutes and removes them before it saves, as
       the final stage does; the ECO times on sign-off's extraction.
     - Top ECO stage (6_1_eco); ``make measure-taps``
   * - H5
     - A clock net's current flows both ways: the branch buffer's output carries about 0.8 mA RMS at
       a 50 ps edge, equal to the average limit of two Via1 cuts.
     - minor
     - Four Via1 cuts on the output finger. The technology LEF gives only average limits, so RMS and
       peak current are not checked.
     - Not covered: no RMS or peak limit is available in the kit's views
   * - H6
     - The specification said that every via stack stands on a pin, but the lane-pin stacks stand
       3.0 um outside the lane and the centre net has a TopVia1 on the centre line.
     - minor
     - The Clock tree section names each stack and where it stands.
     - This specification
   * - H7
     - Figures in the specification were stale: the sum-hop table kept a 120-row band (453.60 um
       across it), the capture macros' edge distances were rounded, the arm's delay left out its
       capacitance through the driver, and the AXI ready rule was still open.
     - minor
     - The figures are recomputed from the floorplan log and the text updated.
     - Top floorplan log against this specification
   * - H8
     - The specification gave no width for the top's straps, so the 17 um clearance of the tap runs
       could not be checked, and the 2% top share of IR drop is not derived.
     - minor
     - The strap widths (2.20 um on TopMetal1, 6.00 um on TopMetal2) and pitch are stated. The 2%
       share stays as the requirements split it, measured at the top with the lanes as loads.
     - Top sign-off IR check
   * - E1
     - Target 2 fails below mag = 256, where f has fewer than 8 significant bits: over 1/8 octave a
       rate reads -2.03% from mag 218.7 and -2.63% from mag 79, and the sweep starts at 256.
     - moderate
     - The specification states that target 2 holds from mag = 256 up (about 2 ADC LSB) and gives
       the figure below it.
     - This specification; the grow-damp case runs above mag = 256
   * - E2
     - The figures of target 2 come from the start points that the table was chosen on. Between
       them the error over 1/8 octave reaches -1.13% and +1.17%.
     - minor
     - The model check also sweeps the start points every 1/32,768 octave over seven spans from
       1/8 to 1 octave, and the specification gives its figures.
     - ``make eco-model-check`` (dense sweep; the nearest-integer table fails it at -2.35%)
   * - E3
     - A wrong table entry shared by the model and the RTL passes the unit testbench, and 383 of the
       510 single-entry errors of one LSB still meet both targets.
     - moderate
     - The model check fails where the model's table differs from its generator, and the unit
       testbench fails where the RTL's table differs from the model's.
     - ``make eco-model-check``; faults table_entry_up and carry_dropped of ``bbfb_lane_eco``
   * - E4
     - The ECO plan said that no carry chain follows the table, but a 4-bit increment of the
       exponent does.
     - minor
     - The specification and the plan state the increment.
     - This specification
   * - E5
     - The cycle that ends in L7 had no timing figure, with a table and an increment added after
       the leading-one search and the shift.
     - moderate
     - On sign-off's parasitics, release 1.1 had 4.16 ns of setup slack at ``log_magnitude`` and
       3.58 ns at ``capture_data``, and the patched lane (stage 7_1_patch) has 3.15 and 2.43 ns.
     - Stage 7_2_eco report; ``bbfb_lane_eco`` slack check
   * - E6
     - The repair round was triggered by the whole lane's slack, so a path that the ECO never
       touched (+0.072 ns at a port budget) would start a round that resizes cells outside the
       cones and breaks the frozen placement.
     - moderate
     - The round looks only at the registers that the new cones feed, and only the patched
       module's new cells may change in it.
     - Stage 7_2_eco log (no repair needed)
   * - E7
     - The list of removed cells that the frozen check allows comes from the stage itself, so a
       sweep that strays would be allowed too.
     - moderate
     - The patch stage stops if the sweep removes a cell outside the patched module, other than an
       antenna diode on a swept net, and the committed list must equal the one just written.
     - ``make eco-removed``; stage 7_1_patch
   * - E8
     - A buffer that release 1.1 put on ``log_byte`` would be swept or kept without a rule.
     - minor
     - None needed: the routed lane has no buffer on ``log_byte``, and the sweep check of E7 holds
       the removed cells to the module.
     - Stage 7_1_patch (removed.txt)
   * - E9
     - Fill covers every free site of the routed lane, and unchanged wires could short new cells.
     - minor
     - The fill is removed before placement and placed again after routing. Detailed routing
       ended with no violation, and sign-off's routing and DRC checks read the result.
     - ``bbfb_lane_eco`` routing and DRC checks
   * - E10
     - The top's checks could not tell a stale lane layout in the top's GDS from the patched one.
     - moderate
     - ``make eco-top-lane`` compares the lane cell inside the top's GDS with the patched lane's
       GDS, after it finds release 1.1's lane different.
     - ``make eco-top-lane``
   * - E11
     - The top's frozen table keeps its netlist and wiring, yet the plan allowed a repair there.
     - minor
     - A repair at the top would start a new frozen baseline, named in the run record with its
       reason. None was needed.
     - ``bbfb_top_eco`` frozen check
   * - E12
     - The plan did not say what equivalence compares.
     - minor
     - Sign-off's equiv compares the routed lane with the spliced netlist, and its rtl check the
       routed lane with the patched RTL.
     - ``bbfb_lane_eco`` equiv and rtl checks
   * - E13
     - The capture byte's step of 1/16 log2 unit gives rate errors of -25.5% to +14.8% over 1/8
       octave, so a capture fit per bunch cannot hold 2%.
     - minor
     - The specification says that the byte is not meant for rate fits under about one octave.
       The grow-damp record judges capture fits on the mean over the bunches.
     - Grow-damp record
   * - E14
     - The fit formats still gave m as Q5.8 up to 17, the release 1.1 paragraph read as current,
       and the truncation loss was stated for large p only.
     - minor
     - The text is corrected.
     - This specification
