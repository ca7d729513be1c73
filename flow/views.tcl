# Abstract and timing views of a level, one timing corner per session
source $::env(FLOW_DIR)/common.tcl

set stage $::env(STAGE)
set view_corner $::env(VIEW_CORNER)
set design $::env(DESIGN)
set view_dir $build_dir/abstract
file mkdir $view_dir

read_timing_libraries $view_corner

# Hardened blocks inside the level, at the same corner
if {[info exists ::env(BLOCK_LIB_$view_corner)]} {
  read_liberty $::env(BLOCK_LIB_$view_corner)
}
read_db $build_dir/$stage.odb

# Constraints
# The SDC has no driving cell on the inputs, because the timing model would
# count it into every arc from a port.
if {$stage ne "place"} { set ::clock_tree_built 1 }
  read_constraints $::env(VIEW_SDC)

  # Parasitics
  # The model is timed on parasitics read back from a SPEF file, as flat timing
  # and the sign-off read them. Timed straight after extraction, the same layout
  # put the slice's registers 50 ps earlier at SS, with about half the load on
  # the clock nets. The slow session's file also serves flat timing.
  set_wire_values
  set spef [expr {$view_corner eq "SS" ? "$build_dir/$stage.spef" : "$view_dir/${stage}_$view_corner.spef"}]
  if {$stage eq "place"} {
    estimate_parasitics -placement -spef_file $spef
  } else {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
}
read_spef $spef

# Timing model
set library_name $design[dict get {SS "" FF _fast TT _typical} $view_corner]
set library_file $view_dir/$library_name.lib
write_timing_model -library_name $library_name -cell_name $design $library_file

# Clock insertion
# The model's clock tree paths give the earliest and the latest clock sink,
# the SRAMs included, and the top's tree balances its own registers against
# them. Both are moved to the mean arrival at the slice's registers, keeping
# their rise with the input slew, so the top clocks its registers with the
# slice's.
if {$stage ne "place"} {
  set insertion [mean_clock_arrival clk]
  set text [read_text $library_file]
  set earliest [tree_path_insertion $text min_clock_tree_path 0]
  set latest [tree_path_insertion $text max_clock_tree_path 0]
  set text [shift_tree_path $text min_clock_tree_path [expr {$insertion - $earliest}]]
  set text [shift_tree_path $text max_clock_tree_path [expr {$insertion - $latest}]]
  write_text $library_file $text
  puts [format "Views: %s clk insertion %.1f ps, the registers' mean (the model gave %.1f to %.1f ps)" \
    $view_corner $insertion $earliest $latest]
}

# Abstract
if {$view_corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}
