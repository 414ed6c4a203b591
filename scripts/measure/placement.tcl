read_db $::env(MEASURE_DATABASE)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set box [$inst getBBox]
  puts [format "macro %s %s %.3f %.3f %.3f %.3f" [$inst getName] [$master getName] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
