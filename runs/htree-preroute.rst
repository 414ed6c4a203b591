=================================
H-tree pre-routed on its layers
=================================

Release 1.0 (c08be08) was signed off with its H-tree on the wrong layers. The specification (Clock
tree) and the requirements give a scripted H-tree on Metal5 and TopMetal1, but the routed top held
its trunk and both tap branches on Metal4. This record covers the cause, the change and the runs
that measured it, in the development build (top-signoff-6 and top-signoff-7) and in release-5, one
``make signoff`` from a clean clone.

Before
======

Two nets of release-4's routed top, as ``build/top/6_1_eco.def`` holds them (the first 12 lines of
``clk_htree_trunk_1`` and ``clk_htree_tap_west``, coordinates in nm)::

        - clk_htree_trunk_1 ( clk_htree_trunk_1_cell A ) ( clk_htree_root X ) + USE CLOCK
          + ROUTED Metal3 ( 1518720 2340660 ) ( 1524480 * )
          NEW Metal5 ( 1518720 1963920 ) ( 1534080 * )
          NEW Metal4 ( 1518720 1963920 ) ( * 2340660 )
          NEW Metal3 ( 1518720 2340660 ) Via3_XY
      ...
        - clk_htree_tap_west ( g_lane\[0\].u_lane clk ) ( g_lane\[3\].u_lane clk ) ( clk_htree_branch_west X ) + USE CLOCK
          + ROUTED Metal3 ( 877920 1177680 ) ( 879840 * )
          NEW Metal2 ( 879840 1411200 ) ( * 1413720 0 )
          NEW Metal2 ( 879840 941220 0 ) ( * 941640 )
          NEW Metal4 ( 879840 941640 ) ( * 1411200 )
          NEW Metal1 ( 877920 1177680 ) Via1_YY
          NEW Metal2 ( 877920 1177680 ) Via2_YX
      ...

Wire length in um by layer, read from that database by ``scripts/measure/htree_wiring.py`` (pin
access and run together):

=====================  ======  ======  ======  ======  =========
net                    Metal2  Metal3  Metal4  Metal5  TopMetal1
=====================  ======  ======  ======  ======  =========
clk_htree_trunk_1              5.8     376.7   15.4
clk_htree_trunk_2              6.2     391.9   14.4
clk_htree_trunk_3              0.5     391.9   10.1
clk_htree_centre               6.2     18.5    19.7
clk_htree_west                         107.9   636.4
clk_htree_east                 21.6    68.0    626.0   69.7
clk_htree_tap_west     2.9     1.9     469.6
clk_htree_tap_east     2.9     11.0    469.6
=====================  ======  ======  ======  ======  =========

Cause
=====

The script placed the H-tree's buffers, but the signal router wired its nets. At 6588c86 every clock
net had been allowed onto Metal4 to clear TopMetal1 overflow from the band's tree nets in the east
band, and the router then took the trunk and taps to Metal4 and the two arms on different layers and
detours. The channel's TopMetal1 strap pair also stood on the trunk's line, with a 4 um gap between
its straps. The east arm's extra layers and vias are the likely cause of release-4's 54 ps
east-west tap spread.

Change
======

- flow/top/htree.tcl draws every H-tree net from the buffers' and lane pins' places, found by query:
  TopMetal1 vertical runs 1.64 um wide, Metal5 horizontal runs 0.80 um wide (rule HTREE), via
  stacks only at pins (specification, Clock tree). The nets are special wiring with blockages
  beside each run from the clock tree stage to detailed routing; the final stage removes the
  blockages and turns the wiring into the nets' own routing, and the ECO stage does the reverse
  while it reroutes.
- flow/top/cts.tcl places the buffers LOCKED: the trunk buffers facing alternate ways, the arm
  and branch buffers mirrored in the band's middle row, the centre buffer one row above. The band
  and gate trees take the clock from two buffers on the last trunk run.
- flow/top/power_grid.tcl puts 20 um between the straps of each TopMetal1 pair, so the channel's
  pair clears the trunk runs by 4.3 um and every band pair clears the tap runs by 17 um or more.
- flow/top/scan_chains.tcl stitches the top's chains again after the tree, each clock tree's flops
  together and the trees latest first at the fast corner (specification, Scan).
- Until extraction, the parasitics estimate leaves special wiring out, so each H-tree net carries
  its drawn wire capacitance as a load (42 to 58 fF a net).

Runs
====

top-signoff-6 (c9f93d0, development build) failed LVS, routing, DRC and structure on the change
alone. The Via1 arrays took their cut size from the layer's WIDTH, which Via1 lacks in the
technology LEF, so their cuts were empty (8 opens, 16 M2.a); the routing check read each run inside
its own blockage as a short; and the second stitch had moved ``scan_out[8]`` and ``[9]`` past their
port buffers. Every other check passed, DRC found nothing else, and the H-tree measured as drawn.
6b6e1db fixed the three.

top-signoff-7 (6b6e1db, development build): SIGNOFF PASS, 30 checks, recorded into
runs/signoff.csv. The H-tree wiring check passes on its database: all runs on Metal5 and TopMetal1,
7.0 um of Metal2 on each tap net (the pieces into the lane pins), nothing on Metal3 or Metal4.

===========================================  ====================  =============================
figure                                       release-4 (c08be08)   after
===========================================  ====================  =============================
global route overflow                        0                     0 (development build)
functional setup at global route             +0.145 ns             +0.066 ns (development build)
top setup, slow (sign-off)                   +0.122 ns             +0.173 ns (top-signoff-7)
top hold, fast (sign-off)                    +0.036 ns             +0.104 ns (top-signoff-7)
top power                                    250.04 mW             250.07 mW (top-signoff-7)
top cell area                                485,660 um2           486,550 um2 (top-signoff-7)
top setup, slow (sign-off)                   +0.122 ns             +0.173 ns (release-5)
top hold, fast (sign-off)                    +0.036 ns             +0.104 ns (release-5)
tap arrivals, slow (flat)                    0.984 to 1.038 ns     0.853 to 0.863 ns (release-5)
tap spread, slow / fast                      54 ps / 33 ps         9.8 ps / 3.8 ps (release-5)
clock insertion delay, slow / fast           2.592 / 1.239 ns      2.405 / 1.110 ns (release-5)
flat clock skew, slow / fast                 0.498 / 0.297 ns      0.575 / 0.300 ns (release-5)
flat setup / hold                            +0.134 / +0.036 ns    +0.103 / +0.084 ns (release-5)
hold-buffer share of the die                 1.31%                 1.28% (release-5)
===========================================  ====================  =============================

release-5 (e747405) is one ``make signoff`` from a clean clone of the flow of 6b6e1db; its top
repeated top-signoff-7's figures to the last digit. The flat figures come from its ``make measure``
(runs/measure). The clock's figures are late rising arrivals without the OCV derate.

What remains
============

- The taps still differ by 9.8 ps at the slow corner, the east ones later. The wiring is mirrored,
  but the extraction of release-5 gives the east nets more capacitance than the west ones: 68.7 fF
  against 61.6 fF on the arms and 69.9 fF against 57.9 fF on the tap runs (slow corner SPEF). The
  difference is coupling to the signal wires beside the runs, which are not mirrored (the AXI and
  scan pins enter on the band's east edge); which wires couple most was not examined.
- Flat skew rose from 0.498 to 0.575 ns at the slow corner (limit 0.8 ns). The taps arrive about
  0.15 ns earlier than before, and the top's own registers (1.83 to 2.26 ns) now spread below the
  lanes' (2.06 to 2.40 ns); the band tree is balanced to the lanes' mean at the clock tree stage on
  the placement estimate, where it stood 41 ps early at the slow corner and 70 ps late at the fast
  corner.
- The top's trees take the clock from the last trunk run, so a lane-to-top path shares the tree
  only down to that run's driver (design review H1). Flat hold at the fast corner is +0.084 ns,
  inside a lane (``g_lane[2].u_lane/u_growth_fit``), and the worst port group is +0.238 ns (lane 3's
  sum hop into the top).
- The chain order keeps each hop between trees running from a later tree's mean into an earlier
  one; single hops are not checked against each flop's own arrival (design review H2). Sign-off's
  shift-mode hold at the fast corner is +0.104 ns, on scan hops inside the band tree.
