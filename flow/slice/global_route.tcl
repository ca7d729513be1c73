# Slice global routing
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/reports.tcl

read_db $build_dir/cts.odb
read_corner_libraries {SS FF}
set_dont_use $dont_use_cells
set ::clock_tree_built 1
define_shift_scenes {SS FF}
read_mode_constraints
set_wire_values

# Global route
# Layers stay M2 to M5 as the floorplan set them, with M1 for pin access only.
file mkdir $build_dir/reports
set_global_routing_layer_adjustment M2-M5 0.25
global_route -congestion_report_file $build_dir/reports/global_route_congestion.rpt -verbose

# Repair on routed estimates
# Slews are kept 5% inside their limits. The leaves of the scan_en tree are
# sized close to the limit, and sign-off read two SE pins 0.7 ps over it where
# the flow's own extraction had them just under.
estimate_parasitics -global_routing
repair_design -slew_margin 5
repair_timing -setup -setup_margin 10
# A port that the setup repair left without its buffer gets one again.
mend_port_buffers BUFx4_ASAP7_75t_R
# Hold is kept 8 ps clear in both modes. Routing and flat timing read the
# slice's own endpoints up to 7 ps worse than this estimate.
repair_hold 8
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/global_route_congestion.rpt
check_placement -verbose
estimate_parasitics -global_routing

write_stage global_route
write_global_route_segments $build_dir/global_route.segments
report_stage global_route
