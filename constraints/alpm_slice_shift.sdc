# alpm_slice, scan shift mode (ps, fF)

# Core clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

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

# Every port gets 30% of the shift period, counted from the mean clock arrival.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs [get_ports {req_* bc_* hz_tag* rst_n scan_en scan_in*}]
set outputs [all_outputs]

# Hold budgets of each grade
# As in functional mode, from flat timing at the fast corner less 15 ps. The
# top drives the data ports alike in both modes. The scan ports see the same
# chain links in both, and scan_en is timed in this mode only.
set grade $::env(ALPM_GRADE)
set hold_budget [dict get {
  1125 {request -20 result -5 line_data 45 pivot_data 50 broadcast_control 65 tag 75 conflict 15 reset 70 scan_in 35 scan_en 55 scan_out 40}
  1250 {request -20 result 0 line_data 45 pivot_data 60 broadcast_control 60 tag 70 conflict 25 reset 45 scan_in 25 scan_en 55 scan_out 40}
} $grade]

# Data ports, chains and the scan enable
# scan_en is left free, so shift, capture and the enable's own transitions are
# all timed against the shift clock.
set_input_delay {*}$outside -max 3000 $inputs
set_output_delay {*}$outside -max 3000 $outputs
set_input_delay {*}$outside -min [dict get $hold_budget request] [get_ports req_*]
set_input_delay {*}$outside -min [dict get $hold_budget line_data] [get_ports bc_line_data*]
set_input_delay {*}$outside -min [dict get $hold_budget pivot_data] [get_ports bc_pivot_data*]
set_input_delay {*}$outside -min [dict get $hold_budget broadcast_control] \
  [get_ports {bc_line_addr* bc_line_mem* bc_line_we bc_pivot_index* bc_pivot_we}]
set_input_delay {*}$outside -min [dict get $hold_budget tag] [get_ports hz_tag*]
set_input_delay {*}$outside -min [dict get $hold_budget reset] [get_ports rst_n]
set_input_delay {*}$outside -min [dict get $hold_budget scan_in] [get_ports scan_in*]
set_input_delay {*}$outside -min [dict get $hold_budget scan_en] [get_ports scan_en]
set_output_delay {*}$outside -min [dict get $hold_budget result] [get_ports rsp_*]
set_output_delay {*}$outside -min [dict get $hold_budget conflict] [get_ports hz_conflict]
set_output_delay {*}$outside -min [dict get $hold_budget scan_out] [get_ports scan_out*]
