# Top clock balance on the routed database
# The tree aimed the slices' clock pins early. Here each pin gets a short chain
# of buffers beside the leaf buffer that drives it, chosen on extracted
# parasitics so that the slice's registers (pin arrival plus the view's clock
# insertion) meet the top's registers' mean arrival at SS and FF alike.
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/eco.tcl

read_db $build_dir/route.odb
read_corner_libraries {SS FF}
read_liberty -corner SS $::env(SLICE_LIB)
read_liberty -corner FF $::env(SLICE_FAST_LIB)
set_dont_use $top_dont_use_cells
set_wire_values

extract_for_timing $build_dir/route.spef
set ::clock_tree_built 1
read_constraints $::env(SDC)
read_spef $build_dir/route.spef

set block [ord::get_db_block]
set slices {u_slice0 u_slice1 u_slice2 u_slice3}
set corners {SS FF}
set slice_views [dict create SS [read_text $::env(SLICE_LIB)] FF [read_text $::env(SLICE_FAST_LIB)]]

# Balance errors
# A slice's error is its registers' mean arrival, the pin's arrival midway
# between early and late plus the view's insertion at the pin's slew, less the
# top registers' mean. Positive is late.
proc pin_arrival {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { error "balance: no arrival at [get_full_name $pin]" }
  expr {($early + $late) / 2}
}

# The top's mean is taken once a layout, since the chains barely move it.
proc measure_top {} {
  global corners top_mean
  foreach corner $corners {
    dict set top_mean $corner [mean_clock_arrival clk $corner]
  }
}

proc slice_errors {slice} {
  global corners slice_views top_mean
  set pin [get_pins $slice/clk]
  set slew [get_property $pin actual_rise_transition_max]
  set errors {}
  foreach corner $corners {
    set insertion [tree_path_insertion [dict get $slice_views $corner] max_clock_tree_path $slew]
    lappend errors [expr {[pin_arrival $pin $corner] + $insertion - [dict get $top_mean $corner]}]
  }
  return $errors
}

proc worst_error {errors} { tcl::mathfunc::max {*}[lmap error $errors { expr {abs($error)} }] }

proc group_error {slices} {
  tcl::mathfunc::max {*}[lmap slice $slices { worst_error [slice_errors $slice] }]
}

proc report_errors {label} {
  global slices
  foreach slice $slices {
    puts [format "Balance: %-6s %s  SS %6.1f ps  FF %6.1f ps" $label $slice {*}[slice_errors $slice]]
  }
}

measure_top
report_errors before

# Chains
# Each slice tries no buffer, one and two, of every size and threshold
# voltage below, and keeps the chain with the smallest error over both
# corners. Buffers of one size share a footprint across the voltages.
set sizes {BUFx2 BUFx3 BUFx4 BUFx5}
set masters {}
foreach size $sizes {
  foreach vt $vt_list {
    lappend masters ${size}_ASAP7_75t_[dict get $vt_suffix $vt]
  }
}

proc remove_chain_buffer {buffer} {
  set block [ord::get_db_block]
  set input_net [[$buffer findITerm A] getNet]
  set output_net [[$buffer findITerm Y] getNet]
  if {[llength [$output_net getBTerms]]} {
    error "[$buffer getName] drives a port, and removing its net would remove the port"
  }
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] eq $buffer} continue
    $iterm disconnect
    $iterm connect $input_net
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output_net
}

set fillers {}
foreach vt $vt_list {
  set suffix [dict get $vt_suffix $vt]
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$suffix
  }
}
remove_fillers
global_route -start_incremental

# The leaf buffer that drives slices' pins alone may change its size too,
# which gives finer steps than a buffer more or less. It is chosen with the
# first slice on it, for the worst error of all its slices.
set driver_masters {}
foreach size {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f} {
  foreach vt $vt_list {
    lappend driver_masters ${size}_ASAP7_75t_[dict get $vt_suffix $vt]
  }
}

set decided {}
foreach slice $slices {
  set pin [get_pins $slice/clk]
  set pin_net [[[$block findInst $slice] findITerm clk] getNet]
  set driver_inst ""
  set group {}
  set others 0
  foreach iterm [$pin_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver_inst [$iterm getInst]
    } elseif {[[[$iterm getInst] getMaster] getName] eq "alpm_slice"} {
      lappend group [[$iterm getInst] getName]
    } else {
      incr others
    }
  }
  if {$driver_inst eq ""} { error "balance: nothing drives $slice/clk" }
  set driver [get_cells [$driver_inst getName]]
  set original [[$driver_inst getMaster] getName]
  set own [expr {!$others && [string match BUF* $original] && ![dict exists $decided [$driver_inst getName]]}]
  set driver_options [expr {$own ? $driver_masters : [list $original]}]
  dict set decided [$driver_inst getName] 1
  lassign [$driver_inst getLocation] x y
  set location [list [$block dbuToMicrons $x] [$block dbuToMicrons $y]]

  set judged [expr {$own ? $group : [list $slice]}]
  set best [list [group_error $judged] $original {}]
  foreach option $driver_options {
    replace_cell $driver $option
    set error [group_error $judged]
    if {$error < [lindex $best 0]} { set best [list $error $option {}] }
  }
  set first [insert_buffer -buffer_cell [lindex $masters 0] -load_pins $pin -location $location \
    -buffer_name ${slice}_clock_delay_1 -net_name ${slice}_clock_delay_1]
  foreach option $driver_options {
    replace_cell $driver $option
    foreach master $masters {
      replace_cell $first $master
      set error [group_error $judged]
      if {$error < [lindex $best 0]} { set best [list $error $option [list $master]] }
    }
  }
  set second [insert_buffer -buffer_cell [lindex $masters 0] -load_pins $pin -location $location \
    -buffer_name ${slice}_clock_delay_2 -net_name ${slice}_clock_delay_2]
  foreach option $driver_options {
    replace_cell $driver $option
    foreach master $masters {
      replace_cell $first $master
      foreach other $masters {
        replace_cell $second $other
        set error [group_error $judged]
        if {$error < [lindex $best 0]} { set best [list $error $option [list $master $other]] }
      }
    }
  }

  lassign $best error option chain
  set buffers [list [$block findInst [get_full_name $first]] [$block findInst [get_full_name $second]]]
  foreach buffer [lreverse [lrange $buffers [llength $chain] end]] {
    remove_chain_buffer $buffer
  }
  set buffers [lrange $buffers 0 [expr {[llength $chain] - 1}]]
  foreach buffer $buffers master $chain {
    replace_cell [get_cells [$buffer getName]] $master
  }
  replace_cell $driver $option
  set changed $buffers
  if {$option ne $original} { lappend changed $driver_inst }
  puts [format "Balance: %s gets %s, its driver %s %s, %.1f ps at worst by estimate" $slice \
    [expr {[llength $chain] ? [join $chain " and "] : "no buffer"}] [$driver_inst getName] \
    [expr {$option eq $original ? "stays $original" : "goes from $original to $option"}] $error]
  dict set resized $slice $changed
  dict set trimmed $slice [concat $buffers [expr {$own ? [list $driver_inst] : {}}]]
  dict set trim_group $slice $judged
}

# Hold buffers that no path needs
# The clock tree stage repaired hold while the slices were aimed early, and
# global routing kept a 10 ps margin over estimated wires. With the tree
# balanced and the wires extracted, a hold buffer goes where the hold slack at
# its output, less its own late delay at SS, still leaves a 2 ps guard at every
# corner. Those with the most slack go first, and each removal is timed before
# the next, so a chain loses only the links its path can spare.
proc hold_slack_through {pin} {
  set path [lindex [find_timing_paths -through $pin -path_delay min -group_path_count 1] 0]
  expr {$path eq "" ? 1e6 : [sta::time_sta_ui [$path slack]]}
}

set candidates {}
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} continue
  # A hold buffer at an output port stays: the port hangs on its net.
  if {[llength [[[$inst findITerm Y] getNet] getBTerms]]} continue
  lappend candidates [list [hold_slack_through [get_pins [$inst getName]/Y]] [$inst getName]]
}
set hold_merged_nets {}
set hold_removed 0
foreach candidate [lsort -real -decreasing -index 0 $candidates] {
  set name [lindex $candidate 1]
  set inst [$block findInst $name]
  set delay [expr {[get_property [get_pins $name/Y] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
  if {[hold_slack_through [get_pins $name/Y]] - $delay < 2.0} continue
  lappend hold_merged_nets [[[$inst findITerm A] getNet] getName]
  remove_chain_buffer $inst
  incr hold_removed
}
puts "Balance: $hold_removed of [llength $candidates] hold buffers removed"

# Legal places and routes for the chains
# Every other cell stays where it is, and only the nets of the chains are
# routed again.
set new_cells [lsort -unique [concat {*}[dict values $resized]]]
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set touched {}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend touched $net }
  }
}
foreach name [lsort -unique $hold_merged_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL"} { lappend touched $net }
}
foreach net [lsort -unique $touched] {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "Balance: [llength $new_cells] buffers placed or resized, [llength [lsort -unique $touched]] nets routed again"
global_route -end_incremental
set_thread_count 8
detailed_route -output_drc $build_dir/reports/balance_drc.rpt -verbose 1
set_thread_count 4
filler_placement $fillers
global_connect
check_placement -verbose

# Threshold voltage trim
# On the routed chains each buffer and the slice's own leaf buffer may still
# change their threshold voltage, which keeps the footprint and the wires.
extract_for_timing $build_dir/balance.spef
measure_top
report_errors routed
foreach slice $slices {
  foreach buffer [dict get $trimmed $slice] {
    set cell [get_cells [$buffer getName]]
    regsub {_ASAP7_75t_.*} [[$buffer getMaster] getName] {} size
    set best [list [group_error [dict get $trim_group $slice]] [[$buffer getMaster] getName]]
    foreach vt $vt_list {
      set master ${size}_ASAP7_75t_[dict get $vt_suffix $vt]
      replace_cell $cell $master
      set error [group_error [dict get $trim_group $slice]]
      if {$error < [lindex $best 0]} { set best [list $error $master] }
    }
    replace_cell $cell [lindex $best 1]
  }
}
report_errors after

write_stage balance
