source [file join [file dirname [info script]] flat_design.tcl]

# worst path of each side through each pin set in turn, hierarchical pins of the block copies
proc worst_through {side through} {
  set arguments {}
  foreach names $through {
    set pins {}
    foreach name $names {
      set pin [sta::find_pin $name]
      if {$pin eq "NULL"} {
        error "no pin $name"
      }
      lappend pins $pin
    }
    lappend arguments -through $pins
  }
  set worst ""
  foreach end [find_timing_paths -path_delay $side {*}$arguments -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
  }
  return $worst
}

proc write_group {out group placement through} {
  foreach side {max min} {
    set worst [worst_through $side $through]
    if {$worst eq ""} {
      puts $out "$group $placement $side none"
    } else {
      puts $out "$group $placement $side [join $worst { }]"
    }
  }
}

proc expand {path ports} {
  lmap port $ports { string cat $path / $port }
}

set out [open [setting MEASURE_REPORTS]/port_groups.txt w]
set groups [open [setting MEASURE_GROUPS]]
while {[gets $groups line] >= 0} {
  set words [lassign $line kind group]
  if {$kind eq "lane"} {
    foreach path $blocks {
      write_group $out $group $path [list [expand $path $words]]
    }
  } else {
    # A path through two hierarchical pins on one net matches only the first of two -through
    # lists, so a hop is timed through the next lane's inputs alone, which only the hop drives.
    set split [lsearch $words |]
    set outputs [lrange $words 0 [expr {$split - 1}]]
    set inputs [lrange $words [expr {$split + 1}] end]
    foreach path $blocks next [lrange $blocks 1 end] {
      if {$next eq ""} {
        write_group $out $group $path->[setting MEASURE_TOP] [list [expand $path $outputs]]
      } else {
        write_group $out $group $path->$next [list [expand $next $inputs]]
      }
    }
  }
}
close $groups
close $out
