# Top clock trees
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/reports.tcl

read_db $build_dir/place.odb
read_corner_libraries {SS FF}

# Slices aimed early
# The tree is planned on estimated wires, which put the top's registers about
# 60 ps and the slices' clock pins 38 to 49 ps later at SS than the routed
# tree. The tree is therefore built against copies of the slice's views whose
# clock insertion is 30 ps longer (19 ps at FF), so the slices' pins come out
# early, and the balance stage after routing delays each pin to its measured
# target. These copies serve the tree alone.
set early_views $build_dir/cts_views
file mkdir $early_views
foreach {library_corner file bias} [list SS $::env(SLICE_LIB) 30.0 FF $::env(SLICE_FAST_LIB) 19.0] {
  set text [read_text $file]
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set text [shift_tree_path $text $type $bias]
  }
  write_text $early_views/[file tail $file] $text
  read_liberty -corner $library_corner $early_views/[file tail $file]
}
set_dont_use $top_dont_use_cells
read_constraints $::env(SDC)
set_wire_values

# Clock wires
# The trunks are routed high, so they are estimated with M5's resistance
# rather than the platform's figure for clocks, which is more than twice as high.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# SRAM and slice clock pins
# The seven SRAMs leave the clock net while the tree is built, since the
# builder would put them on a macro branch of their own with the slices. The
# slices leave it too and get a trunk of their own once the register tree
# stands. Left on the net, they hung four and five buffers deep on branches
# that crossed the centre twice, and their pins were clocked about 200 ps
# after the port at this stage, which every register then had to match.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set sram_clock_pins {}
set slice_clock_pins {}
foreach macro [find_macros] {
  set pin [$macro findITerm clk]
  if {[$pin getNet] ne $clock_net} { error "[$macro getName]/clk is not on [$clock_net getName]" }
  $pin disconnect
  if {[[$macro getMaster] getName] eq "alpm_slice"} {
    lappend slice_clock_pins $pin
  } else {
    lappend sram_clock_pins $pin
  }
}

# Trees
# The builder takes the top's own sinks on clk, from the south-edge port.
# apb_pclk gets a tree of its own.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -max_skew 25
set register_root [lindex [lmap iterm [$clock_net getITerms] { expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]} }] 0]
set ::clock_tree_built 1
estimate_parasitics -placement

# SRAMs on the register tree
# Each SRAM clock pin gets a leaf buffer of its own beside the pin, fed from
# the same net as the leaf buffer nearest to it, so it is clocked with that
# leaf's registers. Hung on a register leaf net directly, two SRAMs loaded one
# BUFx8 with 30 um of wire, and its registers saw a 91 ps clock slew at TT.
# Only buffers on the ungated part of the tree qualify: the SRAMs take clk
# itself, and a leaf behind a clock gate would gate them.
set ungated [list $clock_net]
set buffers {}
for {set i 0} {$i < [llength $ungated]} {incr i} {
  foreach iterm [[lindex $ungated $i] getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
    lappend buffers $inst
    lappend ungated [[$inst findITerm Y] getNet]
  }
}
set leaf_buffers {}
foreach inst $buffers {
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
      dict set leaf_buffers [$inst getName] $inst
      break
    }
  }
}
foreach pin $sram_clock_pins {
  lassign [$pin getAvgXY] ok pin_x pin_y
  set best {}
  dict for {name inst} $leaf_buffers {
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {![llength $best] || $distance < [lindex $best 0]} { set best [list $distance $inst] }
  }
  set leaf [lindex $best 1]
  set name [[$pin getInst] getName]_clock
  set buffer [odb::dbInst_create $block [$leaf getMaster] ${name}_buffer]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "Clock: %s/clk beside its own %s, fed with %s" [[$pin getInst] getName] \
    [[$leaf getMaster] getName] [$leaf getName]]
}
global_connect
detailed_placement

# Trunk to the centre
# The port is on the south edge and the slices' pins face each other across
# the channel of each column, about 150 um west and east of the die centre. A
# root buffer beside the port drives straight north to a buffer at the die
# centre on the channels' level. That buffer feeds the builder's root, moved
# beside it, and one driver at the inner end of each column's channel, which
# clocks the column's two slices. The slices and the top's registers thus
# share the trunk to the centre, and paths between them lose derate only on
# what lies after it.
proc add_clock_buffer {name master x y input_net} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_buffer]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set pin_ys {}
set slice_columns {}
foreach pin $slice_clock_pins {
  lassign [$pin getAvgXY] ok x y
  lappend pin_ys [expr {$y / double($dbu)}]
  set box [[$pin getInst] getBBox]
  set side [expr {$x / double($dbu) < $centre_x ? "west" : "east"}]
  set inner_x [expr {($side eq "west" ? [$box xMax] + 1.0 * $dbu : [$box xMin] - 3.0 * $dbu) / double($dbu)}]
  dict lappend slice_columns $side [list $pin $inner_x]
}
set channel_y [expr {[tcl::mathop::+ {*}$pin_ys] / [llength $pin_ys]}]
set port_box [[$block findBTerm clk] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]

set trunk_root [add_clock_buffer clk_trunk_root BUFx16f_ASAP7_75t_L $port_x [expr {$port_y + 3.0}] $clock_net]
set trunk_centre [add_clock_buffer clk_trunk_centre BUFx16f_ASAP7_75t_L $centre_x $channel_y \
  [[$trunk_root findITerm Y] getNet]]
set centre_net [[$trunk_centre findITerm Y] getNet]
[$register_root findITerm A] disconnect
[$register_root findITerm A] connect $centre_net
$register_root setLocation [expr {round(($centre_x + 3.0) * $dbu)}] [expr {round($channel_y * $dbu)}]
dict for {side column} $slice_columns {
  set inner_x [lindex $column 0 1]
  set driver [add_clock_buffer clk_slice_$side BUFx12f_ASAP7_75t_L $inner_x $channel_y $centre_net]
  foreach entry $column {
    [lindex $entry 0] connect [[$driver findITerm Y] getNet]
  }
  puts [format "Clock: %s slices driven from (%.1f %.1f), trunk centre at (%.1f %.1f)" $side $inner_x $channel_y \
    $centre_x $channel_y]
}
global_connect
detailed_placement
estimate_parasitics -placement

# Register tree against the slices
# The top's registers must meet the slices' registers, whose arrival is the pin
# plus the early view's insertion. The builder's root takes a chain of buffers
# at its input, each sized for the smallest remaining gap at SS, while another
# link brings the two closer.
proc slice_register_arrival {corner} {
  global slice_clock_pins early_views
  set library [read_text $early_views/[file tail [expr {$corner eq "SS" ? $::env(SLICE_LIB) : $::env(SLICE_FAST_LIB)}]]]
  set times {}
  foreach pin $slice_clock_pins {
    set name [[$pin getInst] getName]/clk
    set slew [get_property [get_pins $name] actual_rise_transition_max]
    with_output_to_variable text { report_arrival -scene $corner -digits 3 [get_pins $name] }
    regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late
    lappend times [expr {($early + $late) / 2 + [tree_path_insertion $library max_clock_tree_path $slew]}]
  }
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

proc remove_delay_buffer {buffer} {
  set block [ord::get_db_block]
  set inst [$block findInst [get_full_name $buffer]]
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $input_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
}

set root_input [get_pins [$register_root getName]/A]
lassign [$register_root getLocation] root_x root_y
set root_location [list [expr {$root_x / double($dbu)}] [expr {$root_y / double($dbu)}]]
# The trunk's long wires come out faster routed than placed: on the 800 ps
# layout the slices' pins arrived 42 ps and the top's registers 26 ps earlier
# at SS after routing than here. The chain therefore stops 30 ps short of the
# early views' target, which leaves the slices a few ps early after routing
# for the balance stage, without slowing their drivers.
set trunk_allowance 30.0
set gap [expr {[slice_register_arrival SS] - $trunk_allowance - [mean_clock_arrival clk SS]}]
puts [format "Clock: top registers %.1f ps ahead of their target at SS without a delay chain" $gap]
set chain 0
while {$gap > 0 && $chain < 12} {
  set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $root_input -location $root_location \
    -buffer_name clk_register_delay_[expr {$chain + 1}] -net_name clk_register_delay_[expr {$chain + 1}]]
  estimate_parasitics -placement
  set best {}
  foreach master {BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L} {
    replace_cell $buffer $master
    set error [expr {[slice_register_arrival SS] - $trunk_allowance - [mean_clock_arrival clk SS]}]
    if {![llength $best] || abs($error) < abs([lindex $best 0])} { set best [list $error $master] }
  }
  if {abs([lindex $best 0]) >= abs($gap)} {
    remove_delay_buffer $buffer
    estimate_parasitics -placement
    break
  }
  replace_cell $buffer [lindex $best 1]
  set gap [lindex $best 0]
  incr chain
}
puts [format "Clock: %d delay buffers at the register tree's root, top registers %.1f ps ahead of their target at SS" \
  $chain $gap]
detailed_placement

# Arrivals after the tree
estimate_parasitics -placement
foreach pin $sram_clock_pins {
  set name [[$pin getInst] getName]/clk
  puts [format "Clock: %s at %.1f ps at SS, registers' mean %.1f ps" $name \
          [get_property [get_pins $name] arrival_max_rise] [mean_clock_arrival clk SS]]
}

# Port budgets against the built tree
read_constraints $::env(SDC)
estimate_parasitics -placement

# Timing repair
# Setup is repaired to 25 ps, so that the top keeps the 20 ps that it must
# have at SS in flat timing too. With 10 ps, the clock-gate enable from
# upd_valid ended at 19 ps on a rebuilt 1.25 GHz top.
repair_timing -setup -setup_margin 25
# A port that the setup repair left without its buffer gets one again.
mend_port_buffers BUFx4_ASAP7_75t_R
repair_hold 10
detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_stage cts
write_verilog $build_dir/cts.v
estimate_parasitics -placement -spef_file $build_dir/cts.spef
report_stage cts
set stage cts
source $::env(FLOW_DIR)/top/clock_report.tcl
