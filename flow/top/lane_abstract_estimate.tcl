# Stand-in for the lane's abstract until the lane flow writes one from its placed database.
# Usage: tclsh lane_abstract_estimate.tcl LANE_RTL OUTPUT_DIR

lassign $argv lane_rtl output_dir
file mkdir $output_dir

# outline and pin plan of the lane, in its own R0 frame
set width 1509.60
set height 941.22
set clock_x 879.84
set port_region {919.68 1500.00}
set pin_depth 1.00
set supply_pitch 75.60
set supply_width 2.20
set supply_offset 36.00

# setup at the lane's input pins and clock to output at its output pins, at the slow corner, from
# the lane's port budgets (the outside share of the period in its constraints)
set period 8.40
set registered_input_setup [expr {(1 - 0.60) * $period}]
set sum_input_setup [expr {(1 - 0.50) * $period}]
set scan_enable_setup [expr {(1 - 0.20) * $period}]
set output_delay [expr {(1 - 0.60) * $period}]
set sum_output_delay [expr {(1 - 0.75) * $period}]
set input_hold 0.10
set drive_resistance 2.0
set input_capacitance 0.005
set corner_scales {slow 1.00 typ 0.62 fast 0.45}

# ports from the lane's module header
set ports {}
set text [read [open $lane_rtl]]
foreach {match direction range name} [regexp -all -inline -line \
    {^\s*(input|output)\s+(?:logic|wire)?\s*(\[\d+:\d+\])?\s*(\w+)} $text] {
  set msb 0
  set lsb 0
  regexp {\[(\d+):(\d+)\]} $range -> msb lsb
  lappend ports [list $name $direction [expr {$range ne ""}] $msb $lsb]
}

proc pin_names {port} {
  lassign $port name direction is_bus msb lsb
  if {!$is_bus} {
    return [list $name]
  }
  set names {}
  for {set bit $lsb} {$bit <= $msb} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# signal pins on the south edge, alternating Metal2 and Metal4 on the 0.48 um track grid
set signal_pins {}
foreach port $ports {
  if {[lindex $port 0] eq "clk"} continue
  foreach pin [pin_names $port] {
    lappend signal_pins [list $pin [lindex $port 1]]
  }
}
lassign $port_region region_start region_end
set tracks [expr {int(($region_end - $region_start) / 0.48)}]
set step [expr {max(1, $tracks / [llength $signal_pins])}]

set lef [open $output_dir/bbfb_lane.lef w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $lef "MACRO bbfb_lane\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  FOREIGN bbfb_lane 0 0 ;"
puts $lef "  SIZE $width BY $height ;\n  SYMMETRY X Y ;"

proc lef_pin {channel name direction use layer rect} {
  puts $channel "  PIN $name\n    DIRECTION $direction ;\n    USE $use ;"
  puts $channel "    PORT\n      LAYER $layer ;\n        RECT $rect ;\n    END\n  END $name"
}

lef_pin $lef clk INPUT CLOCK Metal4 [format "%.3f 0 %.3f %.3f" [expr {$clock_x - 0.10}] [expr {$clock_x + 0.10}] $pin_depth]
set index 0
foreach entry $signal_pins {
  lassign $entry pin direction
  set x [expr {$region_start + $index * $step * 0.48}]
  set layer [expr {$index % 2 ? "Metal4" : "Metal2"}]
  set lef_direction [expr {$direction eq "input" ? "INPUT" : "OUTPUT"}]
  lef_pin $lef $pin $lef_direction SIGNAL $layer [format "%.3f 0 %.3f %.3f" [expr {$x - 0.10}] [expr {$x + 0.10}] $pin_depth]
  incr index
}

# supply straps on TopMetal1 over the full height
foreach {net use offset} [list VDD POWER $supply_offset VSS GROUND [expr {$supply_offset + $supply_pitch / 2}]] {
  puts $lef "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;"
  for {set x $offset} {$x + $supply_width < $width} {set x [expr {$x + $supply_pitch}]} {
    puts $lef [format "    PORT\n      LAYER TopMetal1 ;\n        RECT %.3f 0 %.3f %.3f ;\n    END" $x [expr {$x + $supply_width}] $height]
  }
  puts $lef "  END $net"
}

puts $lef "  OBS"
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  puts $lef "    LAYER $layer ;\n      RECT 0 0 $width $height ;"
}
puts $lef "  END\nEND bbfb_lane\n\nEND LIBRARY"
close $lef

# interface timing model, one file per corner
proc lib_pin_timing {channel kind values} {
  puts $channel "      timing () {\n        related_pin : \"clk\" ;\n        timing_type : $kind ;"
  foreach {group value} $values {
    puts $channel "        $group (scalar) { values (\"[format %.4f $value]\") ; }"
  }
  puts $channel "      }"
}

foreach {corner scale} $corner_scales {
  set lib [open $output_dir/bbfb_lane_$corner.lib w]
  puts $lib "library (bbfb_lane_$corner) {"
  puts $lib "  delay_model : table_lookup ;\n  time_unit : \"1ns\" ;\n  voltage_unit : \"1V\" ;\n  current_unit : \"1mA\" ;"
  puts $lib "  capacitive_load_unit (1, pf) ;\n  pulling_resistance_unit : \"1kohm\" ;\n  leakage_power_unit : \"1nW\" ;"
  puts $lib "  input_threshold_pct_rise : 50 ;\n  input_threshold_pct_fall : 50 ;\n  output_threshold_pct_rise : 50 ;\n  output_threshold_pct_fall : 50 ;"
  puts $lib "  slew_lower_threshold_pct_rise : 20 ;\n  slew_upper_threshold_pct_rise : 80 ;\n  slew_lower_threshold_pct_fall : 20 ;\n  slew_upper_threshold_pct_fall : 80 ;"
  puts $lib "  lu_table_template (load_table) {\n    variable_1 : total_output_net_capacitance ;\n    index_1 (\"0.001, 0.1, 0.5\") ;\n  }"
  foreach port $ports {
    lassign $port name direction is_bus msb lsb
    if {$is_bus && ![info exists declared($msb,$lsb)]} {
      set declared($msb,$lsb) 1
      puts $lib "  type (bus_${msb}_${lsb}) {\n    base_type : array ;\n    data_type : bit ;\n    bit_width : [expr {$msb - $lsb + 1}] ;"
      puts $lib "    bit_from : $msb ;\n    bit_to : $lsb ;\n    downto : true ;\n  }"
    }
  }
  array unset declared
  puts $lib "  cell (bbfb_lane) {\n    area : [expr {$width * $height}] ;\n    is_macro_cell : true ;\n    dont_use : true ;\n    dont_touch : true ;"
  puts $lib "    pin (clk) {\n      direction : input ;\n      clock : true ;\n      capacitance : $input_capacitance ;\n    }"
  foreach port $ports {
    lassign $port name direction is_bus msb lsb
    if {$name eq "clk"} continue
    set group "pin ($name)"
    set bus_type ""
    if {$is_bus} {
      set group "bus ($name)"
      set bus_type "      bus_type : bus_${msb}_${lsb} ;\n"
    }
    puts $lib "    $group {\n${bus_type}      direction : $direction ;"
    if {$direction eq "input"} {
      set setup $registered_input_setup
      if {[string match sum_in_* $name]} {
        set setup $sum_input_setup
      } elseif {$name in {scan_en test_mode}} {
        set setup $scan_enable_setup
      }
      puts $lib "      capacitance : $input_capacitance ;"
      lib_pin_timing $lib setup_rising [list rise_constraint [expr {$setup * $scale}] fall_constraint [expr {$setup * $scale}]]
      lib_pin_timing $lib hold_rising [list rise_constraint $input_hold fall_constraint $input_hold]
    } else {
      set delay [expr {([string match sum_out_* $name] ? $sum_output_delay : $output_delay) * $scale}]
      set slope [expr {$drive_resistance * $scale}]
      set table [format "\"%.4f, %.4f, %.4f\"" [expr {$delay + 0.001 * $slope}] [expr {$delay + 0.1 * $slope}] [expr {$delay + 0.5 * $slope}]]
      set slew [format "\"%.4f, %.4f, %.4f\"" [expr {0.05 + 0.002 * $slope}] [expr {0.05 + 0.2 * $slope}] [expr {0.05 + 1.0 * $slope}]]
      puts $lib "      max_capacitance : 0.5 ;"
      puts $lib "      timing () {\n        related_pin : \"clk\" ;\n        timing_type : rising_edge ;"
      foreach group {cell_rise cell_fall} {
        puts $lib "        $group (load_table) { index_1 (\"0.001, 0.1, 0.5\") ; values ($table) ; }"
      }
      foreach group {rise_transition fall_transition} {
        puts $lib "        $group (load_table) { index_1 (\"0.001, 0.1, 0.5\") ; values ($slew) ; }"
      }
      puts $lib "      }"
    }
    puts $lib "    }"
  }
  puts $lib "    pg_pin (VDD) {\n      pg_type : primary_power ;\n      voltage_name : VDD ;\n    }"
  puts $lib "    pg_pin (VSS) {\n      pg_type : primary_ground ;\n      voltage_name : VSS ;\n    }"
  puts $lib "  }\n}"
  close $lib
}
puts "lane estimate: [llength $signal_pins] signal pins, one every [expr {$step * 0.48}] um"
