# Cells by class and hold buffers by endpoint kind, from a level's final database
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/eco.tcl

set output $::env(OUTPUT)
file mkdir [file dirname $output]
set top_level [expr {[info exists ::env(SLICE_LIB)] && $::env(SLICE_LIB) ne ""}]

read_db $build_dir/final.odb
read_corner_libraries {SS FF}
if {$top_level} {
  read_liberty -corner SS $::env(SLICE_LIB)
  read_liberty -corner FF $::env(SLICE_FAST_LIB)
}
set_wire_values

# Synthesized cells
# Names are compared without the backslashes of escaped identifiers. Placement
# keeps the names of the cells it resizes or turns into scan flip-flops.
set synthesized [dict create]
foreach line [split [read_text $::env(NETLIST)] "\n"] {
  if {[regexp {^\s+[A-Za-z]\w*_ASAP7_75t_\w+\s+(\S+)\s*\(} $line -> name]} {
    dict set synthesized [string map {\\ {}} $name] 1
  }
}

# Classes
# The first rule that matches an instance gives its class. Names come from the
# flow's own scripts (fanout.tcl, scan.tcl, spares.tcl, the clock tree stages,
# late_change.tcl) and from the repair commands' defaults.
set name_rules {
  {^(input|output)\d+$|^port_mend}                            {port buffers}
  {^hfn_\d+_\d+_buffer$}                                      {fan-out trees}
  {^scan_en_}                                                 {scan_en tree}
  {^hold\d+$}                                                 {hold buffers}
  {^(rebuffer|split|load_slew|wire|max_cap|max_length|fanout|remap|gate_clone|clone)\d+$} {repair}
  {_clock_buffer$|^sram_clock_(feed_buffer|repeater)$}       {clock tree}
  {^clkbuf_|^clkload|^delaybuf|^clk_|_clock_delay_\d+$}       {clock tree}
  {_gate$|idle_commit}                                        {late change}
}

proc instance_class {inst} {
  global synthesized name_rules
  set master [$inst getMaster]
  set master_name [$master getName]
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^(FILLER|DECAP)} $master_name] || [$master getType] eq "CORE_SPACER"} { return fill }
  if {[string match TAPCELL* $master_name]} { return taps }
  if {[$master isBlock]} { return macros }
  if {[is_spare $inst]} { return spares }
  if {[dict exists $synthesized $name]} { return logic }
  # Repair splits a tie cell's fan-out, one new cell per load, named after the load.
  if {[string match TIE* $master_name] && [regexp {_\d+$} $name]} { return {tie cells} }
  foreach {pattern class} $name_rules {
    if {[regexp $pattern $name]} { return $class }
  }
  return ""
}

set block [ord::get_db_block]
set table [open $output.cells.tsv w]
puts $table "instance\tcell\tclass\tarea_um2"
set unclassified {}
set hold_buffers {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set class [instance_class $inst]
  if {$class eq ""} {
    lappend unclassified [$inst getName]
    continue
  }
  if {$class eq "hold buffers"} { lappend hold_buffers $inst }
  set master [$inst getMaster]
  set area [expr {[$block dbuToMicrons [$master getWidth]] * [$block dbuToMicrons [$master getHeight]]}]
  puts $table [join [list [string map {\\ {}} [$inst getName]] [$master getName] $class $area] \t]
}
close $table
if {[llength $unclassified]} {
  puts "Error: [llength $unclassified] placed instances in no class: [join $unclassified { }]"
  exit 1
}
puts "Breakdown: [dict size $synthesized] netlist cells, [llength [$block getInsts]] instances classified"

# Hold chains
# A hold buffer driven by another hold buffer joins its driver's chain, and the
# chain's outputs are its buffers that drive no other hold buffer (a chain can
# fork). Each chain is classed by the worst hold path at FF through any of its
# outputs: by the endpoint if that is an SRAM pin, a scan input (SI), an output
# port or a slice pin, else by the startpoint if that is an input port or a
# slice pin, else as register to register. A chain with no such path is
# unconstrained.
proc net_driver_inst {net} {
  if {$net eq "NULL"} { return "" }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

proc is_hold_buffer {inst} {
  expr {$inst ne "" && [regexp {^hold\d+$} [$inst getName]]}
}

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
}

set chains {}
foreach inst $hold_buffers {
  set root $inst
  while {1} {
    set input [lindex [lmap iterm [$root getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
    set driver [net_driver_inst [$input getNet]]
    if {![is_hold_buffer $driver]} break
    set root $driver
  }
  dict lappend chains [$root getName] $inst
}

# Timing at FF on the final layout
# Parasitics go to the timer through a SPEF file, which is removed afterwards.
# The port budgets are read once the tree is built, as at sign-off.
extract_for_timing $output.spef
set ::clock_tree_built 1
foreach file $::env(SDC) { read_constraints $file }
read_spef $output.spef
file delete $output.spef
lassign [corner_slack FF min] hold_wns
puts [format "Breakdown: hold WNS %.1f ps at FF" $hold_wns]

proc port_group {name} {
  set name [regsub {\[\d+\]$} $name {}]
  foreach pattern {lkp*_req_* lkp*_rsp_* req_* rsp_* bc_* hz_tag* hz_conflict upd_* apb_* scan_in* scan_out* scan_en rst_n} {
    if {[string match $pattern $name]} { return $pattern }
  }
  return $name
}

# Kind of one pin at a path's end: a port or slice pin gives its group.
proc pin_kind {pin} {
  if {[$pin is_top_level_port]} { return "port [port_group [get_full_name $pin]]" }
  set cell [get_property [$pin instance] ref_name]
  set pin_name [get_property $pin lib_pin_name]
  if {$cell eq "alpm_slice"} { return "slice [port_group $pin_name]" }
  if {[string match fakeram_* $cell]} { return SRAM }
  if {$pin_name eq "SI"} { return scan }
  return register
}

set table [open $output.hold.tsv w]
puts $table "chain\tbuffers\tkind\tslack_ps\tstartpoint\tendpoint"
dict for {root members} $chains {
  set outputs {}
  foreach inst $members {
    set pin [output_pin $inst]
    set loads [lmap iterm [[$pin getNet] getITerms] { expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]} }]
    if {![llength [lmap load $loads { expr {[is_hold_buffer $load] ? 1 : [continue]} }]]} {
      lappend outputs [get_pins [$inst getName]/[[$pin getMTerm] getName]]
    }
  }
  set path [lindex [find_timing_paths -path_delay min -corner FF -through $outputs -group_path_count 1 -endpoint_path_count 1] 0]
  if {$path eq ""} {
    puts $table [join [list $root [llength $members] unconstrained "" "" ""] \t]
    continue
  }
  set start [pin_kind [$path startpoint]]
  set end [pin_kind [$path endpoint]]
  if {$end ne "register"} {
    set kind $end
  } elseif {[string match {port *} $start] || [string match {slice *} $start]} {
    set kind $start
  } else {
    set kind "register to register"
  }
  puts $table [join [list $root [llength $members] $kind [format %.1f [sta::time_sta_ui [$path slack]]] \
    [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]] \t]
}
close $table
puts "Breakdown: [llength $hold_buffers] hold buffers in [dict size $chains] chains"
