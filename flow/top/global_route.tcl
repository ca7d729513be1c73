# Top global routing
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/reports.tcl

read_db $build_dir/cts.odb
read_corner_libraries {SS FF}
read_liberty -corner SS $::env(SLICE_LIB)
read_liberty -corner FF $::env(SLICE_FAST_LIB)
set_dont_use $top_dont_use_cells
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_wire_values

# Global route
# Signals use M2 to M7, with M1 for pin access only. The slices' abstracts
# block M1 to M5 over them and the keep-out's obstructions block M1 to M4,
# so only M6 and M7 cross either. Clock nets stay on M4 and above, as the
# tree was estimated on M5, and M2 and M3 have about twice its resistance.
file mkdir $build_dir/reports
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# APB block below M6
# A metal-only revision must leave M6 and M7 as they are, so it can take no
# new load on a net with any wire there. The write-error fix reads the APB
# registers and ports, and rebuilt tops put short nets there on M6 and M7: a
# jog between M5 tracks on the QN net of u_apb.request_write, and a copy of
# apb_penable, though their global routes stayed on M5 and below. M6 and M7
# are therefore blocked around the APB block and its ports, between the slice
# columns with 10 um left free beside the slices for the nets that climb there.
set block [ord::get_db_block]
set xs {}
set ys {}
foreach inst [$block getInsts] {
  if {![regexp {^u_(apb|reset)\.} [$inst getName]]} continue
  lassign [$inst getLocation] x y
  lappend xs $x
  lappend ys $y
}
foreach bterm [$block getBTerms] {
  if {![string match apb_* [$bterm getName]]} continue
  lassign [$bterm getFirstPinLocation] ok x y
  lappend xs $x
  lappend ys $y
}
set reach [$block micronsToDbu 10]
set die [$block getDieArea]
set region [list [expr {max([tcl::mathfunc::min {*}$xs] - $reach, [$die xMin])}] \
                 [expr {max([tcl::mathfunc::min {*}$ys] - $reach, [$die yMin])}] \
                 [expr {min([tcl::mathfunc::max {*}$xs] + $reach, [$die xMax])}] \
                 [expr {min([tcl::mathfunc::max {*}$ys] + $reach, [$die yMax])}]]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "alpm_slice"} continue
  set box [$inst getBBox]
  if {[$box xMax] < $middle} {
    lset region 0 [expr {max([lindex $region 0], [$box xMax] + $reach)}]
  } else {
    lset region 2 [expr {min([lindex $region 2], [$box xMin] - $reach)}]
  }
}
foreach layer {M6 M7} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$region
}
puts [format "Global route: M6 and M7 blocked over the APB block, %.1f %.1f %.1f %.1f um" \
  {*}[lmap value $region { $block dbuToMicrons $value }]]
global_route -congestion_report_file $build_dir/reports/global_route_congestion.rpt -verbose

# Repair on routed estimates
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin 25
# A port that the setup repair left without its buffer gets one again.
mend_port_buffers BUFx4_ASAP7_75t_R
repair_hold 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/global_route_congestion.rpt
check_placement -verbose
estimate_parasitics -global_routing

write_stage global_route
report_stage global_route
