===================
Top core reset tree
===================

The worst setup path of top-signoff-3 (-1.308 ns at the slow corner) started at the single
``stretched_reset_n`` register of the reset control and crossed the band through four fanout
buffers into the capture unit's ``slot_hit`` registers. The register's output rose at 3.55 ns and
reached the first capture gate at 6.47 ns, of which 1.24 ns was one sg13g2_buf_1 driving 246 fF. The
register ``core_reset_n`` fed every other top unit and the four lanes' ``rst_n`` in the same way.

Each top unit and each lane now takes its reset from a register of its own: eleven copies of
``core_reset_n``, five of ``stretched_reset_n`` and one register that holds the pin's value one
cycle earlier for the stretch. The specification lists them under Resets. Every copy takes
``rst_n`` at the same edge as the single register did, so no unit enters or leaves reset in another
cycle, and the reset runs, the model and the reset lengths stand unchanged. The copies carry a keep
attribute on their always blocks. A keep on the declared signal alone did not stop Yosys from
merging equal registers in a small trial.

Synthesis (top-synth-reset, ``make top-synth`` against the lane estimate) keeps all 17 registers
as ``u_reset_control/core_reset_n[0..10]``, ``stretched_reset_n[0..4]`` and ``reset_delayed_n``:

====================================  ==========  ==========
figure                                before      after
====================================  ==========  ==========
cells, whole hierarchy                22,122      22,090
sg13g2_dfrbpq_1                       2,845       2,860
reset control cells                   6           21
sequential area, um2                  139,373     140,108
====================================  ==========  ==========

The top was then placed and given its clock tree with the project's scripts on this netlist and the
lane's views from its routed database (top-place-reset, top-cts-reset), and not routed. The table gives the worst
setup slack from any reset register into each unit at the slow corner with propagated clocks and
placement parasitics, before any repair after the clock tree. The before column is the clock-tree
database of the top-signoff-3 build.

====================  ==========  =========
endpoints             before, ns  after, ns
====================  ==========  =========
ADC input             +4.606      +7.072
turn counter          +3.251      +2.443
sequencer             +0.476      +1.336
fit gain              -0.214      +0.104
tracker               +2.842      +4.343
NCO                   +2.216      +1.757
coefficient port      +1.519      +1.202
kick merge            +0.099      +0.023
capture               -0.198      +0.230
per-bunch readout     +2.333      +5.028
AXI slave             +4.186      +5.662
register file         +1.044      +0.519
lanes 0 to 3          +4.219      +5.988
``rst_n`` pin         +4.974      +3.198
====================  ==========  =========

From the clock pin of the capture copy to the first capture gate takes 1.48 ns, against 2.10 ns
from the single register at the same stage. The worst path into ``slot_hit`` at the clock tree
now starts at lane 0's ``kick_marker`` (-0.121 ns), so taking the reset term out of the capture's
next-slot compare would not move it, and that term stays. The ``rst_n`` pin now reaches 17
registers across the band and has less slack, still over 3 ns.

The placed top reads WNS -0.70 ns (TNS -0.75 ns) and hold -0.26 ns. The worst path is the known
coefficient-check path from ``u_sequencer/coef_set`` through 39 ``rebuffer`` cells into
``s_axi_bresp``, with ``u_registers/_2490_`` (sg13g2_o21ai_1) driving 144 fF at a 2.16 ns slew; no
reset register is on it. After the clock tree WNS is -0.86 ns (TNS -34.2 ns) against -1.07 ns
(TNS -38.6 ns) in the before database.

The scan flush (``make check-scan-top`` on top-place-reset with the lane's routed netlist) passes
through 9,988 scan flops on 10 chains. All 2,860 top flops, the 17 reset registers among them, are
scan flops on a chain.

Not checked: routing, the ECO and sign-off's own timing on this netlist, so the effect on the
-1.308 ns of top-signoff-3 is not measured. The top's mutant run passes (29 of 30, 18 of 20 in
control) with one new survivor. ``rst_n`` stuck at 1 in the per-bunch readout's copy
(``stretched_reset_n[2]``) starts that unit's reset one cycle late, while every unit around it is
already in reset, and no run sees it.
