==============
fit_valid ECO
==============

Release 1.2's second change clears STATUS.fit_valid at every warm-up (specification, Grow-damp
sequencer; ECO plan in doc/eco.rst). This record covers the case that shows the fault, the ECO
stage of the top, and the sign-off runs of the rebuilt databases.

Fault
=====

After a fit ends, a warm-up forces every fit word read to 0, and with ``fit_update`` at 0 the
zeroed word is written back, so every bunch's {b, a} is 0 within one turn. The sequencer looked at
the warm-up flags only while ``fit_update`` was 1, so fit_valid stayed 1. The top's fit run now ends
with an early marker at slot 100 of a turn after the readout sweep, and reads STATUS and the fit
words of eight bunches three turns later. On the copy with every patch but the sequencer's
(``make eco-fit-valid-case``) the run fails on that STATUS read alone::

    ERROR cycle 98014: op 1060 read 0x0008 data expected 0001f010 (mask ffffffff) got 0001f014
    BENCH FAIL AXI read data mismatch (1 failed checks)

and the whole patched copy gives ``BENCH PASS``. The coef run, which has a missing marker after a
finished fit, reads fit_valid 0 in two of its STATUS reads with the new model and fails on the
same two reads without the change.

The model's clear was placed against the RTL by a probe case of 32 STATUS reads at -3 to +12
cycles from an early marker, in both ``axi_aclken`` phases, with bit 2 unmasked: with fit_valid
reading 0 from cycle t + 5 for a warm sample t every read passed, and with t + 4 or t + 6 two
reads failed each. The probe case is not kept. It also showed that the model's STATUS.warmup bits
are taken 3 to 4 cycles earlier than the RTL shows them, which the bench's mask of those bits
around a change covers.

Top patch
=========

Synthesis of the patched top restructured the whole sequencer: the new netlist's cone of
``fit_valid`` has 148 cells and reads the phase-length inputs, and 44 other endpoints of the module
differ in structure. The patched next state equals release 1.1's next state AND NOT ``warm_now``,
so the ECO is one gate in the routed top, and sign-off's equivalence check proves it against the
new netlist.

``flow/eco/top_patch.tcl`` on release 1.1's top, rebuilt from the committed files at 11296fd
(top-eco-patch-1)::

    u_sequencer/eco_fit_valid_clear at (2092.32, 994.14) um, next to u_sequencer/fit_valid$_SDFFE_PN0P_;
    nets rerouted: u_sequencer/_0043_, u_sequencer/warm_now, u_sequencer/eco_fit_valid_next
    [INFO DRT-0199]   Number of violations = 0.
       0.189    7.316 ^ u_sequencer/eco_fit_valid_clear/Y (sg13g2_nor2b_1)
                2.506   slack (MET)

The worst path to ``fit_valid`` starts at ``u_registers/grow_turns[0]`` and runs through the phase
logic, as in release 1.1.

Sign-off
========

The lane ECO was rebuilt with the same patches in the same build. Its stage rerouted 793 nets,
against 775 to 792 in earlier builds (README, Known weaknesses).

===================  =========================================================================
run                  result
===================  =========================================================================
lane-eco-signoff-4   SIGNOFF PASS, 32 checks; setup +0.277 ns, hold +0.081 ns, 54.68 mW,
                     IR drop 0.160%; 550 cells added, 121 removed, 793 nets rerouted
top-eco-signoff-4    SIGNOFF PASS, 32 checks. frozen passes from release 1.1's database:
                     1 cell added, 0 removed, resized or moved, 3 nets rerouted. equiv proves
                     the netlist against the spliced synthesis of the patched RTL. Setup
                     +0.173 ns, hold +0.104 ns, 251.34 mW, IR drop 0.172%; mutants 29 of 30
                     and 18 of 20, lines 97.7%, branches 98.0%; record within 2%
grow-damp-signoff-3  SIGNOFF OPEN, 31 passed, open only on the growth-rate goal (-3.78%,
                     bunch 6, as before)
dev-checks-1         scan flush of every chain of both ECO databases, the four-state run,
                     the grow-damp case on the RTL and on the netlists (24 gatesim items
                     pass, the goal fails on the same miss), the 7 measurements (flat
                     setup/hold +0.1001/+0.0842 ns, skew 0.579 ns, taps 9.9/3.7 ps, port
                     groups +1.101/+0.239 ns, hold share 1.27%), the views and the lane in
                     the top's GDS
===================  =========================================================================

Before this ECO the top's ``[frozen]`` table started from release 1.1's DEF, because sign-off
refuses a start that is the final database itself, and the frozen outline check then read the
core from the DEF's rows against the database's core box (signoff 1.6d). With the patched top a
database of its own, the table starts from release 1.1's database, and the check passes. The
pending rows that stood for it are removed.

Release 1.1 in the same build
=============================

Both levels of release 1.1 were rebuilt from the committed files in the development build, and one
``make signoff`` ran there with the levels already built (dev-signoff-1). The lane gave SIGNOFF
PASS with 30 checks and its record. The top's run failed four checks. Three of them came from the
order of the runs: the top's lvs and levels checks and its power figure (32.6 mW against 250.07 mW
recorded) read the lane's report while the lane's run was still going, because the top's run no
longer waited for the top's flow. levels-signoff now starts the top's run after the lane's. The
fourth, one DRC deck, was stopped by the kernel's out-of-memory killer while the two ECO top runs
ran their decks beside it (about 8 GB a deck). The failed checks with power and IR
drop, run again alone on the same databases after the lane's run (top-rerun-1, ``signoff run
signoff/bbfb_top.toml --only drc,lvs,levels,record,power,ir``), all passed: power 250.1 mW, static
IR drop 0.172% on VDD and 0.165% on VSS. The other 27 checks had passed in dev-signoff-1, so every
check of release 1.1's top passed in one of the two runs, but no single whole run holds them all.
