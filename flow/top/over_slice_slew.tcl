# Slew of the top's nets that run over the slices, at SS
# With the router's noise cures off, nothing but the slew limit bounds these
# edges. The count is taken against the router's own target of 71.5 ps.
source $::env(FLOW_DIR)/common.tcl

read_db $build_dir/final.odb
read_timing_libraries
read_liberty $::env(SLICE_LIB)
read_spef $build_dir/final.spef
set ::clock_tree_built 1
read_constraints $::env(SDC)
read_spef $build_dir/final.spef

set block [ord::get_db_block]
set slices [lmap inst [find_macros] { expr {[[$inst getMaster] getName] eq "alpm_slice" ? [$inst getBBox] : [continue]} }]
if {[llength $slices] != 4} { error "[llength $slices] slices found" }

set target 71.5
set over {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin [$net getWire]
  set crosses 0
  while {!$crosses && [$iterator next $shape]} {
    if {[$shape isVia]} continue
    foreach box $slices {
      if {[$shape xMin] < [$box xMax] && [$shape xMax] > [$box xMin] && [$shape yMin] < [$box yMax] && [$shape yMax] > [$box yMin]} {
        set crosses 1
        break
      }
    }
  }
  if {!$crosses} continue
  set slew 0
  set worst_pin ""
  foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]]] {
    set pin_slew [get_property $pin slew_max]
    if {$pin_slew > $slew} {
      set slew $pin_slew
      set worst_pin [get_full_name $pin]
    }
  }
  lappend over [list $slew [$net getName] $worst_pin]
}
set over [lsort -real -decreasing -index 0 $over]
set slower [llength [lmap item $over { expr {[lindex $item 0] > $target ? 1 : [continue]} }]]
set report [open $build_dir/reports/over_slice_slew.rpt w]
set line [format "Over slices: %d nets run over the slices, worst slew %.1f ps on %s (%s), %d slower than %.1f ps" \
  [llength $over] [lindex $over 0 0] [lindex $over 0 1] [lindex $over 0 2] $slower $target]
puts $report $line
puts $line
foreach item [lrange $over 0 19] {
  puts $report [format "  %7.1f ps  %s at %s" {*}$item]
}
close $report
