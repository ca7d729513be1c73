# Picture of a routed level for the README (doc/*_layout.png)
source $::env(FLOW_DIR)/common.tcl

read_physical_libraries
if {[info exists ::env(SLICE_LEF)]} { read_lef $::env(SLICE_LEF) }
read_def $build_dir/final.def

# The supply straps would cover the signal routing at this size.
save_image -width 900 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE_FILE)
