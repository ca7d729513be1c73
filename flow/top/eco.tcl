# Top ECO on the routed and balanced database
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/reports.tcl
source $::env(FLOW_DIR)/eco.tcl

read_db $build_dir/balance.odb
read_corner_libraries {SS FF}
read_liberty -corner SS $::env(SLICE_LIB)
read_liberty -corner FF $::env(SLICE_FAST_LIB)
set_dont_use $top_dont_use_cells
set_wire_values

extract_for_timing $build_dir/balance.spef

# The port budgets are read after extraction, so they count from the mean
# clock arrival of the routed tree, as at sign-off. The SDC's port loads are
# timed only once the parasitics are read again.
set ::clock_tree_built 1
read_constraints $::env(SDC)
read_spef $build_dir/balance.spef

# Repairs
# With nothing failing the routed database is passed on as it is. The top
# must keep 20 ps of setup at SS at sign-off, which reads about 4 ps less
# than this stage: a rebuilt 1.25 GHz top repaired here to 25 ps came out at
# +23.1 ps here and +19.1 ps at sign-off. So setup counts as failing under
# 25 ps, and such paths are repaired to 30 ps. On a rebuilt 1.25 GHz top, the
# routed wires had taken the input paths from upd_valid to 11 ps, against
# 25 ps at global route.
set failing [count_violations before 0 25]
if {$failing} {
  set fillers {}
  foreach vt $vt_list {
    set suffix [dict get $vt_suffix $vt]
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend fillers ${cell}_ASAP7_75t_$suffix
    }
  }
  repair_failing_paths {^(FILLER|DECAP)} $fillers 30
}

# Final database
check_final_routing
write_stage final
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build_dir/final.v

extract_for_timing $build_dir/final.spef
count_violations after
report_stage final
write_corner_slacks $build_dir/reports/final_corners.rpt {SS FF}
set stage final
source $::env(FLOW_DIR)/top/clock_report.tcl
source $::env(FLOW_DIR)/top/report.tcl
