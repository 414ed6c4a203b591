set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

proc read_corners {sram_views} {
  global platform_dir sram_dir
  define_corners slow fast
  read_liberty -corner slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty -corner fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
  foreach sram $sram_views {
    read_liberty -corner slow $sram_dir/lib/${sram}_slow_1p08V_125C.lib
    read_liberty -corner fast $sram_dir/lib/${sram}_fast_1p32V_m55C.lib
  }
  source $platform_dir/setRC.tcl
}

# read_sdc only warns about a query that matches nothing, so the queries are
# made strict while the constraints are read
proc read_strict_sdc {files} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::loose_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::loose_QUERY {*}$args]
      if {[llength $found] == 0 && "-quiet" ni $args} {
        error "constraint query 'QUERY $args' matches nothing"
      }
      return $found
    }]
  }
  try {
    foreach file $files {
      read_sdc $file
    }
  } finally {
    foreach query $queries {
      rename ::$query {}
      rename ::loose_$query ::$query
    }
  }
}

# check_setup, where scan data pins may stay open until the chains are stitched
proc check_constraints {{scan_stitched 1}} {
  set problems 0
  foreach problem [sta::check_timing_cmd 1 1 1 1 1 1 1] {
    set objects [lrange $problem 1 end]
    if {!$scan_stitched} {
      set objects [lsearch -all -inline -not -glob $objects */SCD]
    }
    if {[llength $objects] > 0} {
      puts "[lindex $problem 0]"
      foreach object [lrange $objects 0 19] {
        puts "  $object"
      }
      incr problems
    }
  }
  if {$problems > 0} {
    error "check_setup found unconstrained or unclocked logic"
  }
}

# every supply pin of every instance must be on a net
proc check_supply_connections {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} {
        incr open
      }
    }
  }
  if {$open > 0} {
    error "$open supply pins are unconnected"
  }
}

proc save_stage {path} {
  file mkdir [file dirname $path]
  write_db $path
  puts "saved $path"
}

# macros inside the core, on the manufacturing grid and apart from each other
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "[$inst getName] lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
      error "[$inst getName] is off the manufacturing grid"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        error "[$inst getName] overlaps [$other getName]"
      }
    }
    lappend macros $inst
  }
  puts "[llength $macros] macros placed legally"
}
