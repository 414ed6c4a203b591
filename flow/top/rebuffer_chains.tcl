# Setup repair can string rebuffer cells one after another on a side path, each driving only the
# next, and later fail on that path: the chain is pure delay. This removes every run of at least
# min_length such cells, or only counts them. remove_buffers with an empty or unmatched argument
# strips every buffer, the clock tree too, so the list is checked against the design first.
proc remove_rebuffer_chains {min_length {action remove}} {
  set block [ord::get_db_block]
  set next [dict create]
  set followed [dict create]
  foreach inst [$block getInsts] {
    if {![rebuffer_cell $inst]} continue
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
    if {[llength $loads] != 1 || ![rebuffer_cell [lindex $loads 0]]} continue
    dict set next [$inst getName] [[lindex $loads 0] getName]
    dict set followed [[lindex $loads 0] getName] 1
  }

  set names {}
  set lengths {}
  dict for {first load} $next {
    if {[dict exists $followed $first]} continue
    set chain [list $first]
    while {[dict exists $next [lindex $chain end]]} {
      lappend chain [dict get $next [lindex $chain end]]
    }
    if {[llength $chain] >= $min_length} {
      lappend names {*}$chain
      lappend lengths [llength $chain]
      puts "rebuffer chain of [llength $chain]: $first to [lindex $chain end]"
    }
  }
  puts "rebuffer chains of $min_length or more: [llength $lengths] ([lsort -integer -decreasing $lengths] cells)"
  if {[llength $names] == 0 || $action ne "remove"} {
    return [llength $names]
  }

  set cells [get_cells $names]
  if {[llength $cells] != [llength $names]} {
    error "[llength $names] rebuffer chain cells, but get_cells finds [llength $cells]"
  }
  foreach cell $cells {
    if {![rebuffer_cell [sta::sta_to_db_inst $cell]]} {
      error "[get_full_name $cell] is not a rebuffer cell"
    }
  }
  remove_buffers {*}$names
  return [llength $names]
}

proc rebuffer_cell {inst} {
  expr {[string match *rebuffer* [$inst getName]] && [regexp {^sg13g2_buf_[0-9]+$} [[$inst getMaster] getName]]
    && ![$inst isDoNotTouch]}
}
