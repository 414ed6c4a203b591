======================================
Lane clock tree, routing and sign-off
======================================

The lane was taken from its placed database through the clock tree, global and detailed routing,
the final stage and GDS, then through the whole sign-off run in both modes. Two rounds were run.

===================  ======================  ======================
stage                round 1                 round 2
===================  ======================  ======================
clock tree           +0.23 / 0 / +0.09       +0.26 / 0 / +0.09
global route         -0.04 / -0.09 / +0.11   -0.08 / -0.15 / +0.13
detailed route       0 violations, 731 s     0 violations, 556 s
final (extracted)    +0.14 / 0 / +0.06       -0.23 / -0.23 / +0.04
sign-off setup       -0.037 ns               -0.435 ns
===================  ======================  ======================

Figures are slow-corner WNS / TNS and fast-corner hold in ns. Global route had no overflow in
either round.

Round 1 failed ``electrical`` on the SRAM pins (``B_DIN`` slew 0.81 ns against 0.60 ns, ``A_DOUT``
load 79 fF against 64 fF), because routed nets at the pin edges came out much longer than the
placement estimate, and on a tie cell that drove 193 reset pins (4.59 ns slew). It also failed
``gatesim``: the fit-gain readiness check in the top RTL fired in the first cycle from random
starts, before the registered reset had taken the pin's low level.

Round 2 buffers every SRAM pin net longer than 150 um just outside the pin edge (99 buffers),
repairs tie fanout before the tree (1,926 tiehi and 904 tielo cells), splits the clock gates' loads
into groups of 8, and raises the setup margin of the global-route repair to 0.4 ns, because setup
repair after antenna repair stopped with::

    [ERROR EST-0104] inconsistent parasitics state

The gate simulation passes after the RTL check was changed (24 of 24 runs).

Round 2's sign-off passes lock, design, size, structure, bench, crossings, placement, antenna,
parasitics, corners, coverage (97.5% of lines, 96.4% of branches), equiv, grid, exceptions, clocks,
constrained, sdc, macros, routing, rtl, power (54.08 mW), ir (0.15% against 1%), lvs, mutants, drc
(0 markers) and gatesim. It fails:

- ``slack``: setup -0.435 ns on one of 3,752 endpoints, ``sum_in_i[2]`` to
  ``u_sum_hop/sum_out_i[18]`` (an input buffer, an xor and a 20-bit carry chain behind the 50%
  input budget). Each round's repair left this path positive, and it was negative again at the end
  of global route.
- ``electrical``: 321.6 fF against 300 fF on ``u_history/u_recent/place4848/X``.
- ``record``: no row in runs/signoff.csv yet.

Utilization at sign-off is 57.1% against the planned 52%. The clock reaches the registers at
1.49 ns at the slow corner, with 0.50 ns of skew. An ECO on the routed database for the two
remaining violations followed (see the lane ECO record). Density rules were not run.
