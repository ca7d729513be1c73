# Scan chain order by clock arrival

# The next SI or the given port after a net, through buffers: {pin net}
proc scan_successor {net port} {
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} { return [list $bterm $net] }
    }
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} { return [list $iterm $net] }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return {}
}

# The scan flops of a chain from scan_in on, the net on the first SI, and the
# load of the last QN that leads on to scan_out
proc read_chain {chain} {
  set block [ord::get_db_block]
  set port "scan_out\[$chain\]"
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  while {1} {
    lassign [scan_successor $net $port] pin via
    if {$pin eq {}} { error "scan chain $chain breaks after [llength $flops] flops" }
    if {[$pin getName] eq $port} break
    if {![llength $flops]} { set head $via }
    lappend flops [$pin getInst]
    set net [[$pin getInst] findITerm QN]
    set net [$net getNet]
  }

  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} { return [list $flops $head $bterm] }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set output [[$iterm getInst] findITerm Y]
    if {$output ne "NULL" && [lindex [scan_successor [$output getNet] $port] 0] ne {}} {
      return [list $flops $head $iterm]
    }
  }
  error "scan chain $chain: no load of [[lindex $flops end] getName]/QN leads to $port"
}

# Clock drivers from the root down to a clock pin, by their output pins
proc clock_drivers {iterm} {
  set drivers {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver {}
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} { set driver $pin }
    }
    if {$driver eq {}} break
    set drivers [linsert $drivers 0 $driver]
    set input [[$driver getInst] findITerm CLK]
    if {$input eq "NULL"} { set input [[$driver getInst] findITerm A] }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return $drivers
}

proc early_arrival {iterm} {
  get_property [get_pins [$iterm getName]] arrival_min_rise
}

proc pin_point {pin} {
  lassign [$pin getAvgXY] ok x y
  list $x $y
}

proc point_distance {from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  expr {abs($x1 - $x0) + abs($y1 - $y0)}
}

# A chain's flops with its order changed so that no scan path runs from a
# register clocked early to one clocked late. The flops are taken one clock
# leaf at a time, nearest first within a leaf, and the leaves are put in the
# order of least wire in which each step keeps the late capture clock, less
# the part shared with the launch clock, at most allowance after the early
# launch clock. A step that can't keep to it costs penalty in wire. The
# launch and capture ends of the chain stay where they were.
proc order_chain {flops allowance spread penalty} {
  set groups {}
  foreach flop $flops {
    dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set names [dict keys $groups]

  # Leaf centre, early arrival and clock drivers
  foreach name $names {
    set members [dict get $groups $name]
    set x 0.0
    set y 0.0
    set arrival 0.0
    foreach flop $members {
      lassign [pin_point [$flop findITerm CLK]] fx fy
      set x [expr {$x + $fx}]
      set y [expr {$y + $fy}]
      set arrival [expr {$arrival + [early_arrival [$flop findITerm CLK]]}]
    }
    set count [llength $members]
    dict set centre $name [list [expr {$x / $count}] [expr {$y / $count}]]
    dict set leaf_arrival $name [expr {$arrival / $count}]
    dict set drivers $name [clock_drivers [[lindex $members 0] findITerm CLK]]
  }

  # Step cost between leaves
  foreach from $names {
    foreach to $names {
      if {$from eq $to} continue
      set shared 0.0
      foreach a [dict get $drivers $from] b [dict get $drivers $to] {
        if {$a ne $b} break
        set shared [early_arrival $a]
      }
      set gap [expr {(1 + $spread) * [dict get $leaf_arrival $to] - $spread * $shared - [dict get $leaf_arrival $from]}]
      set late [expr {$gap > $allowance}]
      dict set step_late $from $to $late
      dict set step_cost $from $to [expr {[point_distance [dict get $centre $from] [dict get $centre $to]] + $penalty * $late}]
    }
  }
  set start [pin_point [[lindex $flops 0] findITerm SI]]
  set end [pin_point [[lindex $flops end] findITerm QN]]
  foreach name $names {
    dict set step_cost start $name [point_distance $start [dict get $centre $name]]
    dict set step_cost $name end [point_distance [dict get $centre $name] $end]
  }

  # Leaf order: nearest allowed leaf first, then single leaves moved while
  # that saves wire
  set order {}
  set left $names
  set current start
  while {[llength $left]} {
    set best {}
    foreach name $left {
      set cost [dict get $step_cost $current $name]
      if {$best eq {} || $cost < [lindex $best 0]} { set best [list $cost $name] }
    }
    set current [lindex $best 1]
    lappend order $current
    set left [lsearch -all -inline -not -exact $left $current]
  }
  set improved 1
  while {$improved} {
    set improved 0
    for {set i 0} {$i < [llength $order]} {incr i} {
      set path [concat start $order end]
      set leaf [lindex $path [expr {$i + 1}]]
      set before [lindex $path $i]
      set after [lindex $path [expr {$i + 2}]]
      set saved [expr {[dict get $step_cost $before $leaf] + [dict get $step_cost $leaf $after]
                       - ([llength $order] > 1 ? [dict get $step_cost $before $after] : 0)}]
      set rest [lreplace $order $i $i]
      set rest_path [concat start $rest end]
      set best {}
      for {set j 0} {$j < [llength $rest_path] - 1} {incr j} {
        set a [lindex $rest_path $j]
        set b [lindex $rest_path [expr {$j + 1}]]
        set added [expr {[dict get $step_cost $a $leaf] + [dict get $step_cost $leaf $b]
                         - ($a eq "start" && $b eq "end" ? 0 : [dict get $step_cost $a $b])}]
        if {$best eq {} || $added < [lindex $best 0]} { set best [list $added $j] }
      }
      if {[lindex $best 0] < $saved - 1e-6} {
        set order [linsert $rest [lindex $best 1] $leaf]
        set improved 1
      }
    }
  }

  # Flops within each leaf: from the one nearest the last flop, nearest
  # first, to the one nearest the next leaf
  set result {}
  set point $start
  set late 0
  for {set i 0} {$i < [llength $order]} {incr i} {
    set name [lindex $order $i]
    set next [expr {$i + 1 < [llength $order] ? [dict get $centre [lindex $order [expr {$i + 1}]]] : $end}]
    set left [lmap flop [dict get $groups $name] { list $flop [pin_point [$flop findITerm CLK]] }]
    set last {}
    if {[llength $left] > 1} {
      set last [lindex [lsort -real -index 0 [lmap item $left { list [point_distance [lindex $item 1] $next] $item }]] 0 1]
      set left [lsearch -all -inline -not -exact $left $last]
    }
    while {[llength $left]} {
      set nearest [lindex [lsort -real -index 0 [lmap item $left { list [point_distance $point [lindex $item 1]] $item }]] 0 1]
      lappend result [lindex $nearest 0]
      set point [lindex $nearest 1]
      set left [lsearch -all -inline -not -exact $left $nearest]
    }
    if {$last ne {}} {
      lappend result [lindex $last 0]
      set point [lindex $last 1]
    }
    if {$i > 0} { incr late [dict get $step_late [lindex $order [expr {$i - 1}]] $name] }
  }
  list $result [llength $order] $late
}

# The root net of a planned fan-out tree is dont_touch, and some of them are
# a scan flop's QN. The mark is lifted while the scan pin moves.
proc move_scan_pin {pin net} {
  set marked {}
  foreach side [list [$pin getNet] $net] {
    if {$side ne "NULL" && [$side isDoNotTouch]} {
      $side setDoNotTouch 0
      lappend marked $side
    }
  }
  $pin disconnect
  $pin connect $net
  foreach side $marked {
    $side setDoNotTouch 1
  }
}

# Each chain is stitched again in the order above, between the same ports.
# Buffers that only fed a scan input are removed.
proc order_scan_chains {chain_count allowance spread penalty} {
  set block [ord::get_db_block]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    lassign [read_chain $chain] flops head tail
    lassign [order_chain $flops $allowance $spread $penalty] order leaves late

    set old_nets {}
    set previous $head
    foreach flop $order {
      set pin [$flop findITerm SI]
      lappend old_nets [$pin getNet]
      move_scan_pin $pin $previous
      set previous [[$flop findITerm QN] getNet]
    }
    lappend old_nets [$tail getNet]
    move_scan_pin $tail $previous

    set removed 0
    foreach net [lsort -unique $old_nets] {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]] &&
            [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
          remove_unread_drivers $net
          incr removed
          break
        }
      }
    }
    puts "Scan: chain $chain holds [llength $order] flip-flops on $leaves clock leaves, $late leaf steps clocked late, $removed buffers removed"
  }
}
