# chains 8 and 9 through the top's own scan flops, stitched by location after global placement
source flow/top/scan_chains.tcl
stitch_top_chains
