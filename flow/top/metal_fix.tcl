# Write-error fix in metal: spare gates on the D input of the APB block's error register
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/eco.tcl

set start_dir $::env(START_DIR)
set work $build_dir/work
file mkdir $build_dir/reports $work

read_db $start_dir/final.odb
read_corner_libraries {SS FF}
read_liberty -corner SS $::env(SLICE_LIB)
read_liberty -corner FF $::env(SLICE_FAST_LIB)
set_wire_values
read_spef $start_dir/final.spef
set ::clock_tree_built 1
foreach file $::env(SDC) { read_constraints $file }
read_spef $start_dir/final.spef

set block [ord::get_db_block]
set report [open $build_dir/reports/metal_fix_edit.rpt w]
proc note {text} {
  puts $::report $text
  puts "Metal fix: $text"
}

proc find_inst {pattern} {
  set cells [get_cells $pattern]
  if {[llength $cells] != 1} { error "$pattern matches [llength $cells] cells" }
  [ord::get_db_block] findInst [get_full_name $cells]
}

proc distance {inst x y} {
  lassign [$inst getLocation] inst_x inst_y
  expr {abs($inst_x - $x) + abs($inst_y - $y)}
}

set error_reg [find_inst {u_apb.error$*}]
set error_name [$error_reg getName]
lassign [$error_reg getLocation] error_x error_y
set error_pin [get_pins -of_objects [get_cells $error_name] -filter "direction == input && name == D"]
foreach scene {SS FF} {
  foreach side {max min} {
    set path [lindex [find_timing_paths -to $error_pin -path_delay $side -corner $scene] 0]
    note [format "before %s %s at %s: %.1f ps" $error_name [dict get {max setup min hold} $side] $scene \
      [sta::time_sta_ui [$path slack]]]
  }
}

# Held wiring
# M6 and M7 carry the grid and the clock trunk and must not change, so a net
# with any shape on them, or on a via that reaches them, can't be routed
# again and is never chosen as a source.
set held_layers {M6 M7}
proc held_net {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return 0 }
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
      set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
    } else {
      set layers [list [[$shape getTechLayer] getName]]
    }
    foreach layer $layers {
      if {$layer in $::held_layers} { return 1 }
    }
  }
  return 0
}

# Spares
# Each gate takes the free spare of its kind nearest to the anchor.
# A spare is free while every input hangs on its group's tie net and its
# output is open.
proc spare_free {inst} {
  if {[$inst getName] in $::unreachable} { return 0 }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {[$mterm getIoType] eq "OUTPUT"} {
      if {$net ne "NULL"} { return 0 }
    } elseif {$net eq "NULL" || ![string match spare_g*_tie [$net getName]]} {
      return 0
    }
  }
  return 1
}

# Spares whose pins an earlier attempt's router could not reach
set unreachable {}
if {[file exists $build_dir/unreachable_spares.txt]} {
  set unreachable [split [string trim [read_text $build_dir/unreachable_spares.txt]]]
  note "left out as unreachable: $unreachable"
}

# Either drive strength of a kind serves, the first one named before the
# other within a group. A group keeps its INVx2 for the net that leaves it:
# on a rebuilt 1.125 GHz top the select inverter otherwise took the port
# group's only INVx2, and the net to the register side came from a group
# 160 um away (512 ps of slew). NOR2x1 and NAND2x1 go before the xp33 and
# xp5 cells, whose close pins left the router end-of-line misses on M2.
set kinds {nor2 nor2s|nor2 nand2 nand2s|nand2 inv inv|inv2 inv2 inv2 buf buf xor2 xor2 aoi21 aoi21 oai21 oai21 ao22 ao22}
set used {}
set changed_nets {}
proc take_spare {kind} {
  global used
  lassign $::anchor error_x error_y
  set best {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp "^spare_g\\d+_([dict get $::kinds $kind])_\\d+\$" [$inst getName] -> strength] || $inst in $used || ![spare_free $inst]} continue
    set rank [lsearch -exact [split [dict get $::kinds $kind] |] $strength]
    set gap [expr {[distance $inst $error_x $error_y] + $rank * [[ord::get_db_block] micronsToDbu 5]}]
    if {![llength $best] || $gap < [lindex $best 0]} { set best [list $gap $inst] }
  }
  if {![llength $best]} { error "no free spare $kind left" }
  lappend used [lindex $best 1]
  lindex $best 1
}

# Connections
# dont_touch refuses any new connection, so it is lifted for the edit and
# set again after it.
proc rewire {iterm net} {
  set inst [$iterm getInst]
  set inst_kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set old_kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_kept
    lappend ::changed_nets [$old getName]
  }
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $kept
  $inst setDoNotTouch $inst_kept
  lappend ::changed_nets [$net getName]
}

# A gate on a spare of the kind, named by the net that it drives
proc gate {kind output inputs} {
  set block [ord::get_db_block]
  set inst [take_spare $kind]
  dict for {pin source} $inputs {
    if {![string match *_p_odb__dbNet $source]} { set source [$block findNet $source] }
    rewire [$inst findITerm $pin] $source
  }
  set net [odb::dbNet_create $block $output]
  rewire [$inst findITerm Y] $net
  puts $::report [format "  %-28s %-22s %s" $output [$inst getName] [[$inst getMaster] getName]]
  return $net
}

# Sources
# A register's complement is its QN net. A port's value is taken from the
# copy behind its buffers, or an inverter pair, with a load nearest to the
# anchor, so the new wires stay short. Every copy is searched through buffers
# and inverters with its polarity, and the root itself only for a register.
# Where every copy of the right polarity has held wiring, the nearest copy of
# the other polarity is taken through a spare inverter, and where every copy
# has, a port's own net through a spare buffer, which keeps the port's net on
# buffers alone.
proc signal_copy {root with_root} {
  lassign $::anchor anchor_x anchor_y
  set best(0) {}
  set best(1) {}
  set nets [list [list $root 0]]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    lassign [lindex $nets $i] net inverted
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_spare $inst]} continue
      lassign [$iterm getAvgXY] ok load_x load_y
      set gap [expr {abs($load_x - $anchor_x) + abs($load_y - $anchor_y)}]
      if {($i > 0 || $with_root) && ![held_net $net] && (![llength $best($inverted)] || $gap < [lindex $best($inverted) 0])} {
        set best($inverted) [list $gap $net]
      }
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName] -> kind]} {
        lappend nets [list [[$inst findITerm Y] getNet] [expr {$kind eq "INV" ? !$inverted : $inverted}]]
      }
    }
  }
  if {[llength $best(0)]} { return [lindex $best(0) 1] }
  set name "metal_[regsub -all {[^A-Za-z0-9]+} [$root getName] _]_copy"
  if {[llength $best(1)]} {
    note "[$root getName]: every copy of its polarity has held wiring, so [[lindex $best(1) 1] getName] is inverted"
    return [gate inv $name [dict create A [lindex $best(1) 1]]]
  }
  if {!$with_root && [llength [$root getBTerms]] && ![held_net $root]} {
    note "[$root getName]: every copy has held wiring, so the port's net takes a spare buffer"
    return [gate buf $name [dict create A $root]]
  }
  error "no copy of [$root getName] off the held layers"
}

# APB setup phase
# Synthesis decodes psel & ~penable as a NOR2 of a copy of penable and an
# inverted copy of psel, mostly beside the ports. That net is taken where it
# has no held wiring, since the ports' own copies may have, and where the
# NOR2 stands within 40 um of the anchor: on a rebuilt 1.25 GHz top it stood
# by the APB block, 150 um from the ports, and the wire up to the port group
# took its slew to 337 ps.
proc copies {port} {
  set found {}
  set nets [list [list [[[ord::get_db_block] findBTerm $port] getNet] 0]]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    lassign [lindex $nets $i] net inverted
    if {$i > 0} { dict set found [$net getName] $inverted }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && ![is_spare $inst] && [regexp {^(BUF|INV)} [[$inst getMaster] getName] -> kind]} {
        lappend nets [list [[$inst findITerm Y] getNet] [expr {$kind eq "INV" ? !$inverted : $inverted}]]
      }
    }
  }
  return $found
}

proc apb_setup_net {} {
  set enable [copies apb_penable]
  set select [copies apb_psel]
  set block [ord::get_db_block]
  dict for {name inverted} $enable {
    if {$inverted} continue
    foreach iterm [[$block findNet $name] getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match NOR2* [[$inst getMaster] getName]]} continue
      set other [[$inst findITerm [expr {[[$iterm getMTerm] getName] eq "A" ? "B" : "A"}]] getNet]
      if {$other eq "NULL" || ![dict exists $select [$other getName]] || ![dict get $select [$other getName]]} continue
      set output [[$inst findITerm Y] getNet]
      lassign $::anchor anchor_x anchor_y
      if {![held_net $output] && [distance $inst $anchor_x $anchor_y] <= [$block micronsToDbu 40]} { return $output }
    }
  }
  return ""
}

proc port_value {port} {
  signal_copy [[[ord::get_db_block] findBTerm $port] getNet] 0
}

proc complement {pattern} {
  signal_copy [[[find_inst $pattern] findITerm QN] getNet] 1
}

puts $report "Gates:"

# Sources and spares are taken near the anchor: the error register, or the
# APB ports for the gates that decode port-side inputs.
set register_side [list $error_x $error_y]
lassign [[$block findBTerm apb_psel] getFirstPinLocation] ok port_x port_y
set port_side [list $port_x $port_y]
set anchor $register_side

set not_reset [complement {u_reset.apb_reset_n$*}]
set not_state0 [complement {u_apb.state[0]$*}]
set not_state1 [complement {u_apb.state[1]$*}]
set not_acknowledge [complement {u_apb.u_acknowledge_sync.q$*}]
set not_write [complement {u_apb.request_write$*}]
foreach bit {0 2 3 4} {
  set not_word($bit) [complement "u_apb.request_word\[$bit\]\$*"]
}
set value(apb_pwrite) [port_value apb_pwrite]
foreach bit {2 3 4 5 6} {
  set value(a$bit) [port_value "apb_paddr\[$bit\]"]
}
set anchor $port_side
set setup [apb_setup_net]
if {$setup eq ""} {
  foreach port {apb_psel apb_penable} {
    set value($port) [port_value $port]
  }
} else {
  note "APB setup phase taken from [$setup getName]"
}
foreach bit {7 8 9 10 11} {
  set value(a$bit) [port_value "apb_paddr\[$bit\]"]
}
set anchor $register_side
set old_next [[$error_reg findITerm D] getNet]
if {[held_net $old_next]} { error "the error register's input net has wires on [join $held_layers { or }]" }
note "sources: [lsort -unique [lmap net [concat $not_reset $not_state0 $not_state1 $not_acknowledge $not_write \
  [lmap bit {0 2 3 4} { set not_word($bit) }] [lmap name [array names value] { set value($name) }]] { $net getName }]]"

# Local term
# A write to ID in the setup cycle of an idle APB block, out of reset:
# paddr[11:2] = 1, psel, not penable, pwrite, both state bits low.
# Address bits 11 to 7, psel and penable have their only copies beside the
# ports, where synthesis decoded them, so their part of the decode stands
# there too, on the nearest group, and one net crosses to the register from
# the group's strong inverter. Without a setup net, the ports are decoded
# anew, and an AO22 whose B inputs stay on the group's tie-low net serves
# as the AND2 of the address terms. The group's tie-high cell stays unused,
# since the sign-off counts a tie cell that gains a load as an added cell.
set anchor $port_side
gate nor2 metal_addr_7_8 [dict create A $value(a7) B $value(a8)]
gate nor2 metal_addr_9_10 [dict create A $value(a9) B $value(a10)]
if {$setup ne ""} {
  gate nand2 metal_addr_high_miss {A metal_addr_7_8 B metal_addr_9_10}
  gate nor2 metal_addr_high_clear [dict create A metal_addr_high_miss B $value(a11)]
  gate nand2 metal_port_busy [dict create A metal_addr_high_clear B $setup]
} else {
  gate nor2 metal_addr_11_enable [dict create A $value(a11) B $value(apb_penable)]
  gate nand2 metal_select_miss [dict create A metal_addr_11_enable B $value(apb_psel)]
  gate ao22 metal_addr_high_clear {A1 metal_addr_7_8 A2 metal_addr_9_10}
  gate inv metal_select_hit {A metal_select_miss}
  gate nand2 metal_port_busy {A metal_addr_high_clear B metal_select_hit}
}
gate inv2 metal_port_setup {A metal_port_busy}

set anchor $register_side
gate nor2 metal_addr_3_4 [dict create A $value(a3) B $value(a4)]
gate nor2 metal_addr_5_6 [dict create A $value(a5) B $value(a6)]
gate nand2 metal_addr_low_miss {A metal_addr_3_4 B metal_addr_5_6}
gate nand2 metal_setup_miss [dict create A metal_port_setup B $value(a2)]
gate nand2 metal_busy [dict create A $not_state0 B $not_state1]
gate nor2 metal_address_hit {A metal_addr_low_miss B metal_setup_miss}
gate nor2 metal_idle_ready [dict create A metal_busy B $not_reset]
gate nand2 metal_id_write_miss [dict create A metal_address_hit B $value(apb_pwrite)]
gate inv metal_idle_busy {A metal_idle_ready}

# Core term
# The acknowledge of a core write to a read-only word, seen in WAIT_ACK
# (state 2) out of reset. The word decode is the RTL's read_only_word:
# (w[4] ^ w[3]) | (w[2] & (w[3] | ~w[0])), which the QN complements give
# with one inverter.
gate inv metal_word_0 [dict create A $not_word(0)]
gate xor2 metal_word_upper [dict create A $not_word(4) B $not_word(3)]
gate aoi21 metal_word_lower [dict create A1 $not_word(3) A2 metal_word_0 B $not_word(2)]
gate nor2 metal_writable {A metal_word_upper B metal_word_lower}
gate nor2 metal_waiting [dict create A $not_reset B $not_state1]
gate nor2 metal_write_done [dict create A $not_acknowledge B $not_write]
gate nand2 metal_ack_miss {A metal_waiting B metal_write_done}
gate nor2 metal_core_ready {A metal_writable B metal_ack_miss}

# Error register input
# next = old | local | core, as OAI21(local misses, ~(old | core)).
gate aoi21 metal_error_keep [dict create A1 metal_core_ready A2 $not_state0 B $old_next]
set error_next [gate oai21 metal_error_next {A1 metal_id_write_miss A2 metal_idle_busy B metal_error_keep}]
rewire [$error_reg findITerm D] $error_next

# Drive strength by reach
# Within a group, the strong cell of a kind drives the net that reaches
# farthest. On tops rebuilt with the mended RTL, the writable term came from
# a NOR2xp33 and ran to the next group, with 307.7 and 401.7 ps of slew at
# its load, while the group's NOR2x1 drove a net within the group.
# Both nets are measured from the strong cell, so a swap is never undone.
proc reach {inst from} {
  lassign [$from getLocation] x y
  set farthest 0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm getInst] eq $inst} continue
    set farthest [expr {max($farthest, [distance [$iterm getInst] $x $y])}]
  }
  return $farthest
}

proc swap_gates {first second} {
  set nets {}
  foreach inst [list $first $second] {
    foreach pin {A B Y} { dict set nets [$inst getName] $pin [[$inst findITerm $pin] getNet] }
  }
  foreach pin {A B Y} {
    rewire [$first findITerm $pin] [dict get $nets [$second getName] $pin]
    rewire [$second findITerm $pin] [dict get $nets [$first getName] $pin]
  }
  note "[$first getName] and [$second getName] swapped, [[[$first findITerm Y] getNet] getName] on [$first getName]"
}

foreach {strong weak} {nor2s nor2 nand2s nand2} {
  set groups {}
  foreach inst $used {
    if {![regexp "^spare_g(\\d+)_($strong|$weak)_\\d+\$" [$inst getName] -> group strength]} continue
    dict lappend groups $group [list $strength $inst]
  }
  dict for {group cells} $groups {
    set swapped 1
    while {$swapped} {
      set swapped 0
      foreach strong_cell $cells {
        lassign $strong_cell strength strong_inst
        if {$strength ne $strong} continue
        foreach weak_cell $cells {
          lassign $weak_cell strength weak_inst
          if {$strength ne $weak || [reach $weak_inst $strong_inst] <= [reach $strong_inst $strong_inst]} continue
          swap_gates $strong_inst $weak_inst
          set swapped 1
          break
        }
        if {$swapped} break
      }
    }
  }
}

# Nets to route
# Every net that gained or lost a pin loses its wires and is routed again
# in the scratch session, and none of them may hold wiring on M6 or M7.
set changed_nets [lsort -unique $changed_nets]
foreach name $changed_nets {
  set net [$block findNet $name]
  if {[held_net $net]} { error "net $name would be routed again but has wires on [join $held_layers { or }]" }
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
write_text $work/changed_nets.txt "[join $changed_nets \n]\n"
note "[llength $used] spares used, [llength $changed_nets] nets to route"
puts $report "Spares used: [lsort [lmap inst $used { $inst getName }]]"
close $report
write_def $work/edited.def
