# bad input of scripts/grow_damp_study.py: the lane model takes r_a from the upper and r_b from the
# lower half of the dither state, against the specification (Growth fit), so the replay must differ
s/dither_a = (dither \& 0xFFFF)/dither_a = (dither >> 16)/
s/dither_b = (dither >> 16)/dither_b = (dither \& 0xFFFF)/
