# Top placement, with reports at the slow corner
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/reports.tcl
source $::env(FLOW_DIR)/scan.tcl
source $::env(FLOW_DIR)/top/scan.tcl
source $::env(FLOW_DIR)/spares.tcl

read_db $build_dir/pdn.odb
read_timing_libraries
read_liberty $::env(SLICE_LIB)
set_dont_use $top_dont_use_cells
read_constraints $::env(SDC)
set_wire_values

# Global placement
# Slices and SRAMs stay where the floorplan put them.
global_placement -timing_driven -density 0.6 -pad_left 1 -pad_right 1

# Scan chains
# Chains 16 to 18 take the clk flops and chain 19 the apb_pclk flops.
stitch_top_chains clk {16 17 18}
stitch_top_chains apb_pclk {19}
check_top_chains

# Constraint coverage
# Every endpoint must be timed and every input must have a delay.
estimate_parasitics -placement
tee -variable setup_report -quiet {check_setup -verbose}
puts $setup_report
if {[regexp -nocase {warning} $setup_report]} {
  puts "Setup: constraints leave gaps"
  exit 1
}
puts "Setup: every endpoint constrained"

# Scan enable tree
# scan_en barely switches, so its tree is planned from fan-out and location
# alone, as for a net held at one value (Jang, Kim and Seo, "Buffer
# Insertion-based HFNS for Efficient ASIC Implementation", sections 4.2 and
# 4.4): the buffers that placement left on it are merged away first, then the
# top's SE pins and the clock gates' test enables are grouped by location, 32
# to a leaf buffer and 8 to each buffer above. The single buffer at the root
# stands beside the port (section 4.5). The slices get branches of their own.
# scan_en is timed in shift mode only, against 3 ns of a 10 ns period, so the
# tree is sized for the slew limit rather than for speed.
set slice_scan_pins [split_slice_scan_enables scan_en]
build_scan_enable_tree scan_en {32 8} BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R
connect_slice_scan_enables scan_en $slice_scan_pins BUFx8_ASAP7_75t_R 140
global_connect
estimate_parasitics -placement

# Port buffers and electrical repair
# Repair keeps its hands off the planned tree. Left free, it resized the
# tree's buffers and strung small ones along its longer nets.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R
set_dont_touch [get_cells scan_en_*_buffer]
set_dont_touch [get_nets scan_en_*]
repair_design

# Spare cells
# Groups for 2% of the logic cells: first at the centres of the control
# units, where a fix is most likely, then on the grid and wherever logic lies
# beyond 150 um of a group (the specification's Spare cells). A spare
# flip-flop has no clock, so they come after the constraint check, and the
# port buffers that the electrical repair puts at the die's edges count too.
file mkdir $build_dir/reports
plan_spares 0.02 150 {u_apb 2 u_core_regs 1 u_engine 1 u_slot_decision 1} $build_dir/reports/spares_plan.rpt

# Legal placement
detailed_placement
improve_placement
check_placement -verbose
check_macro_placement

# Supplies of the placed cells
file mkdir $build_dir/reports
check_power_grid -net VDD -error_file $build_dir/reports/place_vdd.rpt
check_power_grid -net VSS -error_file $build_dir/reports/place_vss.rpt

# Results
estimate_parasitics -placement -spef_file $build_dir/place.spef
write_stage place
write_verilog $build_dir/place.v
report_stage place
set stage place
source $::env(FLOW_DIR)/top/report.tcl
