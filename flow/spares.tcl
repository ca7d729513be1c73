# Spare cells (the specification's Spare cells)
#
# A group is one tie-low cell and the gates of spare_kinds in a row. Every
# input of the group is tied low by the group's tie cell, every output is
# open, the cells and the tie net are dont_touch, and the flip-flop is plain,
# out of the chains and off the clock tree. Every name starts with
# spare_gNN_, NN the group's number. A group's cells are named
# spare_gNN_KIND_I, and its tie net spare_gNN_tie.

# Kind, cell and count of a group, tie cell first
set spare_kinds {
  tie    TIELOx1_ASAP7_75t_R   1
  tiehi  TIEHIx1_ASAP7_75t_R   1
  inv    INVx1_ASAP7_75t_R     2
  inv2   INVx2_ASAP7_75t_R     1
  buf    BUFx2_ASAP7_75t_R     1
  nand2  NAND2xp5_ASAP7_75t_R  2
  nand2s NAND2x1_ASAP7_75t_R   1
  nor2   NOR2xp33_ASAP7_75t_R  2
  nor2s  NOR2x1_ASAP7_75t_R    1
  aoi21  AOI21xp5_ASAP7_75t_R  1
  oai21  OAI21xp5_ASAP7_75t_R  1
  aoi22  AOI22xp5_ASAP7_75t_R  1
  oai22  OAI22xp5_ASAP7_75t_R  1
  ao22   AO22x1_ASAP7_75t_R    1
  xor2   XOR2xp5_ASAP7_75t_R   1
  dff    DFFHQNx1_ASAP7_75t_R  1
}

proc spare_group_size {} {
  set size 0
  foreach {kind master count} $::spare_kinds { incr size $count }
  return $size
}

# Standard cells that are logic: not a macro, tap, filler, decap or spare
proc is_logic_cell {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} { return 0 }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { return 0 }
  expr {![is_spare $inst]}
}

# One group with its cells in a row from x, y (database units), left for the
# legalizer to place.
proc add_spare_group {number x y} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set prefix [format spare_g%02d $number]
  set tie_net [odb::dbNet_create $block ${prefix}_tie]
  set cells {}
  foreach {kind master_name count} $::spare_kinds {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "no cell $master_name" }
    for {set i 0} {$i < $count} {incr i} {
      set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$i]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      set x [expr {$x + [$master getWidth]}]
      lappend cells $inst
      if {$kind eq "tie"} {
        [$inst findITerm L] connect $tie_net
        continue
      }
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} { $iterm connect $tie_net }
      }
    }
  }
  $tie_net setDoNotTouch 1
  foreach inst $cells { $inst setDoNotTouch 1 }
  return $cells
}

# Free standard-cell area of the core: rows less the macros and their halo
proc macro_boxes {halo} {
  set boxes {}
  foreach inst [find_macros] {
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
  return $boxes
}

proc in_boxes {x y boxes} {
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} { return 1 }
  }
  return 0
}

# Logic cells' centres, in database units
proc logic_cell_points {} {
  set points {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_logic_cell $inst]} continue
    set box [$inst getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [$inst getName]]
  }
  return $points
}

# Grid places: the core is cut into square tiles of the pitch, and a tile with
# logic cells gets a group at its centre, or, where the centre lies on a macro
# or its halo, at the centre of the tile's logic cells. Returns {x y} pairs.
proc spare_grid_places {pitch_um halo_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set pitch [expr {round($pitch_um * $dbu)}]
  set core [$block getCoreArea]
  set boxes [macro_boxes [expr {round($halo_um * $dbu)}]]
  set tiles [dict create]
  foreach point [logic_cell_points] {
    lassign $point x y
    set key [list [expr {($x - [$core xMin]) / $pitch}] [expr {($y - [$core yMin]) / $pitch}]]
    dict lappend tiles $key [list $x $y]
  }
  set places {}
  foreach key [lsort -dictionary [dict keys $tiles]] {
    lassign $key column row
    set x [expr {[$core xMin] + $column * $pitch + $pitch / 2}]
    set y [expr {[$core yMin] + $row * $pitch + $pitch / 2}]
    if {$x > [$core xMax] || $y > [$core yMax] || [in_boxes $x $y $boxes]} {
      set cells [dict get $tiles $key]
      set x [expr {round([::tcl::mathop::+ {*}[lmap c $cells { lindex $c 0 }]] / double([llength $cells]))}]
      set y [expr {round([::tcl::mathop::+ {*}[lmap c $cells { lindex $c 1 }]] / double([llength $cells]))}]
    }
    lappend places [list $x $y [llength [dict get $tiles $key]]]
  }
  return $places
}

# Extra places at the centre of each named unit's cells (instance name prefix)
proc spare_unit_places {units} {
  set places {}
  foreach {unit count} $units {
    set xs {}
    set ys {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {![string match "$unit.*" [$inst getName]] || ![is_logic_cell $inst]} continue
      lassign [$inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    if {![llength $xs]} { error "no cells of unit $unit" }
    set x [expr {round([::tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([::tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    # Several groups of one unit stand side by side, 6 um apart.
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    for {set i 0} {$i < $count} {incr i} {
      lappend places [list [expr {$x + round(($i - ($count - 1) / 2.0) * 6 * $dbu)}] $y $unit]
    }
  }
  return $places
}

# Adds the groups and writes the plan: one line per group with its number,
# place in um and the reason for it.
proc add_spare_groups {places plan_file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set plan [open $plan_file w]
  puts $plan "# group x_um y_um cells reason"
  set number 0
  set total 0
  foreach place $places {
    lassign $place x y reason
    set cells [add_spare_group $number $x $y]
    incr total [llength $cells]
    puts $plan [format "spare_g%02d %.3f %.3f %d %s" $number [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
      [llength $cells] $reason]
    incr number
  }
  close $plan
  global_connect
  set logic [llength [logic_cell_points]]
  puts [format "Spares: %d groups, %d cells (%.1f%% of %d logic cells)" $number $total \
    [expr {100.0 * $total / $logic}] $logic]
}

# The plan of a level: groups for share of its logic cells, with grid_share
# of them on the grid and the rest at the units' centres. The grid's pitch is
# the side of a square of the free standard-cell area over the grid's groups.
# Places for a grid of grid_groups, the units' groups and the groups that
# cover logic cells beyond the reach of all of those
proc spare_places {grid_groups reach_um units} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set points [logic_cell_points]
  set logic [llength $points]
  set core [$block getCoreArea]
  set free [expr {double([$core dx]) * [$core dy]}]
  foreach inst [find_macros] {
    set box [$inst getBBox]
    set free [expr {$free - double([$box dx]) * [$box dy]}]
  }

  # A tile gets a group when it holds a quarter of a group's share of the
  # logic. The pitch starts from the free area and shrinks by 5% until the
  # grid has its groups.
  set places {}
  set least [expr {$logic / (4.0 * max(1, $grid_groups))}]
  set pitch [expr {sqrt($free / max(1, $grid_groups)) / $dbu}]
  while {$grid_groups} {
    set places [lmap place [spare_grid_places $pitch 1.0] {
      lassign $place x y cells
      expr {$cells >= $least ? [list $x $y [format "grid tile of %d logic cells, pitch %.1f um" $cells $pitch]] : [continue]}
    }]
    if {[llength $places] >= $grid_groups || $pitch < 5} break
    set pitch [expr {0.95 * $pitch}]
  }
  lappend places {*}[lmap place [spare_unit_places $units] {
    lassign $place x y unit
    list $x $y "unit $unit"
  }]

  # Logic cells beyond the reach of every group, such as those between the
  # SRAMs, get groups of their own: each at the centre of the uncovered cells
  # within half the reach of the farthest one.
  set reach [expr {$reach_um * $dbu}]
  while 1 {
    set uncovered {}
    foreach point $points {
      lassign $point x y
      set nearest 1e12
      foreach place $places {
        set nearest [expr {min($nearest, abs($x - [lindex $place 0]) + abs($y - [lindex $place 1]))}]
      }
      if {$nearest > $reach} { lappend uncovered [list $x $y $nearest] }
    }
    if {![llength $uncovered]} break
    lassign [lindex [lsort -real -decreasing -index 2 $uncovered] 0] far_x far_y
    set xs {}
    set ys {}
    foreach point $uncovered {
      lassign $point x y
      if {abs($x - $far_x) + abs($y - $far_y) <= $reach / 2} {
        lappend xs $x
        lappend ys $y
      }
    }
    set x [expr {round([::tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([::tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    lappend places [list $x $y "[llength $uncovered] logic cells beyond ${reach_um} um"]
  }
  return $places
}

# The plan of a level: groups for share of its logic cells. The units' groups
# come first, and the grid takes the rest, less the groups that coverage
# adds, so that the total stays at the share.
proc plan_spares {share reach_um units plan_file} {
  set logic [llength [logic_cell_points]]
  set groups [expr {max(1, round($share * $logic / [spare_group_size]))}]
  set unit_groups 0
  foreach {unit count} $units { incr unit_groups $count }
  set grid_groups [expr {max(1, $groups - $unit_groups)}]
  while 1 {
    set places [spare_places $grid_groups $reach_um $units]
    if {[llength $places] <= $groups || $grid_groups == ($unit_groups ? 0 : 1)} break
    incr grid_groups -1
  }
  puts [format "Spares: %d logic cells, %d groups for %.0f%%, %d placed (grid target %d, %d at units), reach %.0f um" \
    $logic $groups [expr {100 * $share}] [llength $places] $grid_groups $unit_groups $reach_um]
  add_spare_groups $places $plan_file
}
