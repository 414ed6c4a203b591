==============
Lane placement
==============

The lane was placed on the planned floorplan, 1,440.00 x 899.64 um, with core margins of 9.60 um
(x) and 11.34 um (y), 232 rows of 2,960 sites, the history SRAMs along the north edge and the I/Q
(MX) and fit (R0) SRAMs on the west edge. Two scan chains of 968 flops each were stitched by
location after global placement.

The first grid had Metal5 straps across the whole core. pdngen stopped with::

    [ERROR PDN-0179] Unable to repair all channels.

The grid is now Metal1 rails, TopMetal1 straps (2.2 um at 75.6 um pitch, the lane's supply pins)
and Metal5 straps only across the SRAMs (2.0 um at 20 um pitch), which reach the SRAMs' Metal4
supply pins. ``check_power_grid`` passes on VDD and VSS. IR drop has not been analysed.

==================  =================  =================
figure              TAPS 8             TAPS 6
==================  =================  =================
WNS, slow           +0.156 ns          +0.23 ns
TNS                 0                  0
hold, fast (ideal)  -0.51 ns           -0.49 ns
utilization         55.5%              53%
==================  =================  =================

The worst setup path is the slope-times-turn product of the growth fit (``b * n``, 16 x 16 in one
stage, about 7.4 ns of arrival). Setup is expected to read about 0.6 ns worse at global route, so
this path is the first candidate for a second stage. The worst hold paths are the history write
data into the SRAMs, for repair after the clock tree.

The floorplan check (``make lane-check``) passes on the placed database. On a copy with the older
history SRAM turned to MX it prints ``FAIL ... is at MX, not R0`` and exits 1, which
``make lane-check-cases`` requires.
