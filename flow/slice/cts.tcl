# Slice clock tree
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/reports.tcl
source $::env(FLOW_DIR)/scan.tcl
source $::env(FLOW_DIR)/scan_order.tcl

read_db $build_dir/place.odb
read_corner_libraries {SS FF}
set_dont_use $dont_use_cells
read_constraints $::env(SDC)
set_wire_values

# Clock wires
# The tree is routed high, so it is estimated with M5's resistance rather than
# the platform's figure for clocks, which is more than twice as high.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# SRAM clock pins
# The SRAMs leave the clock net while the tree is built. The builder would put
# them on a macro branch of their own, clocked well ahead of the registers that
# feed them.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set sram_clock_pins {}
foreach sram [find_macros] {
  set pin [$sram findITerm clk]
  if {[$pin getNet] ne $clock_net} { error "[$sram getName]/clk is not on [$clock_net getName]" }
  $pin disconnect
  lappend sram_clock_pins $pin
}

# Tree
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -max_skew 25

# Each SRAM gets a strong buffer of its own in the row nearest its clock pin,
# fed from the net of the tree's root buffer. The pins sit at the north edge,
# far from most rows, and the estimated delay of that wire is about that of
# the tree's lower levels. Routed and extracted, the SRAMs come out some 70 ps
# ahead of the registers, which the setup slack allows.
# The point is kept 1 um inside the row's east end.
proc nearest_row_point {x y} {
  set block [ord::get_db_block]
  set best {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_x [expr {min(max($x, [$box xMin]), [$box xMax] - [$block micronsToDbu 1.0])}]
    set row_y [$box yMin]
    set distance [expr {abs($row_x - $x) + abs($row_y - $y)}]
    if {![llength $best] || $distance < [lindex $best 0]} { set best [list $distance $row_x $row_y] }
  }
  lrange $best 1 2
}

set root_buffer [[lindex [$clock_net getITerms] 0] getInst]
set sram_buffer_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]

# The SRAM buffers hang on a feed buffer of their own beside the root buffer,
# on the clock port's net. Straight on the root buffer's net, the wire up to
# the north edge loaded it with about 24 fF and put every register some 28 ps
# later at SS.
set feed [odb::dbInst_create $block $sram_buffer_master sram_clock_feed_buffer]
set feed_net [odb::dbNet_create $block sram_clock_feed]
$feed_net setSigType CLOCK
[$feed findITerm A] connect $clock_net
[$feed findITerm Y] connect $feed_net
$feed setLocation {*}[$root_buffer getLocation]
$feed setPlacementStatus PLACED

# A repeater halfway up splits the wire to the north edge, which left a
# 167 ps slew at the SRAM buffers.
set repeater [odb::dbInst_create $block $sram_buffer_master sram_clock_repeater]
set repeater_net [odb::dbNet_create $block sram_clock_repeated]
$repeater_net setSigType CLOCK
[$repeater findITerm A] connect $feed_net
[$repeater findITerm Y] connect $repeater_net
foreach pin $sram_clock_pins {
  set sram [$pin getInst]
  set name [$sram getName]_clock
  set buffer [odb::dbInst_create $block $sram_buffer_master ${name}_buffer]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $repeater_net
  [$buffer findITerm Y] connect $net
  $pin connect $net
  lassign [$pin getAvgXY] ok pin_x pin_y
  lassign [nearest_row_point $pin_x $pin_y] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
lassign [$feed getLocation] feed_x feed_y
lassign [$buffer getLocation] sram_x sram_y
lassign [nearest_row_point [expr {($feed_x + $sram_x) / 2}] [expr {($feed_y + $sram_y) / 2}]] x y
$repeater setLocation $x $y
$repeater setPlacementStatus PLACED
global_connect
detailed_placement

# SRAM clock arrivals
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

# Scan order by clock arrival
# Each scan flop's QN drives the next SI with no cell between, so a link into
# a register clocked later than its launch register fails hold at FF and
# took about 470 hold buffers. The chains keep their flops and ports and are
# stitched again leaf by leaf in falling clock arrival where that costs
# little wire. Clock-to-QN of 38 ps less the SI hold, the uncertainty and the
# hold margin leaves 10 ps per link, of which 8 are allowed. The late capture
# clock is judged with the SDC's derates of 0.95 and 1.05 outside the part
# of the tree that both registers share. A late link is priced as 30 um.
order_scan_chains 4 8.0 [expr {1.05 / 0.95 - 1}] [$block micronsToDbu 30]
estimate_parasitics -placement

# Timing repair
# Hold is left to global routing, where the estimates are closer to the
# routed wires. Repaired here, the SRAM inputs and the broadcast inputs took
# buffers that routing later made unneeded.
repair_timing -setup -setup_margin 10
# A port that the setup repair left without its buffer gets one again.
mend_port_buffers BUFx4_ASAP7_75t_R
detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_stage cts
report_stage cts

# Clock tree
set channel [open $build_dir/reports/cts_clock.rpt w]
foreach scene {SS FF} {
  foreach command [list [list report_clock_latency -corner $scene -digits 1] \
                        [list report_clock_skew -corner $scene -digits 1] \
                        [list report_clock_skew -hold -corner $scene -digits 1]] {
    tee -variable text -quiet $command
    puts $channel "$scene: $text"
  }
}
close $channel
