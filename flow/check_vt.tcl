# Threshold-voltage mix of one level's layout
# SLVT leaks most, so the specification allows it on at most 35% of a
# level's cells. Taps, fillers, decaps and the hardened slices are not counted.
source $::env(FLOW_DIR)/common.tcl

set vt_list {LVT RVT SLVT}
read_physical_libraries
if {[info exists ::env(SLICE_LEF)]} { read_lef $::env(SLICE_LEF) }
read_def $::env(DEF)

set counts {LVT 0 RVT 0 SLVT 0}
set total 0
set spares 0
set unknown {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [string match TAPCELL* $name]} continue
  if {[$master getType] eq "CORE_SPACER" || [string match DECAP* $name]} continue
  # Spare cells (all RVT) are counted apart from the design's cells.
  if {[is_spare $inst]} {
    incr spares
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> suffix]} {
    lappend unknown $name
    continue
  }
  dict incr counts [dict get {L LVT R RVT SL SLVT} $suffix]
  incr total
}

if {[llength $unknown] > 0} {
  puts "FAIL vt: [llength $unknown] cells of no known threshold voltage, such as [lindex $unknown 0]"
  exit 1
}
if {$total == 0} {
  puts "FAIL vt: no cells counted in $::env(DEF)"
  exit 1
}

set share [expr {100.0 * [dict get $counts SLVT] / $total}]
puts [format "%s vt: %s, %d cells, LVT %d, RVT %d, SLVT %d (%.1f%%, at most 35%%); %d spare cells apart" \
  [expr {$share <= 35 ? "PASS" : "FAIL"}] $::env(LEVEL) $total \
  [dict get $counts LVT] [dict get $counts RVT] [dict get $counts SLVT] $share $spares]
exit [expr {$share <= 35 ? 0 : 1}]
