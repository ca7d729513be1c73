# High-fanout data nets
# The loads are split with split_by_location from scan.tcl.

# Repair buffers and inverters, by the names that placement and repair give them
proc is_repair_buffer {inst} {
  if {[is_spare $inst]} { return 0 }
  if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} { return 0 }
  regexp {^(rebuffer|split|load_slew|wire|max_cap|fanout|remap)\d+$} [$inst getName]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

# Loads of a net behind its repair buffers, each with its pin, location and
# polarity (1 behind an odd number of inverters), and the repair cells passed.
proc loads_behind_repair {net} {
  set pending [list [list $net 0]]
  set loads {}
  set cells {}
  while {[llength $pending]} {
    lassign [lindex $pending 0] current inverted
    set pending [lrange $pending 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![is_repair_buffer $inst]} {
        lassign [$iterm getAvgXY] ok x y
        lappend loads [list $iterm $x $y $inverted]
        continue
      }
      set flip [string match INV* [[$inst getMaster] getName]]
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
          lappend pending [list [$pin getNet] [expr {$inverted ^ $flip}]]
        }
      }
      lappend cells $inst
    }
  }
  list $loads $cells
}

# Nets that drive at least threshold loads, counted through repair buffers.
# Clock nets, the outputs of clock gates, which the clock tree builder takes,
# nets from ports and scan_en, which has a tree of its own, are left out.
proc find_high_fanout_nets {threshold} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[llength [$net getBTerms]] || [is_spare_net $net]} continue
    set driver [net_driver $net]
    if {$driver eq "" || [is_repair_buffer $driver]} continue
    if {[string match ICG* [[$driver getMaster] getName]]} continue
    lassign [loads_behind_repair $net] loads
    if {[llength $loads] >= $threshold} { lappend nets $net }
  }
  return $nets
}

proc group_centre {group} {
  set x 0
  set y 0
  foreach load $group {
    set x [expr {$x + [lindex $load 1]}]
    set y [expr {$y + [lindex $load 2]}]
  }
  list [expr {round($x / [llength $group])}] [expr {round($y / [llength $group])}]
}

proc place_tree_cell {master name input x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master ${name}_buffer]
  set net [odb::dbNet_create $block $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $net
}

# Planned tree for one high-fanout net (Jang, Kim and Seo, "Buffer
# Insertion-based HFNS for Efficient ASIC Implementation", sections 4.1 to
# 4.5). The repair buffers on the net are taken out, the loads are split by
# location into groups of at most leaf_fanout pins, and each group gets a leaf
# buffer for its true pins and a leaf inverter for its complemented ones, so
# both polarities of a mux select arrive at the same depth. Leaves are grouped
# the same way, upper_fanout to a buffer, and the last buffer stands at the
# driver, which then drives that buffer alone. Every net of the tree is marked
# dont_touch, so later repairs can size its cells but not rebuild it.
proc build_fanout_tree {net index leaf_fanout upper_fanout masters} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  lassign [lmap name $masters { $db findMaster $name }] leaf_buffer leaf_inverter upper_buffer
  lassign [loads_behind_repair $net] loads cells

  set old_nets {}
  foreach inst $cells {
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { lappend old_nets [$pin getNet] }
    }
  }
  foreach load $loads {
    [lindex $load 0] disconnect
  }
  foreach inst $cells {
    odb::dbInst_destroy $inst
  }
  foreach old_net [lsort -unique $old_nets] {
    odb::dbNet_destroy $old_net
  }

  set prefix hfn_${index}
  set count 0
  set tree_nets {}
  set drivers {}
  set trunk [odb::dbNet_create $block ${prefix}_trunk]
  foreach group [split_by_location $loads $leaf_fanout] {
    foreach polarity {0 1} master [list $leaf_buffer $leaf_inverter] {
      set pins [lmap load $group { expr {[lindex $load 3] == $polarity ? $load : [continue]} }]
      if {![llength $pins]} continue
      lassign [group_centre $pins] x y
      set leaf [place_tree_cell $master ${prefix}_[incr count] $trunk $x $y]
      foreach load $pins {
        [lindex $load 0] connect $leaf
      }
      lappend tree_nets $leaf
      lappend drivers [list [[net_driver $leaf] findITerm A] $x $y]
    }
  }
  set levels 1

  # Upper levels, until one group is left for the buffer at the driver
  while {[llength $drivers] > $upper_fanout} {
    set upper {}
    foreach group [split_by_location $drivers $upper_fanout] {
      lassign [group_centre $group] x y
      set level_net [place_tree_cell $upper_buffer ${prefix}_[incr count] $trunk $x $y]
      foreach load $group {
        [lindex $load 0] disconnect
        [lindex $load 0] connect $level_net
      }
      lappend tree_nets $level_net
      lappend upper [list [[net_driver $level_net] findITerm A] $x $y]
    }
    set drivers $upper
    incr levels
  }

  lassign [[net_driver $net] getLocation] x y
  set root [place_tree_cell $upper_buffer ${prefix}_[incr count] $net $x $y]
  foreach load $drivers {
    [lindex $load 0] disconnect
    [lindex $load 0] connect $root
  }
  odb::dbNet_destroy $trunk
  lappend tree_nets $root $net
  incr levels

  foreach tree_net $tree_nets {
    $tree_net setDoNotTouch 1
  }
  puts [format "Fanout: %s from %s, %d loads (%d complemented), %d buffers in %d levels, %d repair cells removed" \
          [$net getName] [[net_driver $net] getName] [llength $loads] \
          [llength [lmap load $loads { expr {[lindex $load 3] ? 1 : [continue]} }]] $count $levels [llength $cells]]
}

proc build_fanout_trees {threshold leaf_fanout upper_fanout masters} {
  set index 0
  foreach net [find_high_fanout_nets $threshold] {
    build_fanout_tree $net [incr index] $leaf_fanout $upper_fanout $masters
  }
  puts "Fanout: $index nets of $threshold loads or more rebuilt as trees"
}
