# Slice placement
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/reports.tcl
source $::env(FLOW_DIR)/scan.tcl

read_db $build_dir/global.odb
read_timing_libraries
set_dont_use $dont_use_cells
read_constraints $::env(SDC)
set_wire_values
estimate_parasitics -placement

# Scan enable tree
# About 3,750 loads in groups of at most 32 give three levels, the last a
# single buffer at the port. scan_en is timed in shift mode only, so the tree
# is sized for the slew limit rather than for speed. The new cells stand at
# their loads' centre until legalized.
build_scan_enable_tree scan_en 32 BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R
global_connect
estimate_parasitics -placement

# Port buffers and electrical repair
buffer_ports
repair_design

# Legal placement
detailed_placement
improve_placement

# Cells moved in the last step, so slews are repaired once more and the
# new buffers legalized.
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_stage place
write_verilog $build_dir/place.v
report_stage place
