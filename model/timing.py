# Cycle-level facts shared with the RTL. Each one is an assumption of the
# model until the RTL confirms it, and the only place where it is set.

# sample t (stim line t) is in reset for the top and the lanes when rst_n line t - 1 is low
RESET_SAMPLE_OFFSET = 1

# sample t is on the kick pins during cycle t + 12
KICK_LATENCY = 12

# sample t is held in lane stage Lk during cycle t + 1 + k
LANE_STAGE_OFFSET = 1

# lane stage that holds a sample in the cycle whose dither LFSR value it uses
DITHER_STAGE = 9

# the dither LFSR holds its reset value during cycle c when rst_n line c - 3 was low
LFSR_RESET_CYCLES = 3

# the bench starts an operation in the first cycle s >= its issue cycle that follows an axi_clk
# edge. Its handshake is at the next axi_clk edge at which the readies were high, and a write
# takes effect at the axi_clk edge after that, the edge that raises bvalid

# the AXI side sees the core reset at axi_clk edge e when rst_n line e - 2 or e - 3 is low (the
# stretched reset register as taken at that edge). The readies are low after every such edge, and
# a handshake at the first one is refused
AXI_CORE_RESET_LINES = (2, 3)

# the tick of the slot-128 sample t acts at edge t + 2, and a write reaches the core at the
# first tick edge after the edge at which it takes effect
TICK_EDGE = 2

# the slot-0 sample t and the tick sample t change the lanes' set and the presented set at edge
# t + 2, so a coefficient write that takes effect at edge e is judged after the changes of
# samples up to e - 3
SET_CHANGE_EDGE = 2

# the top's tick and nco update, at these slots of the sample in T0
TICK_SLOT = 128
UPDATE_SLOT = 64

# a tracker window whose lane 0 slot-0 sample is t serves the nco updates from sample t + 283 on
TRACKER_READY_CYCLES = 284

# the tick of sample t checks the warm flags of samples from the previous tick's sample minus 6
# up to t - 2 (lane warmup status and the sum chain's warm-up flag)
WARM_SEEN_BEFORE = 7
WARM_SEEN_AFTER = 3

# a readout read issued in cycle c is answered by a pass of sample t >= c - 16, and a pass
# with t < c + 16 may also be missed (then the next pass answers)
READOUT_UNCERTAIN_CYCLES = 16

# a readout read started in cycle s (AR handshake at edge s + 2) is answered exactly by the
# first pass of a sample t >= s - 8
READOUT_FIRST_SAMPLE = -8

READOUT_TIMEOUT_CYCLES = 512

# kicks are not compared from a reset start until this long after the lanes take the
# first marker after it (the lanes take marker line m at edge m + 2)
LANE_MARKER_CYCLES = 2
DONT_CARE_AFTER_MARKER = 16

# kick_marker alone is still compared in those cycles when rst_n was high on the kick's own
# line and on this many lines before its sample's
MARKER_ONLY_MARGIN = 4

# longest duration of an AXI operation, for scheduling and reset overlap
WRITE_CYCLES = 12
READ_CYCLES = 12

# a readout waiting at a core reset ends with SLVERR within 3 cycles of the first sample in
# reset, so the next access may be issued from that sample on and waits at most that long
RESET_READ_CYCLES = 0
