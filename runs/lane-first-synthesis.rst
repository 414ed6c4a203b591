======================================
Lane first synthesis and the tap count
======================================

The first synthesis of ``bbfb_lane`` at TAPS 8 (ORFS, hierarchical, ABC area script) gave 20,515
instances: 19,662 logic cells once 829 buffers and 20 tie cells are set apart, 1,936 flip-flops,
16 clock gates and 4 SRAMs, with 265,479 um2 of logic. The estimate was 17,000.

A first try at TAPS 6 and 7 changed almost nothing (19,503 and 19,582), because the filter always
built eight products and hierarchical synthesis does not carry the tied-off coefficients into the
filter module. The filter and the coefficient registers were then given the TAPS parameter, so that
only TAPS products, pair sums and registers exist.

=====  ==================  ==========================
TAPS   logic cells         note
=====  ==================  ==========================
8      19,662              fixed eight-product filter
6      17,393              parameterised filter
=====  ==================  ==========================

TAPS 6 is the value within 6 to 8 nearest the estimate and is the design's setting. TAPS 7 was
not synthesised again with the parameterised filter; Yosys's generic count puts its filter between
the two (6,564 cells, against 5,617 at 6 and 7,471 at 8). The remaining 2% above the estimate lies
mostly in the growth fit (6,150 cells: the slope-times-turn product, two gain products and the
dithered rounding).
