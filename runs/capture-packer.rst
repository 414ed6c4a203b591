======================================
Capture packer and the mutant baseline
======================================

The first mutant run stopped before drawing any mutant, because the unmutated bench failed on the
RTL as Yosys reads it::

    ERROR cycle 95776: op 91 read 0x2000 data expected 9ca0a1a2 (mask ffffffff) got 000000a2

Every capture record held only its first byte. The byte packer declared its loop variables inside
the loop body of an ``always_comb`` block, and Yosys read them so that only the first iteration's
byte reached the word. Verilator read them as intended, so the bench had passed. The same netlist
would have gone to synthesis.

The packer now selects each byte position from module-level arrays. The bench passes on both
readings, and the mutant check passes with five survivors, which are listed in its report for
better tests. No other block of the RTL declares variables inside a loop body.
