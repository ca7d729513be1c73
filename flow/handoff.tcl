# Netlist, pin order and keep-out view of a level's final database
source $::env(FLOW_DIR)/common.tcl

read_db $build_dir/final.odb
set block [ord::get_db_block]
set design [$block getName]
set out_dir $::env(LEVEL_DIR)
file mkdir $out_dir

# Netlist
# Tap, filler and decap cells have no function and no timing view, so they are left out.
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out_dir/$design.v

proc microns {value} { [ord::get_db_block] dbuToMicrons $value }

# Pin order
# Each pin goes to the die edge it touches, in order along that edge (south and
# north from west to east, west and east from south to north).
set die [$block getDieArea]
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set gaps [list west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
                     south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
      set edge [lindex [lsort -integer -stride 2 -index 1 $gaps] 0]
      set along [expr {$edge in {west east} ? $y : $x}]
      lappend pins [list $edge [microns $along] [$bterm getName] [[$box getTechLayer] getName]]
    }
  }
}
set order {west 0 north 1 east 2 south 3}
set pins [lsort -command {apply {{a b} {
  upvar order order
  set by_edge [expr {[dict get $order [lindex $a 0]] - [dict get $order [lindex $b 0]]}]
  if {$by_edge != 0} { return $by_edge }
  return [expr {[lindex $a 1] < [lindex $b 1] ? -1 : [lindex $a 1] > [lindex $b 1]}]
}}} $pins]
set file [open $out_dir/${design}_pins.csv w]
puts $file "edge,position_um,pin,layer"
foreach pin $pins {
  lassign $pin edge along name layer
  puts $file [format "%s,%.3f,%s,%s" $edge $along $name $layer]
}
close $file
puts "Handoff: [llength $pins] pins in $out_dir/${design}_pins.csv"

# Keep-out view
# The die outline with every placement blockage and routing obstruction of the
# level, in DEF and in the level's own coordinates. Only a level with a keep-out
# asks for it, and then it must find one.
if {[info exists ::env(KEEPOUT)]} {
  set blockages [$block getBlockages]
  set obstructions [$block getObstructions]
  if {![llength $blockages] || ![llength $obstructions]} {
    puts "Error: $design has [llength $blockages] placement blockages and [llength $obstructions] obstructions, no keep-out"
    exit 1
  }
  set file [open $out_dir/${design}_keepout.def w]
  puts $file "VERSION 5.8 ;"
  puts $file "DIVIDERCHAR \"/\" ;"
  puts $file "BUSBITCHARS \"\[\]\" ;"
  puts $file "DESIGN $design ;"
  puts $file "UNITS DISTANCE MICRONS [$block getDefUnits] ;"
  puts $file "DIEAREA ( [$die xMin] [$die yMin] ) ( [$die xMax] [$die yMax] ) ;"
  puts $file "BLOCKAGES [expr {[llength $blockages] + [llength $obstructions]}] ;"
  foreach blockage $blockages {
    set box [$blockage getBBox]
    puts $file "  - PLACEMENT RECT ( [$box xMin] [$box yMin] ) ( [$box xMax] [$box yMax] ) ;"
  }
  foreach obstruction $obstructions {
    set box [$obstruction getBBox]
    puts $file "  - LAYER [[$box getTechLayer] getName] RECT ( [$box xMin] [$box yMin] ) ( [$box xMax] [$box yMax] ) ;"
  }
  puts $file "END BLOCKAGES"
  puts $file "END DESIGN"
  close $file
  foreach obstruction $obstructions {
    set box [$obstruction getBBox]
    puts [format "Handoff: keep-out on %s from (%.3f %.3f) to (%.3f %.3f) um" [[$box getTechLayer] getName] \
      [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  }
  puts "Handoff: [llength $blockages] placement blockages and [llength $obstructions] obstructions in $out_dir/${design}_keepout.def"
}
