# Spare groups of one level's layout against the level's plan
# Every planned group must stand whole, no spare may lie outside a group, and
# every logic cell must have a group's centre within the reach (Manhattan).
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/spares.tcl

read_physical_libraries
if {[info exists ::env(SLICE_LEF)]} { read_lef $::env(SLICE_LEF) }
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# A layout with one group taken out, for the check's own fault
if {[info exists ::env(REMOVE_GROUP)]} {
  set removed 0
  foreach inst [$block getInsts] {
    if {[string match "$::env(REMOVE_GROUP)_*" [$inst getName]]} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  set net [$block findNet $::env(REMOVE_GROUP)_tie]
  if {$net ne "NULL"} { odb::dbNet_destroy $net }
  if {!$removed} { error "no group $::env(REMOVE_GROUP)" }
  write_def $::env(FAULT_DEF)
  puts "Fault: $removed cells of $::env(REMOVE_GROUP) removed"
  exit 0
}

set failures 0
proc result {ok name detail} {
  global failures
  puts "[expr {$ok ? "PASS" : "FAIL"}] spares $name: $detail"
  if {!$ok} { incr failures }
}

# The plan
set planned {}
foreach line [split [read_text $::env(PLAN)] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lappend planned [lindex $line 0]
}
if {![llength $planned]} {
  puts "FAIL spares plan: no group in $::env(PLAN)"
  exit 1
}

# Cells of each group, by kind
set expected {}
foreach {kind master count} $spare_kinds {
  for {set i 0} {$i < $count} {incr i} { dict set expected ${kind}_$i $master }
}
set groups [dict create]
set stray {}
set used {}
foreach inst [$block getInsts] {
  if {![is_spare $inst]} continue
  if {![regexp {^(spare_g\d+)_(\w+_\d+)$} [$inst getName] -> group cell] || $group ni $planned} {
    lappend stray [$inst getName]
    continue
  }
  dict set groups $group $cell $inst
  # A spare in use has an input off its group's tie net.
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne "${group}_tie"} { lappend used [$inst getName]; break }
  }
}
result [expr {![llength $stray]}] "outside groups" \
  [expr {[llength $stray] ? "[llength $stray] spare cells in no planned group, such as [lindex $stray 0]" : "none"}]

# Whole groups, placed
set centres {}
set incomplete {}
foreach group $planned {
  set cells [expr {[dict exists $groups $group] ? [dict get $groups $group] : {}}]
  set problems {}
  set xs {}
  set ys {}
  dict for {cell master} $expected {
    if {![dict exists $cells $cell]} { lappend problems "$cell missing"; continue }
    set inst [dict get $cells $cell]
    if {[[$inst getMaster] getName] ne $master} { lappend problems "$cell is [[$inst getMaster] getName]" }
    if {![$inst isPlaced]} { lappend problems "$cell not placed" }
    set box [$inst getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
  }
  if {[llength $problems]} {
    lappend incomplete "$group ([lrange $problems 0 2])"
  }
  if {[llength $xs]} {
    lappend centres [list [expr {[::tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[::tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  }
}
result [expr {![llength $incomplete]}] groups \
  [format "%d of %d planned groups whole, %d cells each%s" [expr {[llength $planned] - [llength $incomplete]}] \
    [llength $planned] [dict size $expected] [expr {[llength $incomplete] ? ", [join [lrange $incomplete 0 2] {, }]" : ""}]]

# Coverage
set reach [expr {$::env(REACH) * $dbu}]
set farthest 0
set worst ""
set outside 0
set logic 0
foreach inst [$block getInsts] {
  if {![is_logic_cell $inst]} continue
  incr logic
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set nearest 1e12
  foreach centre $centres {
    lassign $centre cx cy
    set nearest [expr {min($nearest, abs($x - $cx) + abs($y - $cy))}]
  }
  if {$nearest > $reach} { incr outside }
  if {$nearest > $farthest} {
    set farthest $nearest
    set worst [$inst getName]
  }
}
set spare_count [llength [lmap inst [$block getInsts] { expr {[is_spare $inst] ? 1 : [continue]} }]]
result [expr {!$outside}] coverage [format "%d of %d logic cells within %.1f um of a group, farthest %.1f um (%s)" \
  [expr {$logic - $outside}] $logic $::env(REACH) [expr {$farthest / $dbu}] $worst]
puts [format "NOTE spares: %d spare cells (%.1f%% of %d logic cells), %d in use%s" $spare_count \
  [expr {100.0 * $spare_count / $logic}] $logic [llength $used] [expr {[llength $used] ? ": [join $used { }]" : ""}]]

if {$failures} {
  puts "FAIL spares: $::env(LEVEL), $failures failed"
  exit 1
}
puts "PASS spares: $::env(LEVEL), [llength $planned] groups whole, every logic cell within $::env(REACH) um"
