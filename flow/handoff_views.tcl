# Abstract and timing view of a routed level with hardened blocks, one corner a session
source $::env(FLOW_DIR)/common.tcl

set view_corner $::env(VIEW_CORNER)
set out_dir $::env(LEVEL_DIR)

read_timing_libraries $view_corner
read_liberty $::env(BLOCK_LIB)
read_db $build_dir/final.odb
set design [[ord::get_db_block] getName]

# Constraints and parasitics
# The hand-off SDC without its driving cells, since the timing model would
# count the driver into every arc from a port. The parasitics are the hand-off
# SPEF, read after the constraints so that the port loads are timed.
read_constraints $::env(VIEW_SDC)
read_spef $::env(SPEF)

set library_name $design[dict get {SS "" FF _fast TT _typical} $view_corner]
write_timing_model -library_name $library_name -cell_name $design $out_dir/$library_name.lib

if {$view_corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
}
