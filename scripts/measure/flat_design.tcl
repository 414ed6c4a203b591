proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

foreach library [setting MEASURE_LIBERTY] {
  read_liberty $library
}
foreach netlist [setting MEASURE_NETLISTS] {
  read_verilog $netlist
}
link_design [setting MEASURE_TOP]

# each copy of a hardened block takes the block's own extraction under its instance path
set blocks {}
set block_master [setting MEASURE_BLOCK]
if {$block_master ne ""} {
  set blocks [lsort -dictionary [lmap instance [get_cells -filter "ref_name == $block_master" *] {
    get_full_name $instance
  }]]
}
puts "blocks: [llength $blocks] [join $blocks { }]"

proc read_parasitics {blocks} {
  set spef [setting MEASURE_SPEF]
  if {$spef ne ""} {
    read_spef $spef
  }
  set block_spef [setting MEASURE_BLOCK_SPEF]
  if {$block_spef ne ""} {
    foreach path $blocks {
      read_spef -path $path $block_spef
    }
  }
}
read_parasitics $blocks

# The SDC's mean clock arrival leaves out macro clock pins by asking the database which masters
# are blocks. A timer session has no database, so the macro views' cells stand in for it.
namespace eval ::ord {}
if {[info commands ::ord::get_db] eq ""} {
  set ::macro_masters {}
  foreach library [setting MEASURE_MACRO_LIBERTY] {
    set file [open $library]
    set text [read $file]
    close $file
    foreach {line name} [regexp -all -inline -line {^\s*cell\s*\(\s*"?(\w+)"?\s*\)} $text] {
      lappend ::macro_masters $name
      interp alias {} ::macro_master::$name {} ::macro_master $name
    }
  }
  proc ::macro_master {name method} {
    return [dict get [list getName $name isBlock 1] $method]
  }
  proc ::macro_view {method} {
    set masters [lmap name $::macro_masters { string cat ::macro_master:: $name }]
    return [dict get [list getLibs ::macro_view getMasters $masters] $method]
  }
  proc ::ord::get_db {} {
    return ::macro_view
  }
}

# constraints as sign-off reads them, from the repository root with the tree taken as built
set ::env(SIGNOFF_MODE) [setting MEASURE_MODE func]
set ::env(SIGNOFF_CORNER) [setting MEASURE_CORNER]
set ::SIGNOFF_MODE $::env(SIGNOFF_MODE)
set ::SIGNOFF_CORNER $::env(SIGNOFF_CORNER)
set ::clock_tree_built 1
set working [pwd]
cd [setting MEASURE_ROOT .]
foreach sdc [setting MEASURE_SDC] {
  source $sdc
}
cd $working
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}

# every clock propagated, with on-chip variation and the checks that sign-off enables
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The mean clock arrival that the SDC asked for leaves each net's reduced model behind, and a
# later set_load would not reach it, so the parasitics are read once more.
read_parasitics $blocks

set_cmd_units -time ns -capacitance fF -resistance kohm
report_parasitic_annotation
