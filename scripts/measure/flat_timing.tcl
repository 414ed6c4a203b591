source [file join [file dirname [info script]] flat_design.tcl]

set reports [setting MEASURE_REPORTS]
foreach {side name} {max setup min hold} {
  puts "section $name"
  report_worst_slack -$side -digits 4
  report_tns -$side -digits 4
  report_checks -path_delay $side -group_path_count 1 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 4 > $reports/$name.rpt
}
foreach key [array names ::clock_arrival::chosen] {
  puts "reference $key"
}
