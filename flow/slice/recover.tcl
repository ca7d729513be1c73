# Slice area and leakage recovery on the routed database
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/reports.tcl
source $::env(FLOW_DIR)/eco.tcl

read_db $build_dir/route.odb
read_corner_libraries {SS FF}
set_dont_use $dont_use_cells
set_wire_values
define_shift_scenes {SS FF}
extract_for_timing $build_dir/recover_route.spef
set ::clock_tree_built 1
read_mode_constraints

# Standard-cell area and leakage
# The area counts every cell but macros, taps and fillers, as the sign-off's
# cell area does, so spares and ties are in it. Leakage is taken at SS,
# without the macros.
proc standard_cell_area {} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
  }
  return $area
}

proc standard_cell_leakage {} {
  set power [sta::design_power [sta::find_corner SS]]
  expr {[lindex $power 2] - [lindex $power 18]}
}

proc scene_wns {scene side} {
  lindex [corner_slack $scene $side] 0
}

set area_before [standard_cell_area]
set leakage_before [standard_cell_leakage]
puts [format "Recovery: before, area %.1f um2, leakage %.2f uW at SS, setup WNS %.1f ps at SS, hold WNS %.1f ps at FF" \
  $area_before [expr {$leakage_before * 1e6}] [scene_wns SS max] [scene_wns FF min]]

# Cells kept as they are
# Port buffers, the clock tree, the scan_en tree, the planned fan-out trees,
# spares, taps, ties and macros. The marks are lifted again before the
# database is written, so the ECO stage may still size these cells.
set block [ord::get_db_block]
set port_nets {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set port_nets [$net getName] 1 }
}
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$inst isDoNotTouch] || [$master getType] eq "CORE_SPACER"} continue
  set keep [expr {[$master isBlock] || [$master getType] ne "CORE" || [is_spare $inst]
                  || [regexp {^(input|output|port_mend|scan_en_tree)} [$inst getName]]}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$keep || $net eq "NULL"} continue
    if {[is_port_buffer_master $master] && [dict exists $port_nets [$net getName]]} { set keep 1 }
    if {[$iterm isOutputSignal] && ([$net getSigType] eq "CLOCK" || [$net isDoNotTouch])} { set keep 1 }
  }
  if {$keep} {
    $inst setDoNotTouch 1
    lappend kept $inst
  }
}
puts "Recovery: [llength $kept] cells kept as they are"

# Downsizing and threshold voltage
# The repair stops at 27 ps of setup slack at SS. Sign-off wants 20 ps, and
# flat timing of the whole chip reads the slice a few ps worse than this
# stage does. Buffers are not taken out: with buffer removal the 1.25 GHz
# slice ended about 1 ps under the margin, and the repair was taken back whole.
set fillers {}
foreach vt $vt_list {
  lappend fillers FILLER_ASAP7_75t_[dict get $vt_suffix $vt] FILLERxp5_ASAP7_75t_[dict get $vt_suffix $vt]
}
set before [cell_states {^FILLER}]
remove_fillers
global_route -start_incremental
repair_timing -recover_power 100 -setup_margin 27 -skip_buffer_removal

# Hold after the swaps
# A changed cell on a path that now misses hold at FF or SS gets its old
# master back.
set restored 0
foreach scene {FF SS} {
  foreach path [find_timing_paths -path_delay min -corner $scene -group_path_count 10000 -endpoint_path_count 1 -slack_max 0] {
    foreach pin [[$path path] pins] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || ![dict exists $before [[$iterm getInst] getName]]} continue
      set inst [$iterm getInst]
      set master [lindex [dict get $before [$inst getName]] 0]
      if {[[$inst getMaster] getName] ne $master} {
        replace_cell [$inst getName] $master
        incr restored
      }
    }
  }
}
puts "Recovery: $restored cells restored for hold"

# Changes
# A cell may be both downsized and moved to another threshold voltage. The
# repair also adds a few hold buffers and upsizes a few cells, which are
# counted apart.
set downsized 0
set upsized 0
set to_rvt 0
set to_lvt 0
set added 0
set db [ord::get_db]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr added
    continue
  }
  set old [$db findMaster [lindex [dict get $before $name] 0]]
  set new [$inst getMaster]
  if {$old eq $new} continue
  if {[$new getWidth] < [$old getWidth]} { incr downsized }
  if {[$new getWidth] > [$old getWidth]} { incr upsized }
  if {[string match *_L [$old getName]] && [string match *_R [$new getName]]} { incr to_rvt }
  if {[string match *_R [$old getName]] && [string match *_L [$new getName]]} { incr to_lvt }
}
puts "Recovery: $upsized cells upsized, $to_lvt moved to LVT, $added added"

# Legalizing and routing
# The incremental route takes up the wires of every cell whose master changed,
# so the nets of cells that only changed threshold voltage are routed again
# too, though their pins stayed. At this size that takes under a second.
route_changed_cells $before {^FILLER} $fillers recover
check_final_routing recover

foreach inst $kept {
  $inst setDoNotTouch 0
}
write_stage recover

# Results on the new wires
extract_for_timing $build_dir/recover.spef
set area_after [standard_cell_area]
set leakage_after [standard_cell_leakage]
set setup_after [scene_wns SS max]
puts [format "Recovery: %d cells downsized, %d moved to RVT, area %.1f -> %.1f um2, leakage %.2f -> %.2f uW at SS, setup WNS %.1f ps at SS, hold WNS %.1f ps at FF, %.1f ps at SS" \
  $downsized $to_rvt $area_before $area_after [expr {$leakage_before * 1e6}] [expr {$leakage_after * 1e6}] \
  $setup_after [scene_wns FF min] [scene_wns SS min]]
count_violations after
report_stage recover
write_corner_slacks $build_dir/reports/recover_corners.rpt {SS FF}

# The floor of the repair is checked on the new wires too.
if {$setup_after < 20} {
  puts "Error: setup WNS at SS $setup_after ps, under the floor of 20 ps"
  exit 1
}
