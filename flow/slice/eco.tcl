# Slice ECO on the routed database
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/reports.tcl
source $::env(FLOW_DIR)/eco.tcl

read_db $build_dir/recover.odb
read_corner_libraries {SS FF}
set_dont_use $dont_use_cells
set_wire_values
define_shift_scenes {SS FF}
extract_for_timing $build_dir/eco.spef

# The port budgets are read after extraction, so they count from the mean
# clock arrival of the routed tree, as at sign-off.
set ::clock_tree_built 1
read_mode_constraints

# Repairs
# With nothing failing the routed database is passed on as it is. Hold counts
# as failing under 3 ps, since routing reads SRAM inputs up to 8 ps worse than
# the global route estimate that hold repair worked on, and flat timing reads
# the slice's own endpoints up to 1 ps worse again.
set failing [count_violations before 3]
if {$failing} {
  set fillers {}
  foreach vt $vt_list {
    lappend fillers FILLER_ASAP7_75t_[dict get $vt_suffix $vt] FILLERxp5_ASAP7_75t_[dict get $vt_suffix $vt]
  }
  repair_failing_paths {^FILLER} $fillers
}

# Final database
check_final_routing
write_stage final
write_verilog $build_dir/final.v

extract_for_timing $build_dir/eco.spef
count_violations after
report_stage final
write_corner_slacks $build_dir/reports/final_corners.rpt {SS FF}
