# Stand-alone SDC of one mode, resolved on the hand-off netlist and parasitics
set design $::env(DESIGN)
set level_dir $::env(LEVEL_DIR)
set out_file $::env(OUT_SDC)

# Libraries at every corner of the hand-off views
# The port budgets then hang on the register nearest the mean clock arrival at
# all three corners at once, so one SDC serves each Liberty view.
set view_corners {SS FF TT}
define_corners {*}$view_corners
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach corner $view_corners {
  foreach vt $::env(FLOW_VT) {
    foreach pattern [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                         OA_${vt}_${corner}_nldm_211120.lib.gz SEQ_${vt}_${corner}_nldm_220123.lib \
                         SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
      read_liberty -corner $corner $library_dir/asap7sc7p5t_$pattern
    }
  }
  foreach macro {fakeram_256x128 fakeram_256x64 fakeram_32x46} {
    read_liberty -corner $corner $library_dir/$macro.lib
  }
  if {[info exists ::env(BLOCK_LIB_$corner)]} {
    read_liberty -corner $corner $::env(BLOCK_LIB_$corner)
  }
}

# Every message from here on concerns the hand-off files or the constraints.
puts "Handoff SDC: reading the $design netlist, parasitics and $::env(SDC)"
read_verilog $level_dir/$design.v
link_design $design

# Parasitics for each corner by name, since a file read once reaches only the first
proc read_parasitics {} {
  foreach corner $::view_corners {
    read_spef -corner $corner $::level_dir/$::design.spef
  }
}
read_parasitics

# Constraints of the mode on the routed tree
set ::clock_tree_built 1
foreach file $::env(SDC) {
  read_sdc $file
}
read_parasitics
write_sdc -no_timestamp $out_file

# Driving cells without a library
# The writer names the slow library with each driving cell, which a session
# at another corner doesn't have. The cell name alone finds it at any corner.
# Derates on the SRAMs come once for each corner's library, and one is kept.
set channel [open $out_file]
set lines {}
foreach line [split [read $channel] \n] {
  regsub {^(set_driving_cell.*) -library \S+} $line {\1} line
  if {[string match "set_timing_derate *" $line] && $line in $lines} continue
  lappend lines $line
}
close $channel
set text [join $lines \n]
set channel [open $out_file w]
puts $channel "# $design, mode $::env(MODE), port delays resolved on the routed layout (ps, fF)"
puts -nonewline $channel $text
close $channel

# Nothing of the sign-off procedures may remain.
set leftovers [regexp -all -inline -line {^\s*source\s.*$|^.*\m(?:at_mean_arrival|mean_clock_arrival|clock_arrival)\M.*$} $text]
if {[llength $leftovers]} {
  puts "Error: $out_file still depends on the sign-off procedures:"
  puts [join $leftovers \n]
  exit 1
}
set referenced [regexp -all -line {^set_(?:input|output)_delay .*-reference_pin} $text]
puts "Handoff SDC: $out_file, $referenced port delays against a reference register"

# Mean clock arrival at the registers, which the port budgets count from
foreach clock [all_clocks] {
  foreach corner $view_corners {
    puts [format "Handoff SDC: %s arrives at the registers at %.1f ps on average at %s" \
      [get_name $clock] [mean_clock_arrival [get_name $clock] $corner] $corner]
  }
}

# Worst slack at each corner, for the clean-read check
set channel [open $::env(SLACK_FILE) w]
foreach corner $view_corners {
  foreach side {max min} {
    set path [lindex [find_timing_paths -path_delay $side -corner $corner] 0]
    puts $channel [format "%s %s %.2f" $corner $side [sta::time_sta_ui [$path slack]]]
  }
}
close $channel
