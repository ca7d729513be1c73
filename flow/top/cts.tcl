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
set_dont_use $dont_use_cells
read_constraints $::env(SDC)
set_wire_values

# Clock wires
# The trunks are routed high, so they are estimated with M5's resistance
# rather than the platform's figure for clocks, which is more than twice as high.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# SRAM clock pins
# The seven SRAMs leave the clock net while the tree is built, since the
# builder would put them on a macro branch of their own with the slices.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set sram_clock_pins {}
foreach sram [find_macros] {
  if {[[$sram getMaster] getName] eq "alpm_slice"} continue
  set pin [$sram findITerm clk]
  if {[$pin getNet] ne $clock_net} { error "[$sram getName]/clk is not on [$clock_net getName]" }
  $pin disconnect
  lappend sram_clock_pins $pin
}

# Trees
# clk runs from the south-edge port to the four slice clock pins and the
# top's own sinks. The builder balances the top's registers against the
# slices' insertion delay, which their timing model gives as the clock tree
# path of the clk pin. apb_pclk gets a tree of its own.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -max_skew 25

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

# Arrivals after the tree
set ::clock_tree_built 1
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
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_stage cts
write_verilog $build_dir/cts.v
estimate_parasitics -placement -spef_file $build_dir/cts.spef
report_stage cts
set stage cts
source $::env(FLOW_DIR)/top/clock_report.tcl
