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
# The die outline with the keep-out's placement blockage and its M1 to M4
# obstructions, in DEF and in the level's own coordinates. Other obstructions
# of the level, such as the top's M6 and M7 over the APB block, are the
# layout's own and stay out of the view. Only a level with a keep-out asks
# for it, and then it must find one.
if {[info exists ::env(KEEPOUT)]} {
  set blockages [lmap blockage [$block getBlockages] { if {[$blockage isSoft]} continue else { set blockage } }]
  if {[llength $blockages] != 1} {
    puts "Error: $design has [llength $blockages] hard placement blockages, not one keep-out"
    exit 1
  }
  set keepout [[lindex $blockages 0] getBBox]
  set obstructions {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[lsearch {M1 M2 M3 M4} [[$box getTechLayer] getName]] < 0} continue
    if {[$box xMin] != [$keepout xMin] || [$box yMin] != [$keepout yMin] ||
        [$box xMax] != [$keepout xMax] || [$box yMax] != [$keepout yMax]} continue
    lappend obstructions $obstruction
  }
  if {[llength $obstructions] != 4} {
    puts "Error: $design has [llength $obstructions] obstructions on M1 to M4 over its keep-out, not four"
    exit 1
  }
  set file [open $out_dir/${design}_keepout.def w]
  puts $file "VERSION 5.8 ;"
  puts $file "DIVIDERCHAR \"/\" ;"
  puts $file "BUSBITCHARS \"\[\]\" ;"
  puts $file "DESIGN $design ;"
  puts $file "UNITS DISTANCE MICRONS [$block getDefUnits] ;"
  puts $file "DIEAREA ( [$die xMin] [$die yMin] ) ( [$die xMax] [$die yMax] ) ;"
  puts $file "BLOCKAGES 5 ;"
  puts $file "  - PLACEMENT RECT ( [$keepout xMin] [$keepout yMin] ) ( [$keepout xMax] [$keepout yMax] ) ;"
  foreach obstruction $obstructions {
    set box [$obstruction getBBox]
    puts $file "  - LAYER [[$box getTechLayer] getName] RECT ( [$box xMin] [$box yMin] ) ( [$box xMax] [$box yMax] ) ;"
  }
  puts $file "END BLOCKAGES"
  puts $file "END DESIGN"
  close $file
  puts [format "Handoff: keep-out from (%.3f %.3f) to (%.3f %.3f) um, placement and M1 to M4, in %s" \
    [microns [$keepout xMin]] [microns [$keepout yMin]] [microns [$keepout xMax]] [microns [$keepout yMax]] \
    $out_dir/${design}_keepout.def]
}
