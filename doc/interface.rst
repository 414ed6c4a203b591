======================================
Fulvous-BBFB interface specification
======================================

This document gives what is seen at the ports of ``bbfb_top`` and ``bbfb_lane`` and at the AXI4-Lite
registers, and the outcome wherever two requests meet on one address or resource. The function of
each unit and the cycle rules are in the Fulvous-BBFB specification. All values are two's complement
where signed. An output's reset value is the value it holds from the first clock edge in reset until
the logic behind it produces a new value.

Top ports
=========

.. list-table:: ``bbfb_top`` ports
   :header-rows: 1
   :widths: 18 6 6 9 45 16

   * - port
     - dir
     - width
     - clock
     - description
     - reset value
   * - ``clk``
     - in
     - 1
     - none
     - core clock, 8.40 ns (40 ns in shift mode)
     - none
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - core reset, active low
     - none
   * - ``axi_aclken``
     - in
     - 1
     - ``clk``
     - high in the ``clk`` cycle whose closing edge is an ``axi_clk`` edge
     - none
   * - ``adc_data``
     - in
     - 32
     - ``clk``
     - samples, lane k on bits 8k+7 to 8k, bucket 4s+k at slot s
     - none
   * - ``adc_marker``
     - in
     - 1
     - ``clk``
     - high in the cycle that carries buckets 0 to 3
     - none
   * - ``kick_data``
     - out
     - 64
     - ``clk``
     - kicks, lane k on bits 16k+15 to 16k, 12 registers after the sample
     - 0
   * - ``kick_marker``
     - out
     - 1
     - ``clk``
     - high with the kicks of buckets 0 to 3
     - 0
   * - ``xbus_in``
     - in
     - 72
     - ``clk``
     - crossing bus in (west)
     - none
   * - ``xbus_out``
     - out
     - 72
     - ``clk``
     - ``xbus_in`` after exactly 2 registers (east)
     - not reset
   * - ``s_axi_aresetn``
     - in
     - 1
     - ``axi_clk``
     - AXI reset, active low
     - none
   * - ``s_axi_awaddr``
     - in
     - 16
     - ``axi_clk``
     - write byte address, bits 1:0 ignored
     - none
   * - ``s_axi_awvalid``
     - in
     - 1
     - ``axi_clk``
     - write address valid
     - none
   * - ``s_axi_awready``
     - out
     - 1
     - ``axi_clk``
     - write address ready
     - 0
   * - ``s_axi_wdata``
     - in
     - 32
     - ``axi_clk``
     - write data
     - none
   * - ``s_axi_wstrb``
     - in
     - 4
     - ``axi_clk``
     - byte strobes, only 4'hf writes
     - none
   * - ``s_axi_wvalid``
     - in
     - 1
     - ``axi_clk``
     - write data valid
     - none
   * - ``s_axi_wready``
     - out
     - 1
     - ``axi_clk``
     - write data ready
     - 0
   * - ``s_axi_bresp``
     - out
     - 2
     - ``axi_clk``
     - 00 OKAY, 10 SLVERR
     - 00
   * - ``s_axi_bvalid``
     - out
     - 1
     - ``axi_clk``
     - write response valid
     - 0
   * - ``s_axi_bready``
     - in
     - 1
     - ``axi_clk``
     - write response ready
     - none
   * - ``s_axi_araddr``
     - in
     - 16
     - ``axi_clk``
     - read byte address, bits 1:0 ignored
     - none
   * - ``s_axi_arvalid``
     - in
     - 1
     - ``axi_clk``
     - read address valid
     - none
   * - ``s_axi_arready``
     - out
     - 1
     - ``axi_clk``
     - read address ready
     - 0
   * - ``s_axi_rdata``
     - out
     - 32
     - ``axi_clk``
     - read data, 0 with SLVERR
     - not reset (valid with ``s_axi_rvalid``)
   * - ``s_axi_rresp``
     - out
     - 2
     - ``axi_clk``
     - 00 OKAY, 10 SLVERR
     - 00
   * - ``s_axi_rvalid``
     - out
     - 1
     - ``axi_clk``
     - read data valid
     - 0
   * - ``s_axi_rready``
     - in
     - 1
     - ``axi_clk``
     - read data ready
     - none
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - scan shift enable, also enables every clock gate
     - none
   * - ``test_mode``
     - in
     - 1
     - ``clk``
     - test mode, enables every clock gate
     - none
   * - ``scan_in``
     - in
     - 10
     - ``clk``
     - chains 2k and 2k+1 are lane k's, 8 and 9 the top's
     - none
   * - ``scan_out``
     - out
     - 10
     - ``clk``
     - chain outputs
     - not reset

The slave has no AWPROT or ARPROT. ``rst_n`` and ``axi_aclken`` are ``clk`` inputs with a 4.2 ns
budget. ``axi_aclken`` ends at the enable latch of the ``axi_clk`` clock gate.

Lane ports
==========

Every lane data input and output is registered next to its port, except ``sum_in_*``, which pass one
adder before the ``sum_out_*`` register. ``clk``, ``scan_en``, ``test_mode`` and ``scan_in`` are not
registered. All ports are on ``clk``. Lane outputs are reset by
the lane's own reset register, one cycle after the top's.

.. list-table:: ``bbfb_lane`` ports
   :header-rows: 1
   :widths: 20 6 6 52 16

   * - port
     - dir
     - width
     - description
     - reset value
   * - ``clk``
     - in
     - 1
     - core clock, not registered
     - none
   * - ``rst_n``
     - in
     - 1
     - core reset from the top, registered in the lane
     - none
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - scan controls, not registered
     - none
   * - ``scan_in``
     - in
     - 2
     - scan chain inputs, not registered
     - none
   * - ``scan_out``
     - out
     - 2
     - scan chain outputs (0 in the RTL, chains stitched in the flow)
     - not reset
   * - ``sample_data``
     - in
     - 8
     - the lane's sample from the top's ADC register
     - none
   * - ``sample_marker``
     - in
     - 1
     - revolution marker with the sample
     - none
   * - ``sum_in_i``, ``sum_in_q``
     - in
     - 20
     - I and Q sums from the previous lane (0 at lane 0)
     - none
   * - ``sum_in_first``
     - in
     - 1
     - first-slot flag from the previous lane
     - none
   * - ``sum_in_warmup``
     - in
     - 1
     - warm-up flag from the previous lane
     - none
   * - ``sum_out_i``, ``sum_out_q``
     - out
     - 20
     - sums including this lane's I' and Q'
     - not reset (valid while ``sum_out_warmup`` is 0)
   * - ``sum_out_first``
     - out
     - 1
     - first-slot flag to the next lane
     - 0
   * - ``sum_out_warmup``
     - out
     - 1
     - warm-up flag to the next lane
     - 1
   * - ``chain_head``
     - in
     - 1
     - 1 at lane 0, 0 at lanes 1 to 3 (tied at the top)
     - none
   * - ``coef_set``
     - in
     - 1
     - coefficient set for the turn
     - none
   * - ``nco_cos``, ``nco_sin``
     - in
     - 16
     - cosine and sine for the turn, never -32768
     - none
   * - ``fit_gain_a``, ``fit_gain_b``
     - in
     - 17
     - fit gains {shift[4:0], mantissa[11:0]}
     - none
   * - ``fit_turn``
     - in
     - 16
     - fit turn index n
     - none
   * - ``fit_update``
     - in
     - 1
     - write a' and b' in this turn
     - none
   * - ``cfg_valid``
     - in
     - 1
     - configuration write strobe, one cycle per write
     - none
   * - ``cfg_addr``
     - in
     - 5
     - configuration address
     - none
   * - ``cfg_data``
     - in
     - 16
     - configuration data
     - none
   * - ``kick_data``
     - out
     - 16
     - filter output f, from L7
     - 0
   * - ``kick_marker``
     - out
     - 1
     - high with the kick of slot 0
     - 0
   * - ``capture_data``
     - out
     - 8
     - raw sample or log magnitude byte, with the kick
     - 0
   * - ``readout_req``
     - in
     - 1
     - readout request, a level held by the top while a read waits
     - none
   * - ``readout_slot``
     - in
     - 8
     - requested slot
     - none
   * - ``readout_valid``
     - out
     - 1
     - one-cycle reply pulse
     - 0
   * - ``readout_data``
     - out
     - 64
     - {b[63:48], a[47:32], Q[31:16], I[15:0]} written back for the slot
     - 0
   * - ``readout_reply_slot``
     - out
     - 8
     - slot of the reply
     - 0
   * - ``warmup``
     - out
     - 1
     - warm flag of the sample in L2
     - 1
   * - ``marker_error``
     - out
     - 1
     - registered sticky marker error
     - 0

The lane takes ``coef_set``, ``nco_cos`` and ``nco_sin`` in the cycle in which the turn's slot-0
sample is in L1, ``fit_turn`` when that sample is in L4, the gain mantissas (bits 11:0 of
``fit_gain_a`` and ``fit_gain_b``) in L7, the gain shifts (bits 16:12) in L8 and ``fit_update`` in
L9. These inputs must therefore hold from the cycle in which the slot-0 sample is in L1 to the cycle
in which it is in L9. The top drives them from registers that change only in the cycle after its
mid-turn tick.

Lane configuration map
----------------------

The lane writes the addressed register when its registered ``cfg_valid`` is 1. Coefficient and
control registers are reset to 0 by the core reset.

============  ================================================================
``cfg_addr``  meaning of ``cfg_data``
============  ================================================================
0 to 5        set 0, tap j = ``cfg_addr``, Q1.15
8 to 13       set 1, tap j = ``cfg_addr`` - 8, Q1.15
16            lane control, bit 0 ``capture_source`` (0 raw sample, 1 log byte)
17            clear ``marker_error`` (data ignored)
6, 7, 14, 15  ignored (taps at or above TAPS = 6 have no register)
18 to 31      ignored
============  ================================================================

AXI4-Lite slave
===============

The slave runs on ``axi_clk``. It takes one read and one write at a time, and the two channels work
independently. The write address and data are taken at their own handshakes, and the write takes
effect at the first ``axi_clk`` edge after both, the edge that raises ``s_axi_bvalid``. Only writes
with ``s_axi_wstrb`` = 4'hf are carried out. Every SLVERR leaves every register unchanged. A read
answered with SLVERR returns data 0. Reserved bits are ignored on writes and read as 0.

``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` are ``axi_clk`` registers. They are low
while a transfer of their channel is outstanding and after every ``axi_clk`` edge that sees either
reset, and high after every other edge. The AXI reset is seen at the edges where ``s_axi_aresetn`` is low. The core reset is seen
through the stretched core reset of the Fulvous-BBFB specification (Resets section), so an
``axi_clk`` edge at ``clk`` edge e sees it when ``rst_n`` was low in cycle e - 2 or e - 3 (cycle t lies
between ``clk`` edges t and t + 1). The readies therefore fall at the first ``axi_clk`` edge that sees
the core reset, not before.

A handshake on that first edge meets ready still high. The transfer is taken and refused. A refused
write changes nothing and is answered SLVERR, and a refused read is answered SLVERR with data 0.
Each gets exactly one response, in the usual order (``s_axi_bvalid`` after both the address and the
data were taken). The refused write is not carried out even when the core reset has ended by the edge
at which it would take effect. No port accepts a transfer while the logic behind it is in reset. For
the AXI slave this means that every transfer taken at an edge that sees the core reset is refused.

Register map
------------

All read-write registers are reset by the core reset only. The AXI reset clears no register.

.. list-table:: Registers
   :header-rows: 1
   :widths: 10 18 8 26 8 8 30

   * - address
     - name
     - bits
     - field
     - access
     - reset
     - notes
   * - 0x000
     - ID
     - 31:0
     - identifier
     - RO
     - 0x4242_4642
     - constant
   * - 0x004
     - CONTROL
     - 0
     - seq_start
     - W1
     - 0
     - starts a sequence at the next tick when IDLE, reads 0
   * -
     -
     - 1
     - seq_abort
     - W1
     - 0
     - returns to IDLE at the next tick, reads 0, wins over seq_start
   * -
     -
     - 2
     - tracker_enable
     - RW
     - 0
     - closes the tracker loop, latched at the tick
   * -
     -
     - 3
     - fit_phase
     - RW
     - 0
     - 0 fit in GROW, 1 fit in DAMP2
   * - 0x008
     - STATUS
     - 1:0
     - seq_state
     - RO
     - 0
     - 0 IDLE, 1 DAMP1, 2 GROW, 3 DAMP2
   * -
     -
     - 2
     - fit_valid
     - RO
     - 0
     - the last fit ended normally and no warm-up has followed
   * -
     -
     - 3
     - fit_aborted
     - RO
     - 0
     - the last fit was stopped by a warm-up
   * -
     -
     - 4
     - capture_done
     - RO
     - 0
     - 128 records written
   * -
     -
     - 11:8
     - warmup[3:0]
     - RO
     - 0xf
     - lanes' live ``warmup``
   * -
     -
     - 15:12
     - marker_error[3:0]
     - RO
     - 0
     - lanes' sticky ``marker_error``
   * -
     -
     - 16
     - top_marker_error
     - RO
     - 0
     - sticky top marker error
   * - 0x00C
     - ROLE_MAP
     - 0
     - damp_set
     - RW
     - 0
     - physical set of the damping role
   * -
     -
     - 1
     - grow_set
     - RW
     - 0
     - physical set of the grow role
   * - 0x010
     - SEQ_DAMP1_TURNS
     - 15:0
     - turns
     - RW
     - 0
     - length of DAMP1
   * - 0x014
     - SEQ_GROW_TURNS
     - 15:0
     - turns
     - RW
     - 0
     - length of GROW
   * - 0x018
     - SEQ_DAMP2_TURNS
     - 15:0
     - turns
     - RW
     - 0
     - length of DAMP2
   * - 0x01C
     - NCO_FREQ
     - 31:0
     - freq
     - RW
     - 0
     - a write loads the NCO frequency at the next tick, a read gives the current
       frequency
   * - 0x020
     - DRIVE_AMPLITUDE
     - 14:0
     - amplitude
     - RW
     - 0
     - drive amplitude A, latched at the tick
   * - 0x024
     - TRACKER_CONFIG
     - 3:0
     - kp_shift
     - RW
     - 0
     - proportional shift, latched at the tick with the other fields
   * -
     -
     - 7:4
     - ki_shift
     - RW
     - 0
     - integral shift
   * -
     -
     - 31:16
     - target
     - RW
     - 0
     - target angle, 2^16 per turn
   * - 0x028
     - CAPTURE_CONFIG
     - 15:0
     - every
     - RW
     - 0
     - record every N-th turn, 0 acts as 1, taken in the cycle after the tick that enters GROW
   * -
     -
     - 22:16
     - count
     - RW
     - 0
     - list entries used, above 64 acts as 64, taken in the cycle after the tick that enters
       GROW
   * -
     -
     - 24
     - capture_source
     - RW
     - 0
     - forwarded to every lane's address 16
   * - 0x02C
     - MARKER_CLEAR
     - 3:0
     - lane clears
     - W1
     - 0
     - bit k clears lane k's error, reads 0
   * -
     -
     - 4
     - top clear
     - W1
     - 0
     - clears the top marker error, reads 0
   * - 0x030
     - FIT_TURN
     - 15:0
     - n
     - RO
     - 0
     - n on the lanes' ``fit_turn``, 0 outside a fit and after an abort
   * - 0x100 + 4i
     - SELECT[i]
     - 9:0
     - bunch
     - RW
     - 0
     - i = 0 to 63, strictly ascending bunch numbers; a write reaches the capture one cycle after
       it is accepted, not at a tick
   * - 0x200 + 4(8s + j)
     - COEF[s][j]
     - 15:0
     - tap
     - WO
     - 0
     - set s = 0 or 1, tap j = 0 to 7, reads 0, taps 6 and 7 accepted and ignored
   * - 0x2000 to 0x3FFF
     - capture window
     - 31:0
     - record data
     - RO
     - none
     - see Windows
   * - 0x4000 to 0x5FFF
     - readout window
     - 31:0
     - bunch state
     - RO
     - none
     - see Windows

Every other address is unmapped. Writes to CONTROL, ROLE_MAP, SEQ_*, NCO_FREQ, DRIVE_AMPLITUDE
and TRACKER_CONFIG reach the core at the first tick after the write takes effect. The capture takes
CAPTURE_CONFIG.every and count in the cycle after the tick that enters GROW and the SELECT entries
while it collects each record.
Writes of COEF, CAPTURE_CONFIG.capture_source and the MARKER_CLEAR lane bits are held on every
addressed lane's ``cfg_*`` ports for one cycle from the ``axi_clk`` edge at which the write takes
effect, and the top marker error is cleared at that edge. A read of a read-write register returns
the value last written, from the cycle after the write, except NCO_FREQ, which returns the frequency
in use.

Windows
-------

The capture window holds 128 records of 64 bytes. Byte i of record r is at address 0x2000 + 64r + i,
so word k of the window holds bytes 4k to 4k+3, with the lower byte address in the lower bits.
Reads return the current contents, whether or not the capture is done. A read of a word of the
record being collected returns its old or its new contents. Bytes not yet written since power-up are
undefined. ``s_axi_rvalid`` rises 4 ``clk`` cycles after the AR handshake, or 6 when a
capture write takes the SRAM port first.

The readout window holds two words per bunch b (0 to 1023).

===============  ===========================
address          data
===============  ===========================
0x4000 + 8b      {b[31:16], a[15:0]}
0x4000 + 8b + 4  {Q[31:16], I[15:0]}
===============  ===========================

Each read sends its own request to lane b mod 4 for slot b div 4. The request reaches the lane's
ports at the ``clk`` edge after the AR handshake edge E and is registered in the lane one cycle
later. The reply comes from the first pass of the slot through the lane's write-back stage after
that, so it can return the values of a sample driven on ``adc_data`` up to 10 cycles before E.
Whether a sample that a core reset cleared from the lane's pipeline answers as that pass is free.
When it does not, the next pass of the slot answers. The two words of one bunch come from separate
passes and can belong to different turns. A read completes within one turn, from the request to the
reply, unless a realignment intervenes. The reply is held until an ``axi_clk`` edge takes it, so
both ``axi_aclken`` phases are served.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - requests
     - outcome
   * - coefficient write to the set in use
     - Set s is writable when it differs from both the set that the lanes use in the current turn
       and the set presented on ``coef_set`` for the next turn, as both stand in the ``clk`` cycle
       before the ``axi_clk`` edge at which the write takes effect. A write to a set that is not
       writable is answered SLVERR and writes nothing. A turn begins at the edge at which its slot-0
       sample enters L1, so a write that takes effect at that edge is judged against the turn
       before. An accepted write reaches the lanes before the next slot 0, so every turn uses one
       complete set.
   * - capture write and AXI read on one capture SRAM
     - The write goes first. The read waits at most one cycle and returns the word as written.
   * - SELECT write during a capture
     - The records collected around the write are unspecified.
   * - CAPTURE_CONFIG write during a capture
     - every and count apply from the next trigger. capture_source changes the lanes' capture bytes
       from the configuration write on.
   * - capture trigger during a capture
     - The capture restarts at record 0 with the every and count of the new trigger, and
       capture_done is cleared.
   * - NCO_FREQ write and tracker correction
     - The written frequency is loaded at the tick, and the next step adds the integral correction
       to it if a fresh angle exists.
   * - readout and core reset
     - A read still waiting for its reply ends with SLVERR and data 0 within 3 cycles of the first
       cycle in which ``rst_n`` is low. A read taken at the first ``axi_clk`` edge that sees the
       core reset is refused with SLVERR, and no other read is taken until the edges no longer see
       it.
   * - readout and AXI reset
     - The request is cancelled, the lane's request is dropped and no response is given. The next
       read after the reset gets its own bunch's data.
   * - readout and no reply (repeated or stuck marker)
     - When no lane reply is registered within 512 ``clk`` cycles after the AR handshake, the read
       ends with SLVERR and data 0, and the request is dropped.
   * - write and core reset
     - A write that would take effect while the core reset is seen is answered SLVERR and changes
       nothing. So is a write whose address or data was taken at the first ``axi_clk`` edge that sees
       the core reset. A write that took effect before keeps its response, and the registers then
       take their reset values. No other write is taken until the edges no longer see the reset.
   * - write and AXI reset
     - A write whose address and data were both taken before the AXI reset takes effect and gets no
       response. A write not yet taken has no effect.
   * - both resets together
     - The outcome of the AXI reset holds for the transfer, and the core reset clears the core.
   * - read and write of one register at one edge
     - A read returns the value held after its AR handshake edge, so it sees a write that takes
       effect at that edge or earlier.
   * - MARKER_CLEAR and a marker error detected at the edge at which the clear acts
     - The error stays set, in a lane and at the top.
   * - seq_start while not IDLE
     - Ignored, answered OKAY. Other CONTROL fields in the same write are written.
   * - seq_start and seq_abort in one write
     - Acts as seq_abort.
   * - write to a read-only register or window
     - SLVERR, nothing changes.
   * - read of a write-only register (COEF, MARKER_CLEAR)
     - OKAY with data 0.
   * - unmapped address
     - SLVERR on writes and reads, read data 0.
   * - write with ``s_axi_wstrb`` other than 4'hf
     - SLVERR, nothing changes, on every address.
   * - coefficient tap j at or above TAPS (6 and 7)
     - Answered as a write to the other taps of its set (OKAY while the set is writable) and
       ignored by the lanes.
