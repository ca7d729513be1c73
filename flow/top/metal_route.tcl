# Routing of the metal fix's nets in a scratch session
# The router moves the wires of nets beside the ones it routes, the clock
# trunk too, whatever their wire type. Here every net that keeps its wiring
# becomes a special net whose shapes are special wires, so the router sees
# them as fixed and routes only the changed nets, on M2 to M5. Only those
# nets' wiring is taken back into the layout. The session starts from the
# DEF, since it stops when built from the database.
source $::env(FLOW_DIR)/common.tcl

set work $build_dir/work
read_physical_libraries
read_lef $::env(SLICE_LEF)
read_def $work/edited.def
set block [ord::get_db_block]

set changed {}
foreach name [split [string trim [read_text $work/changed_nets.txt]] "\n"] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "no net $name" }
  if {[$net getWire] ne "NULL"} { error "$name still has wires" }
  dict set changed $name 1
}

# Held wiring
# A via's shape is its outline placed at its origin, so the origin is the
# shape's corner less the via's own.
set held 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [dict exists $changed [$net getName]]} continue
  set swire [odb::dbSWire_create $net ROUTED]
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      set box [$via getBBox]
      odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "Metal route: $held nets held as special wiring, [dict size $changed] to route"

# Long nets
# The net that crosses from the port-side group to the register side runs
# about 165 um from one INVx2, and its slew is mostly the driver's into the
# wire's capacitance. On a rebuilt 1.125 GHz top, routed at the least
# spacing between busy tracks, it took 32.3 fF against 23.3 fF for a
# route of the same length at 1.25 GHz, and the sign-off read 345.4 ps of
# slew at its load (limit 320). Every changed net whose pins lie more than
# 100 um apart (half perimeter) takes the clock tree's rule, which doubles
# the spacing at the default width, to cut the coupling to its neighbours.
set spaced_rule ""
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] ne "NULL"} {
    set spaced_rule [$net getNonDefaultRule]
    break
  }
}
if {$spaced_rule eq ""} { error "no non-default rule on the clock nets to take for long nets" }
set long_limit [$block micronsToDbu 100]
dict for {name flag} $changed {
  set net [$block findNet $name]
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} { lassign [[$iterm getInst] getLocation] x y }
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] < 2} continue
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$span > $long_limit} {
    $net setNonDefaultRule $spaced_rule
    puts [format "Metal route: %s spans %.1f um and takes the rule %s" $name [$block dbuToMicrons $span] [$spaced_rule getName]]
  }
}

# Route
set_thread_count 8
set_routing_layers -signal M2-M5
global_route -guide_file $work/route.guide -verbose
set shut_in {}
set route_log ""
if {[catch {tee -variable route_log [list detailed_route -output_drc $work/route_drc.rpt -verbose 1]} message]} {
  if {![regexp {No access point for ([^/ ]+)/} $route_log -> shut_in]} { error $message }
  set violations 1
  puts "Metal route: no access point on $shut_in"
} else {
  set violations [detailed_route_num_drvs]
  puts "Metal route: $violations violations"
}

# Unreachable spares
# The router can fail to reach both pins of a small spare among close
# neighbours (a NOR2xp33 on a rebuilt 1.125 GHz top left three end-of-line
# misses on M2), or find no access point on a pin at all. The spares under
# each violation that hold one of its nets, or the one shut in, are written
# out, and the fix is made again without them.
if {$violations} {
  set unreachable {}
  if {$shut_in ne "" && [is_spare [$block findInst $shut_in]]} { lappend unreachable $shut_in }
  if {![file exists $work/route_drc.rpt]} { write_text $work/route_drc.rpt "" }
  set nets {}
  foreach line [split [read_text $work/route_drc.rpt] "\n"] {
    if {[regexp {srcs:(.*)} $line -> sources]} {
      set nets [regexp -all -inline {net:(\S+)} $sources]
      set nets [lmap {match name} $nets { set name }]
    }
    if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\)} $line -> x y]} continue
    set x [$block micronsToDbu $x]
    set y [$block micronsToDbu $y]
    set reach [$block micronsToDbu 0.5]
    foreach name $nets {
      set net [$block findNet $name]
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set box [$inst getBBox]
        if {[is_spare $inst] && $x >= [$box xMin] - $reach && $x <= [$box xMax] + $reach &&
            $y >= [$box yMin] - $reach && $y <= [$box yMax] + $reach} {
          lappend unreachable [$inst getName]
        }
      }
    }
  }
  set unreachable [lsort -unique $unreachable]
  set channel [open $build_dir/unreachable_spares.txt a]
  foreach name $unreachable { puts $channel $name }
  close $channel
  puts "Metal route: spares left out next time: $unreachable"
  exit 1
}

# Layers of the new wiring
set high {}
dict for {name flag} $changed {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { error "$name is left unrouted" }
    continue
  }
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    set layer [expr {[$shape isVia] ? [[[expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}] getTopLayer] getName] : [[$shape getTechLayer] getName]}]
    if {$layer ni {M1 M2 M3 M4 M5}} { lappend high "$name on $layer" }
  }
}
if {[llength $high]} { error "new wiring above M5: [lrange $high 0 4]" }
write_def $work/routed.def
