# Placed slice against its floorplan and scan targets
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/scan.tcl

read_physical_libraries
read_def $::env(DEF)
set block [ord::get_db_block]

set failures 0
proc result {ok name detail} {
  global failures
  puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
  if {!$ok} { incr failures }
}

proc microns {value} { [ord::get_db_block] dbuToMicrons $value }

# Utilization
# The core is sized so that the routed slice fills 52% of it, within one point.
# Before routing the clock tree, hold and repair buffers are still to come, so
# the figure is only printed.
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]]} continue
  set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {100 * $used / $core_area}]
if {$::env(STAGE) eq "final"} {
  result [expr {abs($utilization - 52) <= 1}] utilization [format "%.1f%% of %.1f um2, target 52 +/- 1" $utilization $core_area]
} else {
  puts [format "NOTE utilization: %.1f%% of %.1f um2 at stage %s, judged on the routed slice only" $utilization $core_area $::env(STAGE)]
}

# SRAM band
set band {u_leaf u_l2_bank1 u_l2_bank0 u_l1}
set placed {}
foreach name $band {
  set inst [find_macro $name]
  set orient [$inst getOrient]
  result [expr {$orient eq "R0"}] "orientation $name" $orient
  set top [microns [[$inst getBBox] yMax]]
  result [expr {abs($top - [microns [$core yMax]]) < 0.5}] "north edge $name" [format "top at %.2f um" $top]
  lappend placed [list $name [[$inst getBBox] xMin]]
}
set west_to_east [lmap item [lsort -integer -index 1 $placed] { lindex $item 0 }]
result [expr {$west_to_east eq $band}] "SRAM order" "west to east: $west_to_east"

# Pin sides
set die [$block getDieArea]
set die_height [microns [$die dy]]
set band_bottom [microns [$core yMax]]
foreach name $band {
  set band_bottom [expr {min($band_bottom, [microns [[[find_macro $name] getBBox] yMin]])}]
}
set rules [list \
  {req_*}        west  0 [expr {$die_height / 2}] \
  {rsp_*}        west  [expr {$die_height / 2}] $die_height \
  {bc_* hz_*}    east  0 $band_bottom \
  {clk rst_n scan_*} south 0 [microns [$die dx]]]
foreach {patterns side low high} $rules {
  set wrong {}
  set count 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set matched 1 }
    }
    if {!$matched} continue
    incr count
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [microns [$box xCenter]]
    set y [microns [$box yCenter]]
    switch $side {
      west  { set ok [expr {[$box xMin] == [$die xMin] && $y >= $low && $y <= $high}] }
      east  { set ok [expr {[$box xMax] == [$die xMax] && $y >= $low && $y <= $high}] }
      south { set ok [expr {[$box yMin] == [$die yMin] && $x >= $low && $x <= $high}] }
    }
    if {!$ok} { lappend wrong $name }
  }
  result [expr {$count > 0 && ![llength $wrong]}] "pins $patterns" \
    [format "%d on the %s edge from %.1f to %.1f um%s" $count $side $low $high \
      [expr {[llength $wrong] ? ", misplaced: [lrange $wrong 0 7]" : ""}]]
}

# Routing layers
# Pins and supply straps stay on M5 and below.
set top_level [[[$block getTech] findLayer M5] getRoutingLevel]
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
      if {![$sbox isVia]} {
        set layer [$sbox getTechLayer]
      } elseif {[$sbox getBlockVia] ne "NULL"} {
        set layer [[$sbox getBlockVia] getTopLayer]
      } else {
        set layer [[$sbox getTechVia] getTopLayer]
      }
      if {[$layer getRoutingLevel] > $top_level} { lappend high [$net getName] }
    }
  }
}
result [expr {![llength $high]}] "routing layers" \
  [expr {[llength $high] ? "above M5: [lsort -unique $high]" : "pins and straps on M5 and below"}]

# The router's layers as the floorplan stage sets them
set file [open $::env(FLOW_DIR)/slice/floorplan.tcl]
set settings [read $file]
close $file
set ranges [regexp -all -inline {\-(?:signal|clock) M\d+-M(\d+)} $settings]
set tops [lmap {match level} $ranges { set level }]
result [expr {[llength $tops] == 2 && [tcl::mathfunc::max {*}$tops] <= 5}] "router layers" \
  "signal and clock up to M[join $tops { and M}]"

# Scan chains
# A chain is followed from scan_in through each SI and QN to scan_out, also
# through the buffers and inverter pairs that repair put on its nets.
proc chain_successor {net} {
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { return [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} { return [list flop $inst] }
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        foreach pin [$inst getITerms] {
          if {[$pin isOutputSignal]} { lappend nets [$pin getNet] }
        }
      }
    }
  }
  return {}
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[is_spare $inst]} continue
  if {[string match SDFH* [[$inst getMaster] getName]]} { lappend scan_flops [$inst getName] }
}
set synchronizers [synchronizer_flops]
set visited {}
set chains 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} continue
  incr chains
  set net [$bterm getNet]
  set length 0
  set end ""
  set problem ""
  while {$net ne "NULL"} {
    lassign [chain_successor $net] kind next
    if {$kind ne "flop"} {
      set end $next
      break
    }
    set name [$next getName]
    if {[dict exists $visited $name]} { set problem ", $name twice"; break }
    if {$name in $synchronizers} { set problem ", synchronizer $name in the chain" }
    dict set visited $name $chain
    incr length
    set net [[$next findITerm QN] getNet]
  }
  set ok [expr {$problem eq "" && $end eq "scan_out\[$chain\]" && $length > 0}]
  result $ok "scan chain $chain" "$length flip-flops, ends at [expr {$end eq "" ? "nothing" : $end}]$problem"
}
set missing 0
foreach name $scan_flops {
  if {![dict exists $visited $name]} { incr missing }
}
result [expr {$chains == 4 && !$missing}] "scan coverage" \
  "$chains chains hold [dict size $visited] of [llength $scan_flops] scan flip-flops"

if {$failures} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
