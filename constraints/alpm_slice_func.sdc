# alpm_slice, functional mode (ps, fF)

# Core clock
set period 888.9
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

# Lookup request and result
set_input_delay {*}$outside -max 500 [get_ports req_*]
set_input_delay {*}$outside -min 0 [get_ports req_*]
set_output_delay {*}$outside -max 500 [get_ports rsp_*]
set_output_delay {*}$outside -min 0 [get_ports rsp_*]

# Broadcast writes and interlock
set_input_delay {*}$outside -max 350 [get_ports {bc_* hz_tag*}]
set_input_delay {*}$outside -min 0 [get_ports {bc_* hz_tag*}]
set_output_delay {*}$outside -max 550 [get_ports hz_conflict]
set_output_delay {*}$outside -min 0 [get_ports hz_conflict]

# Reset from the top's first stage
set_input_delay {*}$outside -max 400 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Scan
set_input_delay {*}$outside -max [expr {0.3 * $period}] [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max [expr {0.3 * $period}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
