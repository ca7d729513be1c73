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

# Data ports, chains and the scan enable
# scan_en is left free, so shift, capture and the enable's own transitions are
# all timed against the shift clock.
set_input_delay {*}$outside -max 3000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 3000 $outputs
set_output_delay {*}$outside -min 0 $outputs
