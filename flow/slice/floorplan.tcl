# Slice floorplan
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/scan.tcl

read_physical_libraries
read_timing_libraries
read_verilog $::env(NETLIST)
link_design alpm_slice
apply_router_settings
set_dont_use $dont_use_cells

# Scan flip-flops
replace_scan_flops scan_en

read_constraints $::env(SDC)

# Core size
# The core is sized for 52% of the routed slice. Its row cells grew by 18%
# from the scan netlist to the routed slice in the last full run (2,202 to
# 2,597 um2: clock tree, hold and repair buffers, taps), so the netlist's cell
# area is scaled by that before the SRAMs are added.
set utilization 0.52
set routed_growth 1.18
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$block dbuToMicrons [$master getWidth]] * [$block dbuToMicrons [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set routed_area [expr {$cell_area * $routed_growth + $macro_area}]
set side [expr {sqrt($routed_area / $utilization)}]

# Height on rows and M4 tracks, width on sites and M5 tracks.
set core_height [expr {round($side / 2.16) * 2.16}]
set core_width [expr {round($routed_area / $utilization / $core_height / 0.432) * 0.432}]
puts [format "Core: cells %.1f um2, macros %.1f um2, %.2f x %.2f um, %.1f%% now and %.1f%% once routed" \
        $cell_area $macro_area $core_width $core_height \
        [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
        [expr {100 * $routed_area / ($core_width * $core_height)}]]

set margin 2.16
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_right + $margin}] [expr {$core_top + $margin}]] \
  -core_area [list $margin $margin $core_right $core_top]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M5 -clock M2-M5

# SRAM band
# The SRAMs stand upright along the north edge with their pins facing west into
# a channel, in lookup order from east (L1) to west (leaves), so the result
# returns west towards its pins.
set channel 8.0
set band {u_l1 u_l2_bank0 u_l2_bank1 u_leaf}
set x $core_right
set band_bottom $core_top
foreach name $band {
  set inst [find_macro $name]
  set width [$block dbuToMicrons [[$inst getMaster] getWidth]]
  set height [$block dbuToMicrons [[$inst getMaster] getHeight]]
  set x [expr {floor(($x - $width) / 0.432) * 0.432}]
  set band_bottom [expr {min($band_bottom, $core_top - $height)}]
  place_macro -macro_name [$inst getName] -location [list $x [expr {$core_top - $height}]] -orientation R0
  set x [expr {$x - $channel}]
}
check_macro_placement

# Rows and taps
# Rows are cut a full channel wide beside each SRAM, so no cells sit in its pin
# channel and no short row is left without a tap.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $channel -halo_width_y 2.0

# Pins
# Drawn for slice 0: requests on the west edge's south half, results on its
# north half, broadcast and interlock at the south end of the east edge below
# the SRAMs, clock, reset and scan on the south edge. With PIN_FILE set (the
# 1.25 GHz grade) every pin is put where the file says, which is where the
# 1.125 GHz grade's floorplan put it, so that both grades have the same pins.
if {[info exists ::env(PIN_FILE)] && $::env(PIN_FILE) ne ""} {
  place_pins_from_file $::env(PIN_FILE)
} else {
  set die_height [expr {$core_top + $margin}]
  proc port_names {pattern} { lmap port [get_ports $pattern] { get_full_name $port } }
  set_io_pin_constraint -pin_names [port_names req_*] -region left:0-[expr {$die_height / 2}]
  set_io_pin_constraint -pin_names [port_names rsp_*] -region left:[expr {$die_height / 2}]-$die_height
  set_io_pin_constraint -pin_names [port_names {bc_* hz_*}] -region right:0-[expr {$band_bottom - 2.0}]
  set_io_pin_constraint -pin_names [port_names {clk rst_n scan_*}] -region bottom:*
  place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2.0
}

write_stage floorplan
