=============================
Lane ECO on the routed block
=============================

Round 2 of the lane's sign-off left setup at -0.435 ns on one port path, ``sum_in_i[2]`` to
``u_sum_hop/sum_out_i[18]``, and one net over its capacitance limit (321.6 fF against 300 fF on
``u_history/u_recent/place4848/X``). The ECO stage (``flow/lane/eco.tcl``, ``make lane-eco``) works
on the routed database and is timed on sign-off's own extraction of it, because the flow's
extraction read this path 0.15 to 0.2 ns better than sign-off did.

The last gate of the carry chain, ``u_sum_hop/_541_``, had been placed about 85 um from all three
cells it connects to, which put two long wires (27 and 29 fF) on the failing path. The stage moves
it next to its neighbour, sizes up the cells on every path within 0.1 ns of the worst (two input
buffers from buf_1 to buf_4 and five nand2 gates to nand2_2; the nand3, nand4, xor2 and o21ai cells
on the path have no stronger version in the kit), and sizes the over-loaded buffer from buf_1 to
buf_4. Only the changed cells may move in legalisation. The 21 touched nets are routed again
incrementally; one untouched net then needed an antenna diode, and the router ended at 0
violations.

==============================  ====================  ====================
sign-off item                   6_final               6_1_eco
==============================  ====================  ====================
setup, func, slow               -0.435 ns             +0.072 ns
hold, fast                      +0.041 ns             +0.041 ns
capacitance, slow               1 net over            0 over
routing, antenna                pass                  pass
==============================  ====================  ====================

The whole sign-off run on the ECO database passed every check. Its verdict was FAIL only because
the pending rows for slack, electrical and record then had nothing under them. With those rows
removed and the figures recorded in runs/signoff.csv, the next whole run gave::

    SIGNOFF PASS bbfb_lane: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

The setup margin left on the sum chain is thin. More margin would need buffering or moving cells
of the chain, or a review of the 50% input budget of ``sum_in``. The top's lane views are still
written from ``6_final``.
