# Hold slack of every endpoint at FF, in one of the sessions that the hold margins must agree with
source $::env(FLOW_DIR)/common.tcl

set session $::env(SESSION)
set level_dir $::env(LEVEL_DIR)
set output $::env(OUTPUT)
set_cmd_units -time ps

# Layout and parasitics
# tree: the clock tree stage's database, on placement estimates as that stage times it
# estimate: the global route stage's database, timed on its routes as that stage times it
# route: the detailed route stage's database, extracted likewise
# routed: the final database, extracted and read back through a SPEF file
# flat: the top and four slices linked flat, as flat timing reads them
switch $session {
  tree - estimate - route - routed {
    read_db $level_dir/[dict get {tree cts estimate global_route route route routed final} $session].odb
    read_corner_libraries {SS FF}
    if {[info exists ::env(SLICE_LIB)]} {
      read_liberty -corner SS $::env(SLICE_LIB)
      read_liberty -corner FF $::env(SLICE_FAST_LIB)
    }
    set_wire_values
    set ::clock_tree_built 1
    if {$session eq "tree"} {
      set_wire_rc -clock -layer M5
      estimate_parasitics -placement
      read_sdc $::env(SDC)
      estimate_parasitics -placement
    } elseif {$session eq "estimate"} {
      read_sdc $::env(SDC)
      estimate_parasitics -global_routing
    } else {
      set spef [file rootname $output].spef
      extract_parasitics -ext_model_file $platform/rcx_patterns.rules
      write_spef $spef
      read_spef $spef
      read_sdc $::env(SDC)
      # Output loads of the SDC are timed only once the parasitics are read again.
      read_spef $spef
      file delete $spef
    }
    set scene_option {-scenes FF}
  }
  flat {
    read_physical_libraries
    read_timing_libraries FF
    read_verilog $::env(TOP_NETLIST)
    read_verilog $::env(SLICE_NETLIST)
    link_design -hier alpm
    read_spef $::env(TOP_SPEF)
    foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
      read_spef -path $slice $::env(SLICE_SPEF)
    }
    set ::clock_tree_built 1
    read_sdc $::env(SDC)
    read_spef $::env(TOP_SPEF)
    set scene_option {}
  }
  default { error "unknown session $session" }
}

# Kinds of endpoint and startpoint
proc pin_kind {pin} {
  if {[$pin is_top_level_port]} { return port }
  set cell [get_property [$pin instance] ref_name]
  switch -glob $cell {
    fakeram_*  { return sram }
    alpm_slice { return slice }
    ICG*       { return gate }
    DFF* - SDFH* - ASYNC_DFF* { return "register_[get_property $pin lib_pin_name]" }
    default    { return cell }
  }
}

set channel [open $output w]
set paths [find_timing_paths -path_delay min {*}$scene_option -group_path_count 1000000 -endpoint_path_count 1]
foreach path $paths {
  set end [get_property $path endpoint]
  set start [get_property $path startpoint]
  puts $channel [join [list end [get_full_name $end] [format %.2f [sta::time_sta_ui [$path slack]]] [pin_kind $end] \
    [get_full_name $start] [pin_kind $start]] \t]
}
puts "Spreads: [llength $paths] hold endpoints of the $session session"

# Endpoints fed by the slices' outputs, by their worst path from them
if {$session eq "flat" || [info exists ::env(SLICE_LIB)]} {
  set outputs [get_pins -quiet [lmap slice {u_slice0 u_slice1 u_slice2 u_slice3} { format %s/* $slice }] \
    -filter "direction == output"]
  foreach path [find_timing_paths -path_delay min {*}$scene_option -through $outputs -group_path_count 1000000 \
                  -endpoint_path_count 1] {
    puts $channel [join [list from_slice [get_full_name [get_property $path endpoint]] \
      [format %.2f [sta::time_sta_ui [$path slack]]]] \t]
  }
}

# Port cells of a slice
# A slice port is no endpoint in the flat session. Its slack there is that of
# the port buffer's pin inside each copy, so the slice's own session lists
# those pins for the flat one.
if {$session ne "flat" && ![info exists ::env(SLICE_LIB)]} {
  foreach port [get_ports -filter "direction != inout"] {
    set direction [get_property $port direction]
    foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $port]] {
      if {$direction eq "input" && [get_property $pin direction] eq "input" ||
          $direction eq "output" && [get_property $pin direction] eq "output"} {
        puts $channel [join [list port [get_full_name $port] [get_full_name $pin]] \t]
      }
    }
  }
}
if {$session eq "flat" && [info exists ::env(SLICE_PORTS)]} {
  set ports [open $::env(SLICE_PORTS)]
  while {[gets $ports line] >= 0} {
    lassign [split $line \t] type port pin
    if {$type ne "port"} continue
    foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
      set leaf [get_pins -quiet $slice/$pin]
      if {[llength $leaf] != 1} { error "flat: no pin $slice/$pin for port $port" }
      puts $channel [join [list through $slice/$port [format %.2f [get_property $leaf slack_min]]] \t]
    }
  }
  close $ports
}
close $channel
