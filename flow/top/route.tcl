# Top detailed routing and fill
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/reports.tcl

read_db $build_dir/global_route.odb
read_corner_libraries {SS FF}
read_liberty -corner SS $::env(SLICE_LIB)
read_liberty -corner FF $::env(SLICE_FAST_LIB)
set_dont_use $top_dont_use_cells
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_wire_values

# Detailed route
# The router alone gets eight threads.
set_thread_count 8
file mkdir $build_dir/reports
detailed_route -output_drc $build_dir/reports/route_drc.rpt -verbose 1
set_thread_count 4

# Fill
# Every threshold voltage in use gets its own fill, so each row takes the
# implant of its neighbours. The top's rows are about half empty, and with the
# one- and two-site fillers alone they took 1.46 million instances, so the
# wide decap cells go first, as in the platform's own fill list. The check
# below shows whether any of them touches a routed wire.
set fillers {}
foreach vt $vt_list {
  set suffix [dict get $vt_suffix $vt]
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$suffix
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

# Checks
detailed_route -check_only -output_drc $build_dir/reports/route_check.rpt
set violations [detailed_route_num_drvs]
puts "Route: $violations violations after fill"
if {$violations} { exit 1 }

write_stage route

# Extracted parasitics reach the timer only through a SPEF file.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/route.spef
read_spef $build_dir/route.spef
report_stage route
