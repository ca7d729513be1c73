# Paths across the slices' edges at the top, with the slices by their timing
# views, for comparison with flat timing
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/boundary.tcl

set corner $::env(CORNER)
read_timing_libraries $corner
read_liberty $::env(SLICE_LIB_$corner)
read_db $build_dir/final.odb

# The parasitics are read once more after the constraints, as in flat timing.
set ::clock_tree_built 1
read_spef $build_dir/final.spef
read_sdc $::env(SDC)
read_spef $build_dir/final.spef

file mkdir $build_dir/reports
set channel [open $build_dir/reports/boundary_$corner.rpt w]
foreach line [boundary_slacks] {
  puts $line
  puts $channel $line
}
close $channel
