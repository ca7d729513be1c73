# alpm_slice, functional mode (ps, fF)

# Core clock
# ALPM_GRADE selects the speed grade: 888.9 ps at 1.125 GHz, 800 ps at 1.25 GHz.
set grade $::env(ALPM_GRADE)
set period [dict get {1125 888.9 1250 800} $grade]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Test mode
# The test controller holds scan_en at 0 in functional operation, and the
# specification has no at-speed shift, so the enable is timed in shift mode only.
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM models have a typical view only, so their own delays are derated
# by 10% each way instead of 5%.
set_timing_derate -early 0.9 -cell_delay [get_lib_cells */fakeram_*]
set_timing_derate -late 1.1 -cell_delay [get_lib_cells */fakeram_*]

# Drivers and loads outside the slice
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Budgets of each grade
# The top's share of the period scales with the grade, and the wire and
# buffers between the die edge and the slice pins do not.
set budget [dict get {
  1125 {request 500 result 500 broadcast 350 conflict 550 reset 400}
  1250 {request 465 result 460 broadcast 350 conflict 450 reset 400}
} $grade]

# Hold budgets of each grade
# Each is the earliest that the top gives the group at the fast corner in flat
# timing, less 15 ps, counted from the mean clock arrival like the setup
# budgets. Requests come one buffer from the top's own ports, whose budget
# counts from the top's earlier clock, so theirs is negative. A negative result
# budget means the top needs the results held past the slice's clock.
set hold_budget [dict get {
  1125 {request -20 result -5 line_data 45 pivot_data 50 broadcast_control 65 tag 75 conflict 15 reset 70 scan_in 35 scan_out 40}
  1250 {request -20 result 0 line_data 45 pivot_data 60 broadcast_control 60 tag 70 conflict 25 reset 45 scan_in 25 scan_out 40}
} $grade]
set broadcast_control [get_ports {bc_line_addr* bc_line_mem* bc_line_we bc_pivot_index* bc_pivot_we}]

# Lookup request and result
set_input_delay {*}$outside -max [dict get $budget request] [get_ports req_*]
set_input_delay {*}$outside -min [dict get $hold_budget request] [get_ports req_*]
set_output_delay {*}$outside -max [dict get $budget result] [get_ports rsp_*]
set_output_delay {*}$outside -min [dict get $hold_budget result] [get_ports rsp_*]

# Broadcast writes and interlock
set_input_delay {*}$outside -max [dict get $budget broadcast] [get_ports {bc_* hz_tag*}]
set_input_delay {*}$outside -min [dict get $hold_budget line_data] [get_ports bc_line_data*]
set_input_delay {*}$outside -min [dict get $hold_budget pivot_data] [get_ports bc_pivot_data*]
set_input_delay {*}$outside -min [dict get $hold_budget broadcast_control] $broadcast_control
set_input_delay {*}$outside -min [dict get $hold_budget tag] [get_ports hz_tag*]
set_output_delay {*}$outside -max [dict get $budget conflict] [get_ports hz_conflict]
set_output_delay {*}$outside -min [dict get $hold_budget conflict] [get_ports hz_conflict]

# Reset from the top's first stage
set_input_delay {*}$outside -max [dict get $budget reset] [get_ports rst_n]
set_input_delay {*}$outside -min [dict get $hold_budget reset] [get_ports rst_n]

# Scan
set_input_delay {*}$outside -max [expr {0.3 * $period}] [get_ports scan_in*]
set_input_delay {*}$outside -min [dict get $hold_budget scan_in] [get_ports scan_in*]
set_output_delay {*}$outside -max [expr {0.3 * $period}] [get_ports scan_out*]
set_output_delay {*}$outside -min [dict get $hold_budget scan_out] [get_ports scan_out*]
