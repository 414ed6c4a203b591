Release 1.2 ECO
===============

Release 1.2 is release 1.1 with two functional changes. In the lane, the log magnitude m gains the
correction c(f) of its fraction (specification, Log magnitude). At the top, the sequencer clears
STATUS.fit_valid at every warm-up, which writes 0 into every fit word (specification, Grow-damp
sequencer). Both changes are made as ECOs on release 1.1's routed databases, so that every other
cell, wire and view of both levels stays as signed off. Release 1.1's RTL, model, bench and flow
scripts stay unchanged, and ``make`` still rebuilds its databases.

Changes
-------

In the lane only ``bbfb_log_magnitude`` changes. The 256-entry table, a case statement so that the
four-state run in Icarus reads it, gives f + c(f) as a 9-bit value, so the
cycle that ends in the L7 register holds the leading-one search, the normalising shift, the table
and a 4-bit increment of the exponent by the table's carry, where release 1.1 had the search and the
shift alone. No register is added or removed, and ports, formats, latency and the stage table are
unchanged. The registers whose next state changes are ``log_magnitude[11:0]`` (L7), and the only
output whose function changes is ``log_byte[7:0]``, which the lane registers as ``capture_data`` in
L7.

At the top only ``bbfb_sequencer`` changes, and in it only the next state of the ``fit_valid``
register. Its registered warm-up flag ``warm_now``, which already stops a fit, now also clears
``fit_valid`` in every state. No register is added or removed, and no port changes.

Patches
-------

Every change to a frozen source is a patch in ``eco/``. ``make eco-copy`` copies the sources to
``build/eco/repo`` and applies the patches in name order.

==============================  ==============================================================
patch                           content
==============================  ==============================================================
10-log-magnitude-rtl            the table and the increment in ``bbfb_log_magnitude``
20-log-magnitude-model          the same table in the reference model, and the model's check
                                of the error and rate targets
30-log-magnitude-bench          a unit testbench of the module over every reachable mag
40-grow-damp-figure             the grow-damp run prints the lane fit's rate error against
                                the exact fit that the case generator writes
50-fit-readout-sweep            the top's fit run reads back every bunch's fit word at its end,
                                one read every 57 cycles, so that a fault in any lane's fit
                                rounding reaches the comparison with the model
60-fit-valid-rtl                ``fit_valid`` cleared by the warm-up flag in ``bbfb_sequencer``
70-fit-valid-model              the same rule in the reference model
80-fit-valid-case               the top's fit run ends with an early marker after the fit and
                                reads STATUS and the fit words three turns later
==============================  ==============================================================

Lane
----

The ECO runs as scripted stages on the lane, each redone when the content of its inputs changes.

#. Synthesis of the patched RTL from the copy's root with the lane's synthesis settings. The
   resulting netlist (``build/eco/lane/1_2_yosys.v``) takes the new ``bbfb_log_magnitude`` module
   and keeps release 1.1's synthesis of every other module. Synthesis of the whole patched design
   restructures the filter and the sum hop, whose RTL is unchanged, because the gates are numbered
   in elaboration order. Release 1.1's netlist of those modules is the same RTL synthesised with
   the same settings.
#. ``scripts/eco_cones.py`` compares the module in both netlists, endpoint by endpoint. It takes
   the fan-in cones of ``log_magnitude[*]`` and ``log_byte[*]`` from the new netlist, back to the
   ``magnitude`` registers, with the layout's names for registers and output nets, and it stops
   if a register was added or removed. Register names match, and gate and net names do not.
#. ``flow/eco/lane_patch.tcl`` (stage 7_1_patch) reads release 1.1's routed lane. It disconnects
   the endpoints from their old cones, creates the new cells, and sweeps the old gates that drive
   nothing, with their antenna diodes. It stops if the sweep removes a cell outside the patched
   module. Loads beyond the library's fanout limit of 8 go to buffers of their own. New cells start
   at the centre of the cells they connect to and are spread by global placement with every other
   cell fixed, then sized on the placement estimate with every other cell held. Detailed placement
   moves only new cells, with every other cell locked. Wires are destroyed only on nets whose pins
   changed, and incremental global routing, detailed routing, antenna repair and fill follow. The
   removed cells and the rerouted nets are listed in the stage's folder, and ``make eco-removed``
   requires the removed cells to equal the list that the lane's ``[frozen]`` table allows.
#. Sign-off's extraction of stage 7_1_patch, and ``flow/eco/lane_repair.tcl`` (stage 7_2_eco), a
   round of sizing, buffering and hold repair on those parasitics. The round runs only where setup
   slack at the registers that the new cones feed (``log_magnitude`` and ``capture_data``) is below
   0.1 ns or hold slack below 0.03 ns, and only the new cells may change in it. Otherwise the
   database is saved unchanged.
#. GDS, then the views that the top reads (LEF and Liberty at the slow, typical and fast corners,
   one corner a session) by ``flow/eco/lane_views.tcl``.

Top
---

The patched lane keeps its pins, pin order, outline and abstract, and its ports keep their timing
budgets. The top's change needs one gate, since the patched next state of ``fit_valid`` is release
1.1's next state AND NOT ``warm_now``. The stages follow the lane's.

#. Synthesis of the patched top RTL from the copy's root with the top's synthesis settings, against
   release 1.1's lane abstract. The netlist (``build/eco/top/1_2_yosys.v``) takes the new
   ``bbfb_sequencer`` module and keeps release 1.1's synthesis of every other module. It is the
   reference of sign-off's equivalence check, which proves the one-gate patch against it.
#. ``flow/eco/top_patch.tcl`` (stage 7_1_eco) reads release 1.1's routed top with the H-tree held as
   drawn. It places an ``sg13g2_nor2b_1`` (Y = !A & B_N) between the old next-state net and the D
   pin of ``fit_valid``, with ``warm_now`` on A, and stops if either register is not found once or
   if ``warm_now`` then exceeds the fanout limit of 8. The gate starts at the register and is
   legalized with every other cell locked. The three nets on the gate are routed again, followed by
   antenna repair and fill. No cell is removed.
#. GDS with the patched lane's layout. ``make eco-top`` stops if the patched lane's LEF differs from
   release 1.1's, and ``make eco-top-lane`` compares the lane cell inside the top's GDS with the
   patched lane's GDS, after it finds release 1.1's lane different.

Sign-off
--------

Each level has its own configuration with the level's locked limits:

=================================  ===============================================================
configuration                      start of ``[frozen]`` and what it keeps
=================================  ===============================================================
``bbfb_lane_eco``                  release 1.1's routed lane: ports, pins, pin order, outline,
                                   placement and clock tree, except the removed gates
                                   (``signoff/bbfb_lane_eco_removed.toml``)
``bbfb_top_eco``                   release 1.1's routed top: ports, placement, clock tree, pins,
                                   pin order and outline
``bbfb_top_eco_grow_damp``         the top's ECO configuration and ``[frozen]`` table, with the
                                   grow-damp run in its bench in place of warmup, which its
                                   extra bench runs, and the growth-rate goal
=================================  ===============================================================

``files.synth`` of each level is the netlist of its step 1, and the bench, coverage and mutants run on
the patched copy. With the fit run as release 1.1 has it, which reads 13 fit words, the top's ECO
mutant run left a stuck bit of the dither in lane 0's rounding of b undetected (28 of 30 caught);
with every bunch read back it is caught by the fit run (29 of 30, top-eco-mutants-sweep).

The bench check allows twelve runs, and the top's bench has twelve. The grow-damp configuration's
design (``scripts/grow_damp_design.py``) therefore runs the top's runs but warmup, and the grow-damp
case; warmup runs as its ``[[extra_bench]]``, so that its coverage and mutant checks count all
thirteen runs outside a release run. The script stops unless the run that it takes out is the one
that the extra bench names. ``make eco-signoff`` makes the whole runs of all three configurations.

The own checks of release 1.1 run again on the ECO databases: flat timing in both
modes, flat skew, insertion, tap arrivals and the H-tree wiring, the lane port groups in all four
placements, the hold-buffer share, the scan flush of every chain, the four-state run, and the
grow-damp case on the RTL and on both netlists.
