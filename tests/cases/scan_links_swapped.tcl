# the first two links of lane chain 0 exchanged, so the first flop feeds itself and leaves the chain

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

set first [scan_load [[$block findBTerm "scan_in\[0\]"] getNet]]
set second [scan_load [[$first findITerm Q] getNet]]

set first_link [[$first findITerm SCD] getNet]
set second_link [[$second findITerm SCD] getNet]
[$first findITerm SCD] disconnect
[$second findITerm SCD] disconnect
[$first findITerm SCD] connect $second_link
[$second findITerm SCD] connect $first_link
write_db $::env(CASE)
