# ECO steps shared by the slice and the top

# Master, location, orientation and nets of every cell but the fill
proc cell_states {fill_pattern} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $fill_pattern [[$inst getMaster] getName]]} continue
    set nets [lsort -unique [lmap iterm [$inst getITerms] { expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]} }]]
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
  }
  return $states
}

# Violations on the routed block
proc count_violations {label {hold_floor 0} {setup_floor 0}} {
  tee -variable electrical -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  set setup [llength [find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 1 -slack_max $setup_floor]]
  set hold [llength [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 -slack_max $hold_floor]]
  set limits [regexp -all -line {\(VIOLATED\)} $electrical]
  puts "ECO: $label, $setup setup and $hold hold endpoints failing, $limits slew, load or fanout violations"
  expr {$setup + $hold + $limits}
}

# Repairs
# Only cells on failing paths may change (-few_cells, since with the fillers
# removed the repair would otherwise resize the whole design), and only their
# nets are routed again. The cells that match fill_pattern are taken out first
# and the given fillers put back at the end.
proc repair_failing_paths {fill_pattern fillers {setup_margin 5}} {
  set before [cell_states $fill_pattern]
  remove_fillers
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $setup_margin -few_cells
  repair_timing -hold -hold_margin 5 -few_cells
  route_changed_cells $before $fill_pattern $fillers eco
}

# Legalizing and routing after edits
# before holds the cell states ahead of the edits. Cells that the edits left
# alone are locked while the new and resized ones are legalized, so the
# routing around them stays.
proc route_changed_cells {before fill_pattern fillers stage} {
  global build_dir
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set after [cell_states $fill_pattern]

  # Nets of the changed cells
  # The supply nets have special wires only, which stay.
  set touched {}
  dict for {name state} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $state} {
      lappend touched {*}[lindex $state 3]
    }
  }
  dict for {name state} $before {
    if {![dict exists $after $name]} { lappend touched {*}[lindex $state 3] }
  }
  set touched [lsort -unique [lsearch -all -inline -not -exact $touched ""]]
  set touched [lsearch -all -inline -not -regexp $touched {^(VDD|VSS)$}]
  set changed [llength [lmap name [dict keys $after] {
    expr {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name] ? [continue] : $name}
  }]]
  set removed [llength [lmap name [dict keys $before] { expr {[dict exists $after $name] ? [continue] : $name} }]]
  puts "ECO: $changed cells new, resized or moved, $removed removed"
  foreach name $touched {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  puts "ECO: [llength $touched] nets routed again"
  global_route -end_incremental

  set_thread_count 8
  detailed_route -output_drc $build_dir/reports/${stage}_drc.rpt -verbose 1
  set_thread_count 4
  filler_placement $fillers
  global_connect
  check_placement -verbose
}

# The stage's database is written only without routing violations.
proc check_final_routing {{stage final}} {
  global build_dir
  detailed_route -check_only -output_drc $build_dir/reports/${stage}_drc.rpt
  set violations [detailed_route_num_drvs]
  puts "ECO: $violations routing violations"
  if {$violations} { exit 1 }
}

# Slack at each corner
proc corner_slack {scene side} {
  set slacks [lmap path [find_timing_paths -path_delay $side -corner $scene -group_path_count 100000 -endpoint_path_count 1] {
    sta::time_sta_ui [$path slack]
  }]
  set negative [lmap slack $slacks { expr {$slack < 0 ? $slack : [continue]} }]
  list [tcl::mathfunc::min {*}$slacks] [tcl::mathop::+ 0 {*}$negative]
}

proc write_corner_slacks {file scenes} {
  set channel [open $file w]
  foreach scene $scenes {
    lassign [corner_slack $scene max] setup_wns setup_tns
    lassign [corner_slack $scene min] hold_wns hold_tns
    puts $channel [format "%s  setup WNS %7.1f ps  TNS %8.1f ps  hold WNS %7.1f ps  TNS %8.1f ps" \
      $scene $setup_wns $setup_tns $hold_wns $hold_tns]
  }
  close $channel
}

# Extracted parasitics reach the timer only through a SPEF file.
proc extract_for_timing {spef} {
  global platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}
