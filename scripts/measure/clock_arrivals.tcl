source [file join [file dirname [info script]] flat_design.tcl]

# arrivals without the on-chip variation derate, so that each pin has one nominal latency
unset_timing_derate
sta::worst_slack_cmd max

# Latest and earliest rising clock arrival at a pin over every clock that reaches it. Every clock
# is clk or is derived from it at a rising edge at time 0, so the arrival is the latency from the port.
proc rising_arrival {pin side} {
  set vertex [lindex [$pin vertices] 0]
  set found ""
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock (prop|ideal)\)} [$path tag] -> clock kind]} continue
    if {$kind eq "ideal"} {
      error "[get_full_name $pin] has an ideal clock $clock"
    }
    set time [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]
    if {$found eq "" || ($side eq "max" && $time > $found) || ($side eq "min" && $time < $found)} {
      set found $time
    }
  }
  $paths finish
  return $found
}

proc write_arrival {out kind pin} {
  set early [rising_arrival $pin min]
  set late [rising_arrival $pin max]
  if {$early eq "" || $late eq ""} {
    puts $out "$kind [get_full_name $pin] unclocked"
  } else {
    puts $out [format "%s %s %.4f %.4f" $kind [get_full_name $pin] [sta::time_sta_ui $early] [sta::time_sta_ui $late]]
  }
}

set out [open [setting MEASURE_REPORTS]/arrivals.txt w]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [[$pin instance] cell]
  write_arrival $out [expr {[get_name $cell] in $::macro_masters ? "macro" : "register"}] $pin
}

# each block's clock pin, at the loads of its clock net inside the block
foreach path $blocks {
  set pin [sta::find_pin $path/clk]
  if {$pin eq "NULL"} {
    error "$path has no clk pin"
  }
  foreach load [get_pins -of_objects [[$pin term] net]] {
    if {[$load is_leaf] && [sta::pin_direction $load] eq "input"} {
      write_arrival $out "tap_$path" $load
    }
  }
}
close $out

report_clock_skew -setup -digits 4
report_clock_skew -hold -digits 4
