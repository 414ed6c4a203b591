# Cycle-level facts shared with the RTL. Each one is an assumption of the
# model until the RTL confirms it, and the only place where it is set.

# sample t (stim line t) is in reset for the top and the lanes when rst_n line t - 1 is low
RESET_SAMPLE_OFFSET = 1

# sample t is on the kick pins during cycle t + 12
KICK_LATENCY = 12

# sample t is held in lane stage Lk during cycle t + 1 + k
LANE_STAGE_OFFSET = 1

# lane stage that holds a sample in the cycle whose dither LFSR value it uses
DITHER_STAGE = 8

# the dither LFSR holds its reset value during cycle c when rst_n line c - 3 was low
LFSR_RESET_CYCLES = 3

# a register write issued in cycle c takes effect at the first tick sample >= c + 16
WRITE_APPLY_CYCLES = 16

# a tracker window whose last lane 3 sample is t serves the ticks from sample t + 32 on
TRACKER_READY_CYCLES = 32

# a warm lane sample t is seen by the sequencer from sample t + 4 on
WARM_STATUS_CYCLES = 4

# a readout read issued in cycle c is answered by a pass of sample t >= c - 16, and a pass
# with t < c + 16 may also be missed (then the next pass answers)
READOUT_UNCERTAIN_CYCLES = 16
READOUT_TIMEOUT_CYCLES = 512

# kicks are not compared from a reset start until this long after the lanes take the
# first marker after it (the lanes take marker line m at edge m + 2)
LANE_MARKER_CYCLES = 2
DONT_CARE_AFTER_MARKER = 16

# longest duration of an AXI operation, for scheduling and reset overlap
WRITE_CYCLES = 12
READ_CYCLES = 12
