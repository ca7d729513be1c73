# Scan flip-flops and chains by database edits

# Both stages of every two-flop synchronizer (stage1 and q of alpm_sync), which
# stay plain flip-flops and out of the chains.
proc synchronizer_flops {} {
  set block [ord::get_db_block]
  set names {}
  foreach inst [$block getInsts] {
    if {[regexp {^(.*\.)?stage1\$} [$inst getName] -> prefix]} {
      lappend names [$inst getName]
      foreach other [$block getInsts] {
        if {[string match "${prefix}q\$*" [$other getName]]} { lappend names [$other getName] }
      }
    }
  }
  return $names
}

# ASAP7's scan flop SDFH has the same QN output as DFFHQN, so each plain flop is
# replaced in place by the scan flop of its size and threshold voltage.
proc replace_scan_flops {scan_enable} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [[$block findBTerm $scan_enable] getNet]
  set excluded [synchronizer_flops]
  set replaced 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[is_spare $inst]} continue
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size vt]} continue
    if {$name in $excluded} continue
    set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $enable_net
    incr replaced
  }
  puts "Scan: $replaced flip-flops replaced, [llength $excluded] synchronizer flip-flops left plain"
}

# Chains 0 onwards over every scan flip-flop of the block
proc stitch_scan_chains {chain_count {band 5.4}} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_spare $inst] && [string match SDFH* [[$inst getMaster] getName]]} { lappend flops $inst }
  }
  set chains {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend chains $chain
  }
  stitch_columns $flops $chains $band flip-flops
}

# Chains by location: the flops are split into one column per chain, west to
# east. Each chain climbs the west half of its column in bands and comes back
# down the east half, so both ends lie near the scan ports on the south edge.
proc stitch_columns {insts chains band label} {
  set block [ord::get_db_block]
  set band [$block micronsToDbu $band]
  set flops [lmap inst $insts { list $inst {*}[$inst getLocation] }]
  set flops [lsort -integer -index 1 $flops]
  set per_chain [expr {int(ceil([llength $flops] / double([llength $chains])))}]

  set index 0
  foreach chain $chains {
    set column [lrange $flops [expr {$index * $per_chain}] [expr {($index + 1) * $per_chain - 1}]]
    incr index
    set half [expr {[llength $column] / 2}]
    set order [concat [band_order [lrange $column 0 [expr {$half - 1}]] $band up] \
                      [band_order [lrange $column $half end] $band down]]

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
      $scan_in connect $previous
    }
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    connect_scan_out [$block findBTerm "scan_out\[$chain\]"] $previous
    puts "Scan: chain $chain holds [llength $order] $label"
  }
}

# Bands of the given height, each taken in the opposite x direction to the last.
proc band_order {flops band direction} {
  set rows {}
  foreach flop $flops {
    lassign $flop inst x y
    dict lappend rows [expr {$y / $band}] $flop
  }
  set keys [lsort -integer [dict keys $rows]]
  if {$direction eq "down"} { set keys [lreverse $keys] }
  set order {}
  set eastward 1
  foreach key $keys {
    set row [lsort -integer -index 1 [dict get $rows $key]]
    if {!$eastward} { set row [lreverse $row] }
    foreach flop $row { lappend order [lindex $flop 0] }
    set eastward [expr {!$eastward}]
  }
  return $order
}

# The RTL ties scan_out low through a port buffer, so the port moves to the
# chain's last QN and the tie and buffer that drove it are removed.
proc connect_scan_out {port net} {
  set old [$port getNet]
  if {$old ne "NULL"} {
    $port disconnect
    remove_unread_drivers $old
  }
  $port connect $net
}

proc remove_unread_drivers {net} {
  if {[llength [$net getBTerms]]} return
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} return
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { lappend inputs [$pin getNet] }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    remove_unread_drivers $input
  }
}

# Scan enable buffer tree
# scan_en reaches every scan flip-flop and the clock gates' test enables but
# barely changes, so its tree is planned from fan-out and location alone, not
# balanced like a clock (Jang, Kim and Seo, "Buffer Insertion-based HFNS for
# Efficient ASIC Implementation", sections 4.2 to 4.5). The buffers that repair
# put on the net are taken out first, the loads are then split in halves by
# location until each group fits one buffer, and the buffers are grouped the
# same way, level by level, until one buffer drives the rest from the port.
# fanouts gives the largest group of each level, the last repeating.
proc build_scan_enable_tree {port fanouts leaf_master upper_master} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set root [[$block findBTerm $port] getNet]

  set removed [merge_buffer_tree $root]
  set loads {}
  foreach iterm [$root getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] ok x y
    lappend loads [list $iterm $x $y]
  }
  set load_count [llength $loads]

  set level 0
  set buffers 0
  while {[llength $loads] > 1} {
    set master [$db findMaster [expr {$level == 0 ? $leaf_master : $upper_master}]]
    set fanout [lindex $fanouts [expr {min($level, [llength $fanouts] - 1)}]]
    set drivers {}
    foreach group [split_by_location $loads $fanout] {
      set x 0
      set y 0
      foreach load $group {
        set x [expr {$x + [lindex $load 1]}]
        set y [expr {$y + [lindex $load 2]}]
      }
      set x [expr {$x / [llength $group]}]
      set y [expr {$y / [llength $group]}]
      set name ${port}_tree_${level}_[incr buffers]
      set buffer [odb::dbInst_create $block $master ${name}_buffer]
      set net [odb::dbNet_create $block $name]
      foreach load $group {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $net
      }
      [$buffer findITerm Y] connect $net
      [$buffer findITerm A] connect $root
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend drivers [list [$buffer findITerm A] $x $y]
    }
    puts "Scan enable: level $level, [llength $drivers] [$master getName] driving [llength $loads] loads"
    set loads $drivers
    incr level
  }

  # The single buffer at the top of the tree goes beside the port.
  lassign [[$block findBTerm $port] getFirstPinLocation] ok x y
  $buffer setLocation $x $y
  puts "Scan enable: $load_count loads, $buffers buffers in $level levels, $removed earlier buffers removed"
}

# Halves along the longer side of the group's box, until each part fits.
proc split_by_location {loads limit} {
  if {[llength $loads] <= $limit} { return [list $loads] }
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
  set half [expr {[llength $sorted] / 2}]
  concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $limit] \
         [split_by_location [lrange $sorted $half end] $limit]
}

# Buffers and inverter pairs under a net are removed and their loads joined to
# it. A load behind an odd number of inverters stops the run.
proc merge_buffer_tree {net} {
  set pending [list [list $net 0]]
  set loads {}
  set old_cells {}
  set old_nets {}
  while {[llength $pending]} {
    lassign [lindex $pending 0] current inverted
    set pending [lrange $pending 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      # The placer's repair may also use the clock inverters (CKINVDC).
      if {![regexp {^(BUF|INV|CKINVDC)} [[$inst getMaster] getName] -> kind]} {
        if {$inverted} { error "[$inst getName] takes [$net getName] inverted" }
        lappend loads $iterm
        continue
      }
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal]} {
          lappend pending [list [$pin getNet] [expr {$kind ne "BUF" ? !$inverted : $inverted}]]
        }
      }
      lappend old_cells $inst
    }
    if {$current ne $net} { lappend old_nets $current }
  }

  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  foreach inst $old_cells {
    odb::dbInst_destroy $inst
  }
  foreach old_net $old_nets {
    odb::dbNet_destroy $old_net
  }
  return [llength $old_cells]
}
