# Settings and procedures shared by every layout stage

# Platform
set platform $::env(FLOW_HOME)/platforms/asap7
set build_dir $::env(BUILD_DIR)
set_thread_count 4

# Libraries at the slow corner (SS, 0.63 V, 100 C)
set corner SS
set vt_list $::env(FLOW_VT)
set vt_suffix {LVT L RVT R SLVT SL}

# Cells kept out of repair
# DFFHQx4 has no scan twin. The small *xp* cells are the platform's own congestion bar.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}

# At the top the DC clock gates (ICGx2p67DC to ICGx8DC) are kept out of repair
# too: their enable needs 74 to 85 ps of setup at SS for a fast edge, against
# 41 to 46 ps for ICGx1 to ICGx5. On the 1.25 GHz top the repairs had sized
# the update queue's input gate, whose enable comes from the upd_valid port,
# to ICGx8DC, and that path was the top's worst (+19.1 ps at sign-off).
set top_dont_use_cells [concat $dont_use_cells {ICG*DC_ASAP7*}]

# Settings of the router beyond OpenROAD's commands, where the tool set has any.
# The database keeps them, so the floorplan stages apply them once.
proc apply_router_settings {} {
  if {[info exists ::env(ROUTER_SETTINGS)] && $::env(ROUTER_SETTINGS) ne ""} {
    uplevel #0 [list source $::env(ROUTER_SETTINGS)]
  }
}

proc read_physical_libraries {} {
  global platform vt_list vt_suffix
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_list {
    read_lef $platform/lef/asap7sc7p5t_28_[dict get $vt_suffix $vt]_1x_220121a.lef
  }
  foreach macro {fakeram_256x128 fakeram_256x64 fakeram_32x46} {
    read_lef $platform/lef/$macro.lef
  }
}

# The SRAMs have one typical view, read at every corner.
proc timing_library_files {library_corner} {
  global platform vt_list
  set files {}
  foreach vt $vt_list {
    foreach pattern [list AO_${vt}_${library_corner}_nldm_211120.lib.gz INVBUF_${vt}_${library_corner}_nldm_220122.lib.gz \
                         OA_${vt}_${library_corner}_nldm_211120.lib.gz SEQ_${vt}_${library_corner}_nldm_220123.lib \
                         SIMPLE_${vt}_${library_corner}_nldm_211120.lib.gz] {
      lappend files $platform/lib/NLDM/asap7sc7p5t_$pattern
    }
  }
  foreach macro {fakeram_256x128 fakeram_256x64 fakeram_32x46} {
    lappend files $platform/lib/NLDM/$macro.lib
  }
  return $files
}

proc read_timing_libraries {{library_corner ""}} {
  global corner
  if {$library_corner eq ""} { set library_corner $corner }
  foreach file [timing_library_files $library_corner] {
    read_liberty $file
  }
}

# Slow and fast corners in one session, for the repairs from the clock tree on
proc read_corner_libraries {corners} {
  define_corners {*}$corners
  foreach library_corner $corners {
    foreach file [timing_library_files $library_corner] {
      read_liberty -corner $library_corner $file
    }
  }
}

# Every warning while the constraints are read stops the run, so that a name
# that matches nothing can't drop a constraint unnoticed. STA-1122 is let
# through: the fast RVT library is a later release whose XOR and XNOR arcs are
# grouped differently, and the timer reports that when it first times such a
# cell, which can fall inside the port budgets' read of the built tree. STA-1556
# only notes that a mode has two scenes when the budgets name none.
proc read_constraints {file {mode ""}} {
  set command [expr {$mode eq "" ? [list read_sdc $file] : [list read_sdc -mode $mode $file]}]
  tee -variable messages -quiet $command
  puts $messages
  set problems [regexp -all -inline -line {^\[(?:WARNING (?!STA-1122|STA-1556)|ERROR).*$} $messages]
  if {[llength $problems]} {
    puts "Error: $file: [llength $problems] warnings while reading the constraints"
    exit 1
  }
}

# Hold repair with the kit's delay cells
# HB1xp67 to HB4xp67 fall under the small cells that the flow bars for pin
# access, but each gives two to three times the delay of a BUFx2 for its area,
# so hold repair may use them.
# The delay cells drive weakly, and a few that hold repair put ahead of long
# nets read 330 to 380 ps of slew once routed, against the 320 ps limit. The
# slews are repaired 30% inside the limit, which replaces those drivers with
# buffers, and hold is repaired once more after that.
proc repair_hold {margin} {
  set delay_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
  foreach pass {1 2} {
    unset_dont_use $delay_cells
    repair_timing -hold -hold_margin $margin
    set_dont_use $delay_cells
    repair_design -slew_margin 30
  }
}

# Both modes for the repairs
# Hold repair must meet the shift mode's port budgets as well as the
# functional ones. The shift mode gets scenes of its own at the same corners,
# made before any parasitics are read so that those reach its scenes too.
proc define_shift_scenes {corners} {
  set_mode func
  set_mode shift
  foreach library_corner $corners {
    define_scene shift_$library_corner -mode shift -liberty [timing_library_files $library_corner]
  }
  set_mode func
}

proc read_mode_constraints {} {
  read_constraints $::env(SDC) func
  read_constraints $::env(SHIFT_SDC) shift
  set_mode func
}

proc set_wire_values {} {
  global platform
  source $platform/setRC.tcl
}

proc write_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
  write_def $build_dir/$name.def
}

# Pins from a pin file (flow/write_pins.py): every port gets the rectangle and
# placement status that the file gives it, and every port must be in it.
proc place_pins_from_file {file} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set placed 0
  foreach line [split [read_text $file] "\n"] {
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} { continue }
    if {[llength $line] != 7} { error "pin file $file: line not understood: $line" }
    lassign $line name layer_name x1 y1 x2 y2 status
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "pin file $file: no port $name" }
    if {[llength [$bterm getBPins]] != 0} { error "pin file $file: port $name placed twice" }
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} { error "pin file $file: no layer $layer_name" }
    if {$status ni {PLACED FIXED}} { error "pin file $file: status $status of $name" }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
    # DEF's FIXED is FIRM in the database
    $bpin setPlacementStatus [dict get {PLACED PLACED FIXED FIRM} $status]
    incr placed
  }
  set missing {}
  foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] == 0} { lappend missing [$bterm getName] }
  }
  if {[llength $missing] > 0} {
    error "pin file $file: [llength $missing] port(s) not in it, such as [lindex $missing 0]"
  }
  puts "Pins: $placed placed from $file"
}

# Port buffers
# Placement puts a buffer at every signal port. Setup repair may take such a
# buffer out and wire the port straight into logic, which sign-off fails.
# After each repair, an input port whose net reaches anything but buffers, or
# an output port not driven by a buffer, gets a buffer of its own again,
# beside the pin. Returns the names of the ports mended.
proc is_port_buffer_master {master} {
  return [regexp {^BUF} [$master getName]]
}

proc mend_port_buffers {buffer_cell} {
  set block [ord::get_db_block]
  set mended {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
    set io [$bterm getIoType]
    set iterms [$net getITerms]
    if {[llength $iterms] == 0} { continue }
    if {$io eq "INPUT"} {
      set bare 0
      foreach iterm $iterms {
        if {![is_port_buffer_master [[$iterm getInst] getMaster]]} { set bare 1 }
      }
      if {!$bare} { continue }
    } elseif {$io eq "OUTPUT"} {
      set driver {}
      foreach iterm $iterms {
        if {[$iterm isOutputSignal]} { set driver $iterm }
      }
      if {$driver eq {} || [is_port_buffer_master [[$driver getInst] getMaster]]} { continue }
    } else {
      continue
    }
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
    # The new buffer follows the net's driver (the input port, or the cell
    # that drives the output port) and drives all of the net's loads.
    insert_buffer -buffer_cell $buffer_cell -net [$net getName] -location [list $x $y] \
      -buffer_name port_mend -net_name port_mend
    lappend mended [$bterm getName]
  }
  puts "Port buffers: [llength $mended] port(s) given a buffer again[expr {[llength $mended] ? ": [join $mended { }]" : ""}]"
  return $mended
}

# Spare cells and their tie nets (flow/spares.tcl) are named spare_g*. No
# check, count or choice of cells by kind takes them for design cells.
proc is_spare {inst} {
  string match spare_g* [$inst getName]
}

proc is_spare_net {net} {
  string match spare_g* [$net getName]
}

proc find_macros {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
  }
  return $macros
}

proc find_macro {name} {
  foreach inst [find_macros] {
    if {[regexp "(^|\\.)$name\\." [$inst getName]]} { return $inst }
  }
  error "no SRAM instance $name"
}

# Every macro lies inside the core, fixed, on no other macro.
proc check_macro_placement {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set macros [find_macros]
  set faults 0
  foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {![$inst isPlaced] || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      puts "Error: macro $name is not fixed ([$inst getPlacementStatus])"
      incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "Error: macro $name lies outside the core"
      incr faults
    }
    foreach other $macros {
      if {$other eq $inst} continue
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        puts "Error: macro $name overlaps [$other getName]"
        incr faults
      }
    }
  }
  if {$faults} { exit 1 }
  puts "Macros: [llength $macros] placed legally"
}

# Clock tree paths of a block's timing model
# The min_clock_tree_path and max_clock_tree_path arcs of the clock pin give
# the block's clock insertion, a table over the pin's input slew.
proc read_text {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

proc write_text {file text} {
  set channel [open $file w]
  puts -nonewline $channel $text
  close $channel
}

proc tree_path_tables {text type} {
  set at [string first "timing_type : $type;" $text]
  if {$at < 0} { error "no $type in the timing model" }
  set rise [regexp -inline -start $at -indices {cell_rise\(([^)]*)\) \{\s*values\("([^"]*)"\)} $text]
  set fall [regexp -inline -start $at -indices {cell_fall\([^)]*\) \{\s*values\("([^"]*)"\)} $text]
  if {[llength $rise] != 3 || [llength $fall] != 2} { error "no tables under $type" }
  list [string range $text {*}[lindex $rise 1]] [lindex $rise 2] [lindex $fall 1]
}

# The text with both tables of the arc moved by offset
proc shift_tree_path {text type offset} {
  lassign [tree_path_tables $text $type] template rise fall
  foreach range [list $fall $rise] {
    set values [lmap value [split [string range $text {*}$range] ,] { format %.2f [expr {$value + $offset}] }]
    set text [string replace $text {*}$range [join $values ,]]
  }
  return $text
}

# The rising insertion of the arc at an input slew, interpolated in its table
proc tree_path_insertion {text type slew} {
  lassign [tree_path_tables $text $type] template rise
  set at [string first "lu_table_template($template)" $text]
  if {$at < 0 || ![regexp -start $at {index_1\("([^"]*)"\)} $text -> index]} { error "no index for $template" }
  set slews [split $index ,]
  set values [split [string range $text {*}$rise] ,]
  set last [expr {[llength $slews] - 1}]
  for {set i 0} {$i < $last - 1 && $slew > [lindex $slews [expr {$i + 1}]]} {incr i} {}
  set x0 [lindex $slews $i]
  set x1 [lindex $slews [expr {$i + 1}]]
  set y0 [lindex $values $i]
  set y1 [lindex $values [expr {$i + 1}]]
  expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}

