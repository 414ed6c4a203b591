# the first flop of lane chain 1 has its scan enable tied low, so it loads its functional input
# during shift while the chain still looks whole

# the scan flop that a net feeds, through buffers and hold delay cells
proc scan_load {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD"} {
      return $inst
    }
    if {$pin eq "A" && [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      set found [scan_load [[$inst findITerm X] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

read_db $::env(PLACED)
set block [ord::get_db_block]

set first [scan_load [[$block findBTerm "scan_in\[1\]"] getNet]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_tielo"} {
    set low [[$inst findITerm L_LO] getNet]
  }
}

[$first findITerm SCE] disconnect
[$first findITerm SCE] connect $low
write_db $::env(CASE)
