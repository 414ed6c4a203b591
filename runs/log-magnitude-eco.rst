=================
Log-magnitude ECO
=================

Release 1.2 corrects the lane's log magnitude by an ECO on release 1.1's routed lane (ECO plan in
doc/eco.rst). This record covers the development runs of the ECO stages and the
sign-off runs of both ECO configurations, in the development build at commit ba3dc2d and the
commits after it, whose ECO scripts are the ones committed.

Netlist change
==============

``scripts/eco_cones.py`` compared ``bbfb_log_magnitude`` in release 1.1's synthesis netlist and in
the netlist of the patched RTL (``build/eco/lane/cones.log``). Of its 200 endpoints, the 12 data
pins of ``log_magnitude`` and the 8 bits of ``log_byte`` are copied. The endpoints of
``absolute_i``, ``absolute_q``, ``larger``, ``smaller`` and ``magnitude`` differ in structure too,
since ABC maps the module afresh, and keep their layout cones. Sign-off's equiv and rtl checks prove
them against the spliced netlist and the RTL.

Synthesis of the whole patched design also restructured ``bbfb_filter`` and ``bbfb_sum_hop``
(6,472 against 6,316 cells in the filter), whose RTL is unchanged. The unpatched copy synthesised
from the same folder gives release 1.1's netlist byte for byte, so the change comes from the
patched module's place in elaboration order. The spliced netlist therefore keeps release 1.1's
synthesis of every other module.

Runs
====

==================  ==========================================================================
run                 result
==================  ==========================================================================
lane-patch-1        New cells legalized from the centre of their neighbours: 519 added, 121
                    removed, 536 nets rerouted, routed with no violation, but setup -5.243 ns
                    on the stage's own extraction, on ``log_magnitude[0]``
lane-patch-2        New cells spread by global placement first: setup +0.24 ns and hold
                    +0.05 ns for the whole lane on the stage's own extraction
lane-eco-signoff-1  FAIL electrical, faults, record. 24 pins over the fanout limit of 8
                    (``u_log_magnitude/eco_1047/X`` drives 10); the faults' command printed
                    its failure line without a fault too; no record row yet
lane-eco-signoff-2  after fanout buffers (24) and a quiet check line: SIGNOFF PASS, 31
                    checks, ``--record``; the table was still an array parameter
four-state          FAIL on the patched RTL: Icarus stops at the table ("sorry: unpacked
                    array parameters are not supported yet"); the table became a case
                    statement
top-eco-signoff-1   ERROR frozen: "frozen.start is the final layout itself", since the top's
                    database is release 1.1's
top-eco-signoff-2   FAIL frozen (start from release 1.1's DEF): the layer list named ``via``,
                    and the outline reads core 0.0 3.78 3059.04 2351.16 from the DEF against
                    0.0 0.0 3059.04 2354.94 from the database; levels, drc, lvs, power and ir
                    stopped on the lane run that had not ended
lane-patch-4        the committed stages on the case statement: 524 cone cells and 26 fanout
                    buffers added, 121 removed, 567 nets rerouted, no routing or antenna
                    violation; the repair round found nothing to do
lane-eco-signoff-3  SIGNOFF PASS, 31 checks, ``--record``
lane-eco-release-1  ``--release``: SIGNOFF PASS, 32 checks
top-eco-signoff-3   30 checks passed, frozen:outline failed (the DEF against the database, as
                    in top-eco-signoff-2), ``--record``; the row stands in signoff/pending
                    with a reason that starts with 'tool:'
==================  ==========================================================================

lane-patch-1's worst path ran through 25 gates of drive 1 whose nets carried up to 0.12 pF. One
four-pin net of new cells was routed over 427.6 um, because the legalizer had set the new cells in
rings around one point, with no regard to which of them connect::

     4    0.094    1.120    0.840    5.128 v u_log_magnitude/eco_1072/Y (sg13g2_nand2_1)
     ...
                                    14.467   data arrival time
                                     9.224   data required time
                                    -5.243   slack (VIOLATED)

The zero-wire delay to ``log_magnitude`` in the patched synthesis netlist is 2.97 ns against
2.18 ns in release 1.1 (OpenSTA at the slow corner, no wires), so the loss was placement. In a trial
of the stage up to detailed placement, global placement of the new cells with every other cell
fixed, at a target density of 0.75, moved the placement estimate at those registers from -0.004 ns
to +2.43 ns. The committed stage does this, and routed gave the figures of lane-patch-2.

ECO figures
===========

The frozen check of lane-eco-signoff-3 against release 1.1's routed lane:

=============  =====
figure         value
=============  =====
cells_added    550
cells_removed  121
cells_resized  0
cells_moved    0
nets_rerouted  775
=============  =====

The stage's own list holds 567 nets, those whose pins changed. The frozen check also counts nets
whose wiring moved when the router rerouted around them. In the two clean builds the same check
counted 789 (release-6) and 792 (release-7) rerouted nets, with the same cells added and removed:
the ECO's detailed routing does not repeat net for net from one build to the next, and the lane's
slack moved by less than 1 ps between them.

Setup and hold at the patched registers, on sign-off's extraction of each lane (slow corner for
setup, fast for hold, data pins only):

=====================  ===========  ========  ============  ========
endpoints              release 1.1            ECO
---------------------  ---------------------  ----------------------
\                      setup (ns)   hold (ns)  setup (ns)   hold (ns)
=====================  ===========  ========  ============  ========
``log_magnitude[*]``   +4.158       +0.387    +2.573        +0.485
``capture_data[*]``    +3.584       +0.238    +1.978        +0.238
=====================  ===========  ========  ============  ========

Whole runs:

==================  =======  =========  ==========  ========  ==========
run                 setup    hold       cell area   power     verdict
==================  =======  =========  ==========  ========  ==========
release-5 lane      +0.278   +0.081     328,004     54.37 mW  PASS, 30
lane-eco-signoff-3  +0.276   +0.081     331,910     54.68 mW  PASS, 31
release-7 ECO lane  +0.277   +0.081     331,912     54.68 mW  PASS, 32
lane-eco-release-2  +0.277   +0.081     331,912     54.68 mW  PASS, 32
release-5 top       +0.173   +0.104     486,550     250.07 mW PASS, 31
top-eco-signoff-3   +0.173   +0.104     486,550     251.34 mW 30 passed,
                                                              frozen open
release-7 ECO top   +0.173   +0.104     486,550     251.33 mW OPEN, 31
                                                              passed
top-eco-release-1   +0.173   +0.104     486,550     251.33 mW FAIL: frozen
                                                              (open row)
==================  =======  =========  ==========  ========  ==========

The lane's worst paths are release 1.1's (the sum hop from ``sum_in_i``), so its setup and hold
move by 2 ps or less. The top's database is release 1.1's, and its timing with the patched lane's
views equals release 1.1's to the picosecond.

Not checked
===========

Own checks on the ECO databases, first in the development build: ``make eco-scan`` flushed the lane's
2 chains (1,782 flops) and the top's 10 chains (9,988 flops) after the damaged copies failed;
``make eco-four-state`` passed (0 of 1,036 cycles with an unknown control output); ``make
eco-measure`` passed 7 of 7 (runs/measure_eco/); ``make eco-views`` wrote both levels' views;
``make eco-top-lane`` passed; ``make eco-grow-damp-netlist`` ran the grow-damp case through
sign-off's gate-level check (8 runs, gatesim PASS) and then failed on the growth-rate miss.

The same checks then ran in release-7, ``make signoff`` from a clean clone at 8d65928 with an empty
build folder (runs/release.rst): every one passed again except the two grow-damp steps, which failed
on the growth-rate goal alone (bunch 6, -3.78%). Its measurements are in runs/measure_eco/ (flat
setup +0.100 ns and hold +0.084 ns, flat skew 0.579 ns, taps 9.9 ps slow and 3.7 ps fast, port groups
worst setup +1.101 ns and hold +0.239 ns, hold-buffer share 1.27% of the die).

``signoff run --release`` on release-7's databases gave SIGNOFF PASS for the lane (lane-eco-release-2,
32 checks) and SIGNOFF FAIL for the top (top-eco-release-1): 31 checks passed, and the frozen outline,
open on the pending list, fails a release run by rule. The ECO's grow-damp goal is a miss whose cause
is the fit's dithered rounding (runs/grow-damp-study.rst).
