# lane 2's two scan outputs exchanged at the top, so top chain 4 runs from scan_in[5]

read_db $::env(DATABASE)
set block [ord::get_db_block]
set lane [$block findInst {g_lane\[2\].u_lane}]

set first [$lane findITerm {scan_out[0]}]
set second [$lane findITerm {scan_out[1]}]
set first_net [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
write_db $::env(CASE)
