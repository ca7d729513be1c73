# The fixed top from the spliced DEF: database, netlist, parasitics and checks
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/reports.tcl
source $::env(FLOW_DIR)/eco.tcl

set work $build_dir/work
read_physical_libraries
read_lef $::env(SLICE_LEF)
read_def $build_dir/final.def
set block [ord::get_db_block]

# Supply ports last
# Read from the DEF, the supply ports come first, and the abstract then
# lists them ahead of the signal pins, where every other revision's has them
# last. Each is made again, so it goes to the end.
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  set name [$bterm getName]
  set net [$bterm getNet]
  set io [$bterm getIoType]
  set type [$bterm getSigType]
  set special [$bterm isSpecial]
  set pins [lmap bpin [$bterm getBPins] {
    list [$bpin getPlacementStatus] [lmap box [$bpin getBoxes] { list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
  }]
  odb::dbBTerm_destroy $bterm
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setIoType $io
  $bterm setSigType $type
  if {$special} { $bterm setSpecial }
  foreach pin $pins {
    lassign $pin status boxes
    set bpin [odb::dbBPin_create $bterm]
    foreach box $boxes { odb::dbBox_create $bpin {*}$box }
    $bpin setPlacementStatus $status
  }
}
read_corner_libraries {SS FF}
read_liberty -corner SS $::env(SLICE_LIB)
read_liberty -corner FF $::env(SLICE_FAST_LIB)
set_wire_values

set report [open $build_dir/reports/metal_fix.rpt w]
proc note {text} {
  puts $::report $text
  puts "Metal fix: $text"
}

# Wiring of the changed nets, by layer
set changed [split [string trim [read_text $work/changed_nets.txt]] "\n"]
set lengths [dict create]
set vias [dict create]
foreach name $changed {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL"} continue
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      dict incr vias "[[$via getBottomLayer] getName]-[[$via getTopLayer] getName]"
    } else {
      set layer [[$shape getTechLayer] getName]
      set length [expr {max([$shape getDX], [$shape getDY])}]
      dict set lengths $layer [expr {([dict exists $lengths $layer] ? [dict get $lengths $layer] : 0) + $length}]
    }
  }
}
note "[llength $changed] nets routed again"
foreach layer [lsort [dict keys $lengths]] {
  note [format "  %-4s wire %8.2f um" $layer [$block dbuToMicrons [dict get $lengths $layer]]]
}
foreach pair [lsort [dict keys $vias]] {
  note [format "  via %-7s %5d" $pair [dict get $vias $pair]]
}

# Legality and routing
check_placement -verbose
check_final_routing

write_db $build_dir/final.odb
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build_dir/final.v

# Timing
# The port budgets count from the mean clock arrival of the routed tree, so
# the parasitics are read ahead of the constraints and once more after them.
set ::clock_tree_built 1
extract_for_timing $build_dir/final.spef
foreach file $::env(SDC) { read_constraints $file }
read_spef $build_dir/final.spef

set error_pin [get_pins -of_objects [get_cells {u_apb.error$*}] -filter "direction == input && name == D"]
foreach scene {SS FF} {
  foreach side {max min} {
    set path [lindex [find_timing_paths -to $error_pin -path_delay $side -corner $scene] 0]
    note [format "after u_apb.error %s at %s: %.1f ps" [dict get {max setup min hold} $side] $scene [sta::time_sta_ui [$path slack]]]
  }
  lassign [corner_slack $scene max] setup_wns setup_tns
  lassign [corner_slack $scene min] hold_wns hold_tns
  note [format "top at %s  setup WNS %7.1f ps  TNS %8.1f ps  hold WNS %7.1f ps  TNS %8.1f ps" \
    $scene $setup_wns $setup_tns $hold_wns $hold_tns]
}

# The slowest edge on the changed nets
set slowest {0 none}
foreach name $changed {
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet $name]] {
    set slew [get_property $pin slew_max]
    if {$slew > [lindex $slowest 0]} { set slowest [list $slew [get_full_name $pin]] }
  }
}
note [format "slowest edge on the changed nets %.1f ps at %s" {*}$slowest]

# The sign-off's slew limit is 320 ps. At one load of a rebuilt 1.125 GHz
# top it read 345.4 ps where this session read 306.1 ps, 13% more, so the
# fix's nets are held to 280 ps here.
set slew_limit 280.0
if {[lindex $slowest 0] > $slew_limit} {
  note [format "slowest edge %.1f ps is over the fix's limit of %.1f ps" [lindex $slowest 0] $slew_limit]
  close $report
  exit 1
}
set failing [count_violations after]
close $report
report_stage final
if {$failing} {
  puts "Metal fix: $failing violations left"
  exit 1
}
