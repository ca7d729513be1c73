# Slice global placement
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/scan.tcl
source $::env(FLOW_DIR)/spares.tcl

read_db $build_dir/pdn.odb
read_timing_libraries
set_dont_use $dont_use_cells
read_constraints $::env(SDC)
set_wire_values

# Global placement
# The cells need 44% of the rows left beside the SRAMs. A target of 0.65 keeps
# each stage's logic together and still leaves room for repair buffers.
global_placement -timing_driven -density 0.65 -pad_left 1 -pad_right 1

# Scan chains
stitch_scan_chains 4

# Constraint coverage
# Every endpoint must be timed and every input must have a delay.
estimate_parasitics -placement
tee -variable setup_report -quiet [list check_setup -verbose]
puts $setup_report
if {[regexp -nocase {warning} $setup_report]} {
  puts "Setup: constraints leave gaps"
  exit 1
}
puts "Setup: every endpoint constrained"
report_wns
report_tns

# Spare cells
# Groups for 2% of the logic cells on a grid over the standard-cell area,
# created once the logic is placed and after the constraint check, since a
# spare flip-flop has no clock (the specification's Spare cells).
file mkdir $build_dir/reports
plan_spares 0.02 40 {} $build_dir/reports/spares_plan.rpt

write_stage global
