===================================
Top clock tree, routing and sign-off
===================================

Clock tree
----------

``flow/top/cts.tcl`` places the H-tree as the specification draws it: a buffer at the north pin,
two in the channel, one at the band centre, one each way along the band, and one under each pair of
lane clock pins, all sg13g2_buf_16 at mirrored places. The branch buffers drive the lane pins
directly. The top's registers hang on a tree of their own from the band centre, and the tree
builder runs only below it (``-clk_nets``), so the H-tree is not buffered again.

The first tree put a repeater every 100 um (the lane's setting) and came out 20 levels deep with
2.9 ns of latency across the 2,920 um band. At 300 um on Metal5 and TopMetal1 the band registers
arrived at 2.18 ns against 2.64 ns for the lanes' registers, and the balancing step added four
sg13g2_buf_2 in front of the band tree (``reports/4_1_balance.rpt``):

==================  =========  ===================  ===================
corner              taps, ns   lane registers, ns   band registers, ns
==================  =========  ===================  ===================
slow, before        1.181      2.639                2.176
slow, balanced      1.174      2.632                2.611
fast, balanced      0.659      1.325                1.314
==================  =========  ===================  ===================

The lane registers' figure is the tap arrival plus the lane's own mean latency (``make
lane-latency``, 1.457 ns slow and 0.666 ns fast on the lane's extraction). Tap spread at placement
is under 2 ps at both corners.

One corner per repair session
-----------------------------

With the slow and fast corners loaded together, the generated ``axi_clk`` took the fast corner's
latency at the capturing register against slow launch data: the capture clock read 0.046 ns through
the root buffer where the launch read 0.123 ns, and every clk to axi_clk path looked 1.3 ns short.
Setup repair now runs with the slow corner alone and hold repair with the fast corner alone
(``flow/top/repair.tcl``); the false violations went.

AXI ready outputs
-----------------

The readies were gated by a clk register (``ready_reset_n``) so that they fell at the next
``axi_clk`` edge after a core reset that starts between two ``axi_clk`` edges. That path starts at a
clk edge 8.40 ns before the capturing ``axi_clk`` edge, and the port budget leaves 8.40 ns before
that edge, so nothing is left for the path. On the early branch it met setup at the slow corner
(+0.44 ns at placement) and missed output hold at the fast corner by 0.46 ns, since the budget's
hold side counts from the mean arrival as well. Sign-off of the first routed top (top-signoff-1)
read -1.41 ns of output hold. No clock for that register meets both, so the RTL changed: the readies
are ``axi_clk`` registers, and a transfer whose handshake falls on the first ``axi_clk`` edge that
sees a core reset is refused with SLVERR (doc/interface.rst). The early branch keeps only the kick
and crossing-bus output registers.

Names
-----

The H-tree named its buffers and their nets alike. Yosys can't read a netlist with a cell and a net
of one name (``Cannot add cell \clk_htree_centre``), so top-signoff-1 could not run rtl, equiv,
structure, crossings, power, ir or gatesim, and five H-tree nets had no parasitics. The final and
ECO stages now rename such cells with a ``_cell`` suffix.

ECO
---

Sign-off's extraction of the routed top read -1.23 ns and 333 failing endpoints at the slow corner,
mostly on nets that the router lengthened past what global routing estimated (sg13g2_o21ai_1 into
101 fF, sg13g2_nor2b_2 into 241 fF, 1.5 ns slews). ``make top-eco`` reads sign-off's SPEF, repairs
slew, capacitance and setup, and reroutes the 1,025 touched nets. Its repair left one endpoint at
-0.98 ns: the coefficient-check path from ``u_sequencer/coef_set`` into the register file runs
through 46 ``rebuffer`` cells in a row that the setup repair at placement had strung. Removing the
chain inside the incremental routing session stopped the router (GRT-0703); it stays for the next
pass.

Whole runs
----------

top-signoff-1 (7155128, the first routed top with the clk-gated readies) failed on stale pending
rows, on the name clash above, on setup (-1.159 ns) and on output hold at the readies (-1.406 ns).
DRC and LVS passed. top-signoff-2 (279d38c, the new RTL at ``6_final``) was stopped in DRC; it read
setup -1.234 ns over 311 endpoints, met hold, and found two constant response bits and four unread
address bits, which are now listed under ``[[allow]]``.

top-signoff-3 (2db57d9, ``6_1_eco``) passed 27 checks, DRC (2,892 s) and LVS among them, with IR
drop 0.21% and 248 mW, of which 217 mW in the macros. It failed:

- slack: setup -1.308 ns over 166 endpoints (TNS -65.5 ns), worst from ``stretched_reset_n`` into
  the capture ``slot_hit`` registers; hold -0.254 ns (slow) and -0.101 ns (fast) on 9 to 10 scan
  hops from the early-branch crossing-bus registers into ``stage_west``. The ECO halved the failing
  endpoints but repaired setup alone, and the hold misses came with it.
- electrical: 47 slew and 26 capacitance pins, the worst on the capture SRAM output nets, and the
  two early-branch clock roots, which drive 16 sinks each.
- levels: the lane's run predated the top RTL change, which the lane's bench includes.
- record: no top row in runs/signoff.csv.

Flat timing of both levels (``make measure-flat-timing``) on the same extraction reads the same
worst paths and figures.

Lane rerun
----------

The top's levels check wants the lane's whole run on the present RTL. lane-signoff-6 (cc2e304) failed
reset_core in bench, coverage, mutants and gatesim, because the build folder's bench cases predated
the model's refusal rule: the run needs ``make cases`` first, as ``make lane-signoff`` does.
After ``make cases``, lane-signoff-7 (ac40938) gave SIGNOFF PASS with 29 checks, and the top's
levels check then passed (``signoff run signoff/bbfb_top.toml --only levels``); its pending row is
removed.
