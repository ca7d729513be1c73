# Scan chains of the top's own flip-flops

# The slices own chains 0 to 15 through their ports. The top's clk flops are
# split into columns over the given chains and the apb_pclk flops form a chain
# of their own, so no chain mixes clocks.
proc stitch_top_chains {clock chains {band 5.4}} {
  set block [ord::get_db_block]
  set flops {}
  foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered] {
    set inst [$block findInst [get_full_name $cell]]
    if {![is_spare $inst] && [string match SDFH* [[$inst getMaster] getName]]} { lappend flops $inst }
  }
  if {![llength $flops]} { error "no scan flip-flop is clocked by $clock" }
  stitch_columns $flops $chains $band "flip-flops of $clock"
}

# Every scan flop must sit on a chain and no plain flop may remain outside
# the synchronizers.
proc check_top_chains {} {
  set block [ord::get_db_block]
  set open {}
  set plain {}
  set excluded [synchronizer_flops]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[is_spare $inst]} continue
    if {[string match SDFH* $master]} {
      set net [[$inst findITerm SI] getNet]
      if {$net eq "NULL"} { lappend open [$inst getName] }
    } elseif {[string match DFF* $master] && [$inst getName] ni $excluded} {
      lappend plain [$inst getName]
    }
  }
  if {[llength $open] || [llength $plain]} {
    error "scan: [llength $open] flops off the chains ([lrange $open 0 4]), [llength $plain] plain flops ([lrange $plain 0 4])"
  }
  puts "Scan: every top flop on a chain, [llength $excluded] synchronizer flops left out"
}

# The slices' scan_en pins leave the top's tree and get branches of their
# own. Each pin's setup already holds the slice's own enable tree, about
# 220 ps at SS, so the top may add little in front of it.
proc split_slice_scan_enables {port} {
  set block [ord::get_db_block]
  set root [[$block findBTerm $port] getNet]
  merge_buffer_tree $root
  set pins {}
  foreach iterm [$root getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "alpm_slice"} {
      $iterm disconnect
      lappend pins $iterm
    }
  }
  if {[llength $pins] != 4} { error "scan_en reaches [llength $pins] slices" }
  return $pins
}

# The west pair and the east pair each get one repeated branch, straight from
# the port towards the middle of their two pins, which face each other across
# the channel. The first buffer stands beside the port, so the port's own net
# stays short, and the others follow at the given spacing.
proc connect_slice_scan_enables {port pins master_name spacing} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set root [[$block findBTerm $port] getNet]
  lassign [[$block findBTerm $port] getFirstPinLocation] ok port_x port_y
  set die_centre_x [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
  set spacing [$block micronsToDbu $spacing]

  foreach side {west east} {
    set group {}
    foreach pin $pins {
      lassign [$pin getAvgXY] ok x y
      if {($x < $die_centre_x) == ($side eq "west")} { lappend group [list $pin $x $y] }
    }
    set target_x [expr {([lindex $group 0 1] + [lindex $group 1 1]) / 2}]
    set target_y [expr {([lindex $group 0 2] + [lindex $group 1 2]) / 2}]
    set distance [expr {abs($target_x - $port_x) + abs($target_y - $port_y)}]
    set count [expr {max(2, int(ceil($distance / double($spacing))))}]

    set driver_net $root
    for {set i 0} {$i < $count} {incr i} {
      set fraction [expr {$i == 0 ? 0.03 : double($i) / $count}]
      set name ${port}_${side}_slices_$i
      set buffer [odb::dbInst_create $block $master ${name}_buffer]
      set net [odb::dbNet_create $block $name]
      [$buffer findITerm A] connect $driver_net
      [$buffer findITerm Y] connect $net
      $buffer setLocation [expr {round($port_x + $fraction * ($target_x - $port_x))}] \
                          [expr {round($port_y + $fraction * ($target_y - $port_y))}]
      $buffer setPlacementStatus PLACED
      set driver_net $net
    }
    foreach load $group { [lindex $load 0] connect $driver_net }
    puts [format "Scan enable: %s slices through %d %s over %.1f um" $side $count $master_name [$block dbuToMicrons $distance]]
  }
}
