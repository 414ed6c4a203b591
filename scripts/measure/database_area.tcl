read_db $::env(MEASURE_DATABASE)
set block [ord::get_db_block]

proc microns {box} {
  return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

puts "die [microns [$block getDieArea]]"
puts "core [microns [$block getCoreArea]]"

# hold repair names its cells holdN, under the module path of the net it padded
set totals [dict create macro 0.0 fill 0.0 cell 0.0 hold 0.0]
set counts [dict create macro 0 fill 0 cell 0 hold 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$master getType] eq "CORE_SPACER"} {
    set kind fill
  } else {
    set kind cell
    if {[regexp {(^|/)hold\d+$} [$inst getName]]} {
      dict set totals hold [expr {[dict get $totals hold] + $area}]
      dict incr counts hold
    }
  }
  dict set totals $kind [expr {[dict get $totals $kind] + $area}]
  dict incr counts $kind
}
foreach kind {macro fill cell hold} {
  puts [format "%s %.4f %d" $kind [dict get $totals $kind] [dict get $counts $kind]]
}
