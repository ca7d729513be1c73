# Placed top against its floorplan targets
source $::env(FLOW_DIR)/common.tcl

read_physical_libraries
read_lef $::env(SLICE_LEF)
read_def $::env(DEF)
set block [ord::get_db_block]

set failures 0
proc result {ok name detail} {
  global failures
  puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
  if {!$ok} { incr failures }
}

proc microns {value} { [ord::get_db_block] dbuToMicrons $value }

# Layer and box of each wire segment of a routed net, vias left out
proc wire_shapes {wire} {
  set shapes {}
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} continue
    lappend shapes [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
  }
  return $shapes
}

proc overlaps {box x1 y1 x2 y2} {
  expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}
}

# Outline
set die [$block getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set ratio [expr {$die_width / $die_height}]
result [expr {abs($ratio / 1.5 - 1) <= 0.02}] outline \
  [format "%.2f x %.2f um, ratio %.3f, 1.5 +/- 2%%" $die_width $die_height $ratio]

# Keep-out
# It is the one hard placement blockage, and M1 to M4 obstructions must cover it.
set keepouts [lmap blockage [$block getBlockages] { if {[$blockage isSoft]} continue else { set blockage } }]
result [expr {[llength $keepouts] == 1}] "keep-out" "[llength $keepouts] hard placement blockages"
set keepout [[lindex $keepouts 0] getBBox]
set x1 [$keepout xMin]
set y1 [$keepout yMin]
set x2 [$keepout xMax]
set y2 [$keepout yMax]
set share [expr {100.0 * [microns [$keepout dx]] * [microns [$keepout dy]] / ($die_width * $die_height)}]
result [expr {abs($share - 5.0) <= 1.0}] "keep-out area" \
  [format "%.2f x %.2f um, %.2f%% of the outline, 5 +/- 1" [microns [$keepout dx]] [microns [$keepout dy]] $share]

set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
set offset_x [microns [expr {($x1 + $x2) / 2 - $centre_x}]]
set offset_y [microns [expr {$y1 - $centre_y}]]
result [expr {abs($offset_x) <= 0.02 * $die_width && $offset_y >= 0 && $offset_y <= 0.05 * $die_height}] \
  "keep-out position" [format "south edge %.2f um north of the centre, %.2f um off it in x" $offset_y $offset_x]

set covered {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] <= $x1 && [$box yMin] <= $y1 && [$box xMax] >= $x2 && [$box yMax] >= $y2} {
    lappend covered [[$box getTechLayer] getName]
  }
}
set covered [lsort -unique $covered]
result [expr {$covered eq {M1 M2 M3 M4}}] "keep-out layers" "routing obstructions on $covered"

set inside {}
foreach inst [$block getInsts] {
  if {[overlaps [$inst getBBox] $x1 $y1 $x2 $y2]} { lappend inside [$inst getName] }
}
result [expr {![llength $inside]}] "keep-out cells" \
  [expr {[llength $inside] ? "[llength $inside] inside: [lrange $inside 0 4]" : "none inside"}]

set low_layers {M1 M2 M3 M4}
set wires_inside {}
set routed 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} continue
      if {[[$sbox getTechLayer] getName] in $low_layers && [overlaps $sbox $x1 $y1 $x2 $y2]} {
        lappend wires_inside [$net getName]
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr routed
  foreach {layer xmin ymin xmax ymax} [wire_shapes $wire] {
    if {$layer in $low_layers && $xmin < $x2 && $xmax > $x1 && $ymin < $y2 && $ymax > $y1} {
      lappend wires_inside [$net getName]
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] in $low_layers && [overlaps $box $x1 $y1 $x2 $y2]} {
        lappend wires_inside [$bterm getName]
      }
    }
  }
}
set wires_inside [lsort -unique $wires_inside]
result [expr {![llength $wires_inside]}] "keep-out wires" \
  [format "%s on M1 to M4 inside, %d nets routed" \
    [expr {[llength $wires_inside] ? [lrange $wires_inside 0 4] : "nothing"}] $routed]

# Slices
# Slice 0 north-west as drawn, 1 south-west mirrored in x, 2 north-east
# mirrored in y, 3 south-east turned, each with its quadrant.
set slices {}
foreach {name orientation west north} {u_slice0 R0 1 1  u_slice1 MX 1 0  u_slice2 MY 0 1  u_slice3 R180 0 0} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    result 0 "slice $name" "missing"
    continue
  }
  set box [$inst getBBox]
  set in_west [expr {[$box xMax] <= $centre_x}]
  set in_north [expr {[$box yMin] >= $centre_y}]
  set ok [expr {[$inst getOrient] eq $orientation && $in_west == $west && $in_north == $north}]
  result $ok "slice $name" [format "%s at (%.2f %.2f), %s %s wanted" [$inst getOrient] \
    [microns [$box xMin]] [microns [$box yMin]] $orientation \
    [expr {$north ? "north" : "south"}]-[expr {$west ? "west" : "east"}]]
  dict set slices $name $box
}

if {[dict size $slices] == 4} {
  foreach {north south} {u_slice0 u_slice1 u_slice2 u_slice3} {
    set channel [microns [expr {[[dict get $slices $north] yMin] - [[dict get $slices $south] yMax]}]]
    result [expr {$channel >= 0 && $channel <= 12.0}] "channel $north $south" [format "%.2f um, at most 12" $channel]
  }
  set strips {}
  dict for {name box} $slices {
    lappend strips [microns [expr {[$box xMin] - [$die xMin]}]] [microns [expr {[$die xMax] - [$box xMax]}]] \
                   [microns [expr {[$box yMin] - [$die yMin]}]] [microns [expr {[$die yMax] - [$box yMax]}]]
  }
  set edge_strips {}
  foreach value $strips {
    if {$value < $die_width / 4} { lappend edge_strips $value }
  }
  set narrowest [tcl::mathfunc::min {*}$edge_strips]
  result [expr {$narrowest >= 15.0}] "edge strips" [format "narrowest %.2f um between a slice and the die edge, at least 15" $narrowest]
}

# Pin sides
foreach {patterns side} {
  {lkp0_* lkp1_*}     west
  {lkp2_* lkp3_*}     east
  {upd_* apb_*}       north
  {clk rst_n scan_*}  south
} {
  set wrong {}
  set count 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set match 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set match 1 }
    }
    if {!$match} continue
    incr count
    set box [[lindex [$bterm getBPins] 0] getBBox]
    switch $side {
      west  { set ok [expr {[$box xMin] == [$die xMin]}] }
      east  { set ok [expr {[$box xMax] == [$die xMax]}] }
      north { set ok [expr {[$box yMax] == [$die yMax]}] }
      south { set ok [expr {[$box yMin] == [$die yMin]}] }
    }
    if {!$ok} { lappend wrong $name }
  }
  result [expr {$count > 0 && ![llength $wrong]}] "pins $patterns" \
    [format "%d on the %s edge%s" $count $side [expr {[llength $wrong] ? ", elsewhere: [lrange $wrong 0 7]" : ""}]]
}

# Master SRAMs
# The west pair is mirrored so its pins face the engine, the rest stand as drawn.
foreach {pattern orientation} {
  *u_master_l1.u_mem        MY
  *u_master_l2_bank0.u_mem  MY
  *u_master_l2_bank1.u_mem  R0
  *u_master_leaf.u_mem      R0
  *u_master_pivot_lo.u_mem  R0
  *u_master_pivot_hi.u_mem  R0
  *u_queue.u_mem            R0
} {
  set found [lmap inst [$block getInsts] { expr {[string match $pattern [$inst getName]] ? $inst : [continue]} }]
  set ok [expr {[llength $found] == 1 && [[lindex $found 0] getOrient] eq $orientation}]
  result $ok "sram $pattern" [expr {[llength $found] == 1 ? "[[lindex $found 0] getOrient], $orientation wanted" : "[llength $found] found"}]
}

# Scan chains of the top
# Chains 16 to 18 hold the clk flops and 19 the apb_pclk flops. Each is
# followed from scan_in through SI and QN to scan_out, and each flop's clock
# is traced back through buffers and clock gates to its port.
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set pin [$inst findITerm $input]
    if {$pin eq "NULL"} { return "" }
    set net [$pin getNet]
  }
  return ""
}

# The next scan flop or the chain's end behind a net, through the port and
# hold buffers that repair put on the chain, which also drive other loads, and
# through inverter pairs, which timing repair uses as repeaters.
proc next_on_chain {net end_name} {
  set pending [list [list $net 0]]
  set seen {}
  while {[llength $pending] && [llength $seen] < 64} {
    lassign [lindex $pending 0] net inverted
    set pending [lrange $pending 1 end]
    lappend seen $net
    if {!$inverted && [lsearch -exact [lmap bterm [$net getBTerms] { $bterm getName }] $end_name] >= 0} { return END }
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {!$inverted && [[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [$master getName]]} { return [$iterm getInst] }
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} [$master getName] -> kind]} {
        lappend pending [list [[[$iterm getInst] findITerm Y] getNet] [expr {$kind eq "INV" ? !$inverted : $inverted}]]
      }
    }
  }
  return ""
}

set chained 0
set lengths {}
foreach {chain clock} {16 clk 17 clk 18 clk 19 apb_pclk} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set end_name "scan_out\[$chain\]"
  set flops {}
  set problems {}
  while {1} {
    set flop [next_on_chain $net $end_name]
    if {$flop eq "END"} break
    if {$flop eq "" || [llength $flops] > 5000} {
      lappend problems "broken after [llength $flops] flops"
      break
    }
    lappend flops [$flop getName]
    if {[regexp {_sync\.(stage1|q)\$} [$flop getName]]} { lappend problems "synchronizer [$flop getName]" }
    set root [clock_root [$flop findITerm CLK]]
    if {$root ne $clock} { lappend problems "[$flop getName] on $root" }
    set net [[$flop findITerm QN] getNet]
  }
  incr chained [llength $flops]
  if {$chain != 19} { lappend lengths [llength $flops] }
  result [expr {![llength $problems] && [llength $flops]}] "chain $chain" \
    [format "%d flops of %s%s" [llength $flops] $clock [expr {[llength $problems] ? ", [lrange $problems 0 2]" : ""}]]
}

set scan_flops [llength [lmap inst [$block getInsts] { expr {![is_spare $inst] && [string match SDFH* [[$inst getMaster] getName]] ? $inst : [continue]} }]]
result [expr {$chained == $scan_flops}] "chains complete" "$chained of $scan_flops scan flops on chains 16 to 19"
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
result [expr {[tcl::mathfunc::min {*}$lengths] > 0 && $spread <= 0.01 * [tcl::mathfunc::max {*}$lengths] + 1}] \
  "chain balance" "clk chains of $lengths flops"

# Routing layers
set top_level [[[$block getTech] findLayer M7] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} { lappend high [$bterm getName] }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} { set via [$sbox getTechVia] }
        set layer [$via getTopLayer]
      } else {
        set layer [$sbox getTechLayer]
      }
      if {[$layer getRoutingLevel] > $top_level} { lappend high [$net getName] }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach {layer xmin ymin xmax ymax} [wire_shapes $wire] {
    if {[[[$block getTech] findLayer $layer] getRoutingLevel] > $top_level} { lappend high [$net getName] }
  }
}
result [expr {![llength $high]}] "routing layers" \
  [expr {[llength $high] ? "above M7: [lrange [lsort -unique $high] 0 7]" : "nothing above M7"}]

if {$failures} {
  puts "check_floorplan_top: $failures failed"
  exit 1
}
puts "check_floorplan_top: all passed"
