# Top global routing
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/reports.tcl

read_db $build_dir/cts.odb
read_corner_libraries {SS FF}
read_liberty -corner SS $::env(SLICE_LIB)
read_liberty -corner FF $::env(SLICE_FAST_LIB)
set_dont_use $dont_use_cells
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
global_route -congestion_report_file $build_dir/reports/global_route_congestion.rpt -verbose

# Repair on routed estimates
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin 10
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
