# Late change on the routed top: CTRL bit 1 (IDLE_COMMIT) and the idle-cycle commit
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/reports.tcl
source $::env(FLOW_DIR)/eco.tcl

set base_dir $::env(BASE_DIR)
file mkdir $build_dir/reports

read_db $base_dir/final.odb
read_corner_libraries {SS FF}
read_liberty -corner SS $::env(SLICE_LIB)
read_liberty -corner FF $::env(SLICE_FAST_LIB)
set_dont_use $top_dont_use_cells
set_wire_values

# The port budgets count from the mean clock arrival of the routed tree, so
# the parasitics are read ahead of the constraints and once more after them.
read_spef $base_dir/final.spef
set ::clock_tree_built 1
read_constraints $::env(SDC)
read_spef $base_dir/final.spef

set block [ord::get_db_block]

# Report of the change
set report [open $build_dir/reports/late_change.rpt w]
proc note {text} {
  puts $::report $text
  puts "Late change: $text"
}

# Slack into the decision register, the other new endpoints after the change
proc endpoint_slacks {label registers} {
  foreach register $registers {
    set pin [get_pins -of_objects [get_cells $register] -filter "direction == input && name == D"]
    set line [format "%-6s %-44s" $label $register]
    foreach scene {SS FF} {
      foreach side {max min} {
        set path [lindex [find_timing_paths -to $pin -path_delay $side -corner $scene] 0]
        append line [expr {$path eq "" ? "  unconstrained" :
                           [format "  %s %s %7.1f ps" $scene [dict get {max setup min hold} $side] [sta::time_sta_ui [$path slack]]]}]
      }
    }
    note $line
  }
}

proc design_slacks {label} {
  foreach scene {SS FF} {
    lassign [corner_slack $scene max] setup_wns setup_tns
    lassign [corner_slack $scene min] hold_wns hold_tns
    note [format "%-6s top at %s  setup WNS %7.1f ps  TNS %8.1f ps  hold WNS %7.1f ps  TNS %8.1f ps" \
      $label $scene $setup_wns $setup_tns $hold_wns $hold_tns]
  }
}

set decision_name [get_full_name [get_cells {u_slot_decision.bc_pivot_we$*}]]
endpoint_slacks before [list $decision_name]
design_slacks before

# Registers and nets of the change
# Every register keeps its RTL value and shows it inverted on QN, as the
# synthesis record says, so the new logic reads the complements.
proc find_inst {pattern} {
  set cells [get_cells $pattern]
  if {[llength $cells] != 1} { error "$pattern matches [llength $cells] cells" }
  [ord::get_db_block] findInst [get_full_name $cells]
}

proc inverted_output {pattern} {
  [[find_inst $pattern] findITerm QN] getNet
}

proc input_net {inst} {
  [$inst findITerm D] getNet
}

proc distance {inst x y} {
  lassign [$inst getLocation] inst_x inst_y
  expr {abs($inst_x - $x) + abs($inst_y - $y)}
}

# The copy of an input port, behind its port buffer and any further buffers
# or inverter pairs, that has a load nearest to the given point. Repair
# drives the long input nets with inverter pairs as well as buffers.
proc port_copy {port x y} {
  set block [ord::get_db_block]
  set best {}
  set nets [list [list [[$block findBTerm $port] getNet] 0]]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    lassign [lindex $nets $i] net inverted
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [$iterm getAvgXY] ok load_x load_y
      set gap [expr {abs($load_x - $x) + abs($load_y - $y)}]
      if {$i > 0 && !$inverted && (![llength $best] || $gap < [lindex $best 0])} { set best [list $gap $net] }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName] -> kind]} {
        lappend nets [list [[$inst findITerm Y] getNet] [expr {$kind eq "INV" ? !$inverted : $inverted}]]
      }
    }
  }
  lindex $best 1
}

# Leaf nets of a clock's ungated tree are those of its buffers that reach flop
# clock pins. The search never passes a clock gate.
proc clock_leaf {port x y} {
  set block [ord::get_db_block]
  set best {}
  set nets [list [[$block findBTerm $port] getNet]]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [is_spare $inst] || ![string match BUF* [[$inst getMaster] getName]]} continue
      set net [[$inst findITerm Y] getNet]
      lappend nets $net
      set sinks [lmap load [$net getITerms] {
        expr {[[$load getMTerm] getName] eq "CLK" && ![is_spare [$load getInst]] &&
              [regexp {^(SDFH|DFF)} [[[$load getInst] getMaster] getName]] ? $load : [continue]}
      }]
      if {![llength $sinks]} continue
      set gap [distance $inst $x $y]
      if {![llength $best] || $gap < [lindex $best 0]} { set best [list $gap $net] }
    }
  }
  if {![llength $best]} { error "no ungated leaf on $port" }
  lindex $best 1
}

# The scan_en leaf whose buffer stands nearest: the nets of the tree traced
# from the scan_en port through its buffers, that reach scan flop SE pins.
# A spare cell never counts: its inputs hang on its group's tie net.
proc scan_enable_leaf {x y} {
  set block [ord::get_db_block]
  set best {}
  set nets [list [[$block findBTerm scan_en] getNet]]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    set net [lindex $nets $i]
    set leaf 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [is_spare $inst]} continue
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SE"} {
        set leaf 1
      }
    }
    if {!$leaf || $i == 0} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set gap [distance [$iterm getInst] $x $y]
      if {![llength $best] || $gap < [lindex $best 0]} { set best [list $gap $net] }
    }
  }
  if {![llength $best]} { error "no scan_en leaf found from the port" }
  lindex $best 1
}

# The scan_en tree is kept from repair by dont_touch, which refuses new loads
# too, so it is lifted for the connection only.
set edited_nets {}
proc connect_pin {iterm net} {
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $kept
  lappend ::edited_nets [$net getName]
}

# Nets are given as database objects or by name, and a new name makes a new
# net. The cell starts at its anchor, a cell or a point, for the legalizer.
proc add_cell {name master_name anchor pins} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { error "no cell $master_name" }
  set inst [odb::dbInst_create $block $master $name]
  dict for {pin net} $pins {
    if {![string match *_p_odb__dbNet $net]} {
      set name_of_net $net
      set net [$block findNet $name_of_net]
      if {$net eq "NULL"} { set net [odb::dbNet_create $block $name_of_net] }
    }
    connect_pin [$inst findITerm $pin] $net
  }
  $inst setLocation {*}[expr {[llength $anchor] == 2 ? $anchor : [$anchor getLocation]}]
  $inst setPlacementStatus PLACED
  lappend ::new_cells $inst
  return $inst
}

# A gate is named after the net that it drives.
proc add_gate {master_name anchor pins} {
  add_cell [dict get $pins Y]_gate $master_name $anchor $pins
}

proc move_pin {iterm net} {
  lappend ::edited_nets [[$iterm getNet] getName]
  $iterm disconnect
  connect_pin $iterm $net
}

set decision [find_inst {u_slot_decision.bc_pivot_we$*}]
set ctrl_enable [find_inst {u_apb.ctrl_enable$*}]
set read_bit [find_inst {u_apb.read_data[1]$*}]
set enable_first [find_inst {u_core_regs.u_enable_sync.stage1$*}]
set enable_second [find_inst {u_core_regs.u_enable_sync.q$*}]
lassign [$decision getLocation] decision_x decision_y
lassign [$ctrl_enable getLocation] ctrl_x ctrl_y

set before [cell_states {^(FILLER|DECAP)}]
set new_cells {}
remove_fillers
global_route -start_incremental

# CTRL bit 1
# Written with ENABLE in the APB setup cycle of a CTRL write and read back
# beside it. The new register takes its sibling's name form, clock leaf and
# scan enable, and joins chain 19 between two neighbouring apb_pclk flops.
set apb_reset_low [inverted_output {u_reset.apb_reset_n$*}]
set idle_commit_name [string map {ctrl_enable ctrl_idle_commit} [$ctrl_enable getName]]
set apb_leaf [clock_leaf apb_pclk $ctrl_x $ctrl_y]
set scan_leaf [scan_enable_leaf $ctrl_x $ctrl_y]
note "$idle_commit_name takes clock leaf [$apb_leaf getName] and scan_en leaf [$scan_leaf getName]"
set idle_commit_reg [add_cell $idle_commit_name [[$ctrl_enable getMaster] getName] $ctrl_enable [dict create \
  CLK $apb_leaf SE $scan_leaf QN ctrl_idle_commit_low]]
add_gate INVx1_ASAP7_75t_R $ctrl_enable {A ctrl_idle_commit_low Y ctrl_idle_commit}

# Address decode
# CTRL is word 0 in the setup cycle of an idle APB block. Synthesis decodes
# address bits 11 to 7 and the setup phase beside the ports, their only
# loads, so the new decode of those inputs stands there too and a single net
# crosses to the register. That net is some 160 um long, and from an OR4x1
# it reached 0.34 ns of slew at sign-off against the 0.32 ns limit, so its
# gate is the stronger OR4x2.
lassign [[$block findBTerm apb_penable] getFirstPinLocation] ok port_x port_y
set port_side [list $port_x $port_y]
proc port_input {port} { port_copy $port {*}$::port_side }
proc local_input {port} { port_copy $port $::ctrl_x $::ctrl_y }
add_gate INVx1_ASAP7_75t_R $port_side [dict create A [port_input apb_psel] Y ctrl_select_low]
add_gate OR4x1_ASAP7_75t_R $port_side [dict create A [port_input {apb_paddr[8]}] \
  B [port_input {apb_paddr[9]}] C [port_input {apb_paddr[10]}] D [port_input {apb_paddr[11]}] Y ctrl_address_upper]
add_gate OR4x2_ASAP7_75t_R $port_side [dict create A ctrl_address_upper B [port_input {apb_paddr[7]}] \
  C [port_input apb_penable] D ctrl_select_low Y ctrl_port_miss]

add_gate OR4x1_ASAP7_75t_R $ctrl_enable [dict create A [local_input {apb_paddr[2]}] \
  B [local_input {apb_paddr[3]}] C [local_input {apb_paddr[4]}] D [local_input {apb_paddr[5]}] Y ctrl_address_lower]
add_gate OR2x2_ASAP7_75t_R $ctrl_enable \
  [dict create A [local_input {apb_paddr[6]}] B $apb_reset_low Y ctrl_local_miss]
add_gate NOR3x1_ASAP7_75t_R $ctrl_enable {A ctrl_address_lower B ctrl_port_miss C ctrl_local_miss Y ctrl_setup}

# The APB block is idle with both state bits low.
add_gate AND3x1_ASAP7_75t_R $ctrl_enable [dict create A ctrl_setup \
  B [inverted_output {u_apb.state[0]$*}] C [inverted_output {u_apb.state[1]$*}] Y ctrl_access]

# Write and read back
set write_net [local_input apb_pwrite]
add_gate AND2x2_ASAP7_75t_R $ctrl_enable [dict create A ctrl_access B $write_net Y ctrl_write]
add_gate NOR2x1_ASAP7_75t_R $ctrl_enable [dict create A ctrl_write B $apb_reset_low Y ctrl_idle_commit_keep]
add_gate AO22x1_ASAP7_75t_R $ctrl_enable [dict create A1 ctrl_write \
  A2 [local_input {apb_pwdata[1]}] B1 ctrl_idle_commit B2 ctrl_idle_commit_keep Y ctrl_idle_commit_next]
connect_pin [$idle_commit_reg findITerm D] [$block findNet ctrl_idle_commit_next]

add_gate INVx1_ASAP7_75t_R $ctrl_enable [dict create A $write_net Y ctrl_read_enable]
add_gate AND3x1_ASAP7_75t_R $ctrl_enable \
  {A ctrl_access B ctrl_read_enable C ctrl_idle_commit Y ctrl_idle_commit_read}
set read_bit_old [input_net $read_bit]
add_gate OR2x2_ASAP7_75t_R $read_bit [dict create A $read_bit_old B ctrl_idle_commit_read Y read_data_1_next]
move_pin [$read_bit findITerm D] [$block findNet read_data_1_next]

# Chain 19
# The new flop goes after the chain flop nearest to it, ahead of that flop's
# successor. Each stage inverts, and the scan test takes the chain's length
# and polarity from the shifted pattern.
set apb_flops [lmap cell [all_registers -clock [get_clocks apb_pclk] -edge_triggered] {
  set inst [$block findInst [get_full_name $cell]]
  expr {[string match SDFH* [[$inst getMaster] getName]] && $inst ne $idle_commit_reg ? $inst : [continue]}
}]
set best {}
foreach inst $apb_flops {
  if {[is_spare $inst]} continue
  set output [[$inst findITerm QN] getNet]
  foreach iterm [$output getITerms] {
    if {[[$iterm getMTerm] getName] ne "SI" || [$iterm getInst] eq $idle_commit_reg} continue
    set gap [distance $inst $ctrl_x $ctrl_y]
    if {![llength $best] || $gap < [lindex $best 0]} { set best [list $gap $inst $iterm] }
  }
}
if {![llength $best]} { error "no chain of apb_pclk flops to join" }
lassign $best gap chain_before chain_after_pin
connect_pin [$idle_commit_reg findITerm SI] [[$chain_before findITerm QN] getNet]
move_pin $chain_after_pin [$block findNet ctrl_idle_commit_low]
note "$idle_commit_name joins chain 19 after [$chain_before getName], ahead of [[$chain_after_pin getInst] getName]"

# Synchronizer into the core
# Two plain flops beside the decision register, like u_enable_sync, on the
# nearest leaf of the ungated clk tree. They stay out of the chains, as every
# synchronizer does.
set first_name [string map {u_enable_sync u_idle_commit_sync} [$enable_first getName]]
set second_name [string map {u_enable_sync u_idle_commit_sync} [$enable_second getName]]
set core_leaf [clock_leaf clk $decision_x $decision_y]
add_cell $first_name [[$enable_first getMaster] getName] $decision \
  [dict create CLK $core_leaf D ctrl_idle_commit QN idle_commit_first_low]
add_gate INVx1_ASAP7_75t_R $decision {A idle_commit_first_low Y idle_commit_first}
add_cell $second_name [[$enable_second getMaster] getName] $decision \
  [dict create CLK $core_leaf D idle_commit_first QN idle_commit_low]

# Idle-cycle commit
# idle_issue = idle_commit & no valid & commit_pending & ~bc_pivot_we
#              & ~(line_first & line_pending) & reset_n
# It joins the decision register's old input through an OR, so a slot cycle
# issues as before. The valid inputs are the late ones, so each is tapped on
# its buffered copy nearest to the register.
set valids [lmap pipe {0 1 2 3} { port_copy lkp${pipe}_req_valid $decision_x $decision_y }]
add_gate OR4x1_ASAP7_75t_L $decision [dict create \
  A [lindex $valids 0] B [lindex $valids 1] C [lindex $valids 2] D [lindex $valids 3] Y idle_commit_any_valid]
add_gate NOR2x1_ASAP7_75t_L $decision {A idle_commit_any_valid B idle_commit_low Y idle_commit_idle}
add_gate OR2x2_ASAP7_75t_L $decision [dict create \
  A [inverted_output {u_slot_decision.line_first$*}] B [inverted_output {u_slot_decision.line_pending$*}] Y idle_commit_clear_ahead]
add_gate NOR2x1_ASAP7_75t_L $decision [dict create \
  A [inverted_output {u_slot_decision.commit_pending$*}] B [inverted_output {u_reset.core_reset_n$*}] Y idle_commit_ready]
add_gate AND4x1_ASAP7_75t_L $decision [dict create A idle_commit_idle B idle_commit_clear_ahead \
  C [[$decision findITerm QN] getNet] D idle_commit_ready Y idle_commit_issue]
set decision_old [input_net $decision]
add_gate OR2x2_ASAP7_75t_L $decision [dict create A $decision_old B idle_commit_issue Y bc_pivot_we_next]
move_pin [$decision findITerm D] [$block findNet bc_pivot_we_next]

global_connect

# Legal places for the new cells only
# Every other cell is locked while the new ones are legalized, so the routing
# around them stays.
set locked {}
foreach inst [$block getInsts] {
  if {$inst ni $new_cells && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set after [cell_states {^(FILLER|DECAP)}]

# Routing of the edited nets
set wire_lengths {}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} { dict set wire_lengths [$net getName] [[$net getWire] getLength] }
}
dict for {name state} $after {
  if {[dict exists $before $name] && [dict get $before $name] ne $state} { lappend edited_nets {*}[lindex $state 3] }
}
set edited_nets [lsort -unique [lsearch -all -inline -not -regexp $edited_nets {^(VDD|VSS|)$}]]
foreach name $edited_nets {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
detailed_route -output_drc $build_dir/reports/late_change_drc.rpt -verbose 1

# Fill, as in the base layout
set fillers {}
foreach vt $vt_list {
  set suffix [dict get $vt_suffix $vt]
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$suffix
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

# Counts of the change
set added [llength [lmap name [dict keys $after] { expr {[dict exists $before $name] ? [continue] : $name} }]]
set moved 0
set resized 0
dict for {name state} $after {
  if {![dict exists $before $name]} continue
  lassign [dict get $before $name] master location orient
  if {$master ne [lindex $state 0]} { incr resized }
  if {$location ne [lindex $state 1] || $orient ne [lindex $state 2]} { incr moved }
}
set removed [llength [lmap name [dict keys $before] { expr {[dict exists $after $name] ? [continue] : $name} }]]
set rerouted {}
foreach net [$block getNets] {
  set name [$net getName]
  set length [expr {[$net getWire] eq "NULL" ? 0 : [[$net getWire] getLength]}]
  set old_length [expr {[dict exists $wire_lengths $name] ? [dict get $wire_lengths $name] : 0}]
  if {$length != $old_length} { lappend rerouted [list $name $old_length $length] }
}
note "$added cells added, $moved moved, $resized resized, $removed removed"
note "[llength $edited_nets] nets edited, [llength $rerouted] nets with new wires"
foreach inst $new_cells {
  puts $report [format "  added %-48s %-22s at %s" [$inst getName] [[$inst getMaster] getName] \
    [lmap coordinate [$inst getLocation] { $block dbuToMicrons $coordinate }]]
}
foreach net $rerouted {
  lassign $net name old_length length
  puts $report [format "  wire  %-48s %8.2f um, was %8.2f um" $name [$block dbuToMicrons $length] [$block dbuToMicrons $old_length]]
}

check_final_routing
write_stage final
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build_dir/final.v

# Timing after the change
# The new crossing's constraint names the new register, so it is read now.
extract_for_timing $build_dir/final.spef
read_constraints $::env(SDC)
read_constraints $::env(CROSSING_SDC)
read_spef $build_dir/final.spef

endpoint_slacks after [list $decision_name $idle_commit_name [$read_bit getName] $first_name $second_name]
design_slacks after

# The slowest edge on the new cells' pins
set slowest {0 none}
foreach inst $new_cells {
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    set slew [get_property $pin slew_max]
    if {$slew > [lindex $slowest 0]} { set slowest [list $slew [get_full_name $pin]] }
  }
}
note [format "slowest edge on the new cells %.1f ps at %s" {*}$slowest]
set failing [count_violations after]
close $report
report_stage final
if {$failing} {
  puts "Late change: $failing violations left"
  exit 1
}
