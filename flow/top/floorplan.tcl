# Top floorplan: outline, slices, keep-out, SRAMs and pins
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/scan.tcl

read_physical_libraries
read_lef $::env(SLICE_LEF)
read_timing_libraries
read_liberty $::env(SLICE_LIB)
read_verilog $::env(NETLIST)
link_design alpm
apply_router_settings
set_dont_use $top_dont_use_cells

# Scan flip-flops
replace_scan_flops scan_en

read_constraints $::env(SDC)
set_wire_values

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc snap_down {value grid} { expr {floor($value / $grid + 1e-9) * $grid} }
proc snap_up {value grid} { expr {ceil($value / $grid - 1e-9) * $grid} }

# Outline
# The die is set by the slices: two slices and a channel in each column, with a
# strip for port buffers and taps at both ends, and 3:2 across. The x grid
# (1.728 um) holds whole sites and M5 and M7 pitches, the y grid (2.16 um) whole
# rows and M4 pitches, so mirrored slices keep their pins on tracks.
set x_grid 1.728
set y_grid 2.16
set strip 15.0
set channel 10.8

set slice_master [[ord::get_db] findMaster alpm_slice]
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]

set die_height [snap_up [expr {2 * $strip + 2 * $slice_height + $channel}] $y_grid]
set die_width [snap_up [expr {1.5 * $die_height}] $x_grid]
puts [format "Floorplan: slice %.2f x %.2f um, die %.2f x %.2f um (ratio %.3f)" \
  $slice_width $slice_height $die_width $die_height [expr {$die_width / $die_height}]]

# Rows stop 1.08 um short of the die edge, so the endcaps clear the pins.
set core_margin 1.08
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M2-M7

# Slices
# Each copy's bc_* and hz_* pins face the die centre.
set west_x [snap_up $strip $x_grid]
set east_x [snap_down [expr {$die_width - $strip - $slice_width}] $x_grid]
set south_y [snap_up $strip $y_grid]
set north_y [snap_down [expr {$die_height - $strip - $slice_height}] $y_grid]
set column_channel [expr {$north_y - $south_y - $slice_height}]
puts [format "Floorplan: slice columns at x %.3f and %.3f, rows at y %.3f and %.3f, channel %.2f um" \
  $west_x $east_x $south_y $north_y $column_channel]
if {$column_channel > 12.0} {
  error "floorplan: channel between slices is [format %.2f $column_channel] um"
}

foreach {name x y orientation} [list \
    u_slice0 $west_x $north_y R0 \
    u_slice1 $west_x $south_y MX \
    u_slice2 $east_x $north_y MY \
    u_slice3 $east_x $south_y R180] {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}

# Keep-out for the process and voltage monitor
# 5% of the outline at 6:5, centred in x, with its south edge on the north side
# of the slices' channel, so the engine sits just south of it.
set die_centre_x [expr {$die_width / 2}]
set die_centre_y [expr {$die_height / 2}]
set keepout_area [expr {0.05 * $die_width * $die_height}]
set keepout_width [snap_up [expr {sqrt($keepout_area * 1.2)}] $x_grid]
set keepout_height [snap_up [expr {$keepout_area / $keepout_width}] $y_grid]
set keepout_x1 [snap_down [expr {$die_centre_x - $keepout_width / 2}] $x_grid]
set keepout_x2 [expr {$keepout_x1 + $keepout_width}]
set keepout_y1 $north_y
set keepout_y2 [expr {$keepout_y1 + $keepout_height}]
puts [format "Floorplan: keep-out %.2f x %.2f um at (%.2f %.2f), %.2f%% of the die" \
  $keepout_width $keepout_height $keepout_x1 $keepout_y1 \
  [expr {100.0 * $keepout_width * $keepout_height / ($die_width * $die_height)}]]

create_blockage -region [list $keepout_x1 $keepout_y1 $keepout_x2 $keepout_y2]
foreach layer {M1 M2 M3 M4} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    [expr {round($keepout_x1 * $dbu)}] [expr {round($keepout_y1 * $dbu)}] \
    [expr {round($keepout_x2 * $dbu)}] [expr {round($keepout_y2 * $dbu)}]
}

# Rows are cut 1.08 um around the keep-out as well, so no tap or endcap lands
# in it and no rail runs along its edge.
set row_halo 1.08
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_y1 [expr {[$box yMin] / double($dbu)}]
  set row_y2 [expr {[$box yMax] / double($dbu)}]
  if {$row_y2 <= $keepout_y1 - $row_halo || $row_y1 >= $keepout_y2 + $row_halo} continue
  set site [$row getSite]
  set site_width [$site getWidth]
  set origin_x [$box xMin]
  set name [$row getName]
  set orientation [$row getOrient]
  set west_sites [expr {(round(($keepout_x1 - $row_halo) * $dbu) - $origin_x) / $site_width}]
  set east_origin [expr {$origin_x + int(ceil((round(($keepout_x2 + $row_halo) * $dbu) - $origin_x) / double($site_width))) * $site_width}]
  set east_sites [expr {([$box xMax] - $east_origin) / $site_width}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block ${name}_west $site $origin_x [$box yMin] $orientation HORIZONTAL $west_sites $site_width
  odb::dbRow_create $block ${name}_east $site $east_origin [$box yMin] $orientation HORIZONTAL $east_sites $site_width
}

# Master SRAMs
# Two upright pairs flank the engine's column below the keep-out, pins facing
# the engine: the west pair mirrored, the east pair as drawn. Each SRAM that
# faces the back of another gets an 8 um pin channel. The pivot halves stand
# in the engine's column, the queue between the keep-out and the north edge.
set ram_width 16.72
set ram_height 84.0
set pin_channel 8.64
set slice_gap 12.096
set ram_top [snap_down [expr {$die_centre_y - 20.0}] $y_grid]
set ram_y [expr {$ram_top - $ram_height}]
set west_ram_x [snap_up [expr {$west_x + $slice_width + $slice_gap}] $x_grid]
set east_ram_x [snap_down [expr {$east_x - $slice_gap - 2 * $ram_width - $pin_channel}] $x_grid]

foreach {name x y orientation} [list \
    u_master_l1       $west_ram_x $ram_y MY \
    u_master_l2_bank0 [expr {$west_ram_x + $ram_width + $pin_channel}] $ram_y MY \
    u_master_l2_bank1 $east_ram_x $ram_y R0 \
    u_master_leaf     [expr {$east_ram_x + $ram_width + $pin_channel}] [expr {$ram_top - 42.0}] R0 \
    u_master_pivot_lo [snap_down [expr {$die_centre_x + 6.0}] $x_grid] [expr {$ram_y + 30.24}] R0 \
    u_master_pivot_hi [snap_down [expr {$die_centre_x + 6.0}] $x_grid] [expr {$ram_y + 45.36}] R0 \
    u_queue           [snap_down [expr {$die_centre_x + 12.0}] $x_grid] [snap_down [expr {$die_height - $strip - 46.32}] $y_grid] R0] {
  place_macro -macro_name [[find_macro $name] getName] -location [list $x $y] -orientation $orientation -exact
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Decision registers
# The decision register and the valid and slot capture registers are held in
# a box just south of the keep-out, where the slices' inner corners meet. The
# placer would otherwise pull the capture registers towards the counters and
# the APB read mux, and the valid inputs lose the margin that the late change
# needs.
set decision_patterns {u_slot_decision.valid_captured* u_slot_decision.slot_captured*
                       u_slot_decision.bc_line_we* u_slot_decision.bc_pivot_we* u_slot_decision.hold*}
set decision_x1 [snap_down [expr {$die_centre_x - 16.0}] $x_grid]
set decision_x2 [snap_up [expr {$die_centre_x + 16.0}] $x_grid]
set decision_y1 [expr {$keepout_y1 - 12.96}]
set decision_y2 [expr {$keepout_y1 - 2.16}]
set region [odb::dbRegion_create $block decision]
odb::dbBox_create $region [expr {round($decision_x1 * $dbu)}] [expr {round($decision_y1 * $dbu)}] \
  [expr {round($decision_x2 * $dbu)}] [expr {round($decision_y2 * $dbu)}]
set group [odb::dbGroup_create $region decision]
set decision_count 0
foreach inst [$block getInsts] {
  foreach pattern $decision_patterns {
    if {[string match $pattern [$inst getName]]} {
      $group addInst $inst
      incr decision_count
      break
    }
  }
}
puts [format "Floorplan: %d decision and capture registers in (%.2f %.2f) (%.2f %.2f)" \
  $decision_count $decision_x1 $decision_y1 $decision_x2 $decision_y2]
if {$decision_count == 0} {
  error "floorplan: no register matches $decision_patterns"
}

cut_rows -endcap_master TAPCELL_ASAP7_75t_R -halo_width_x 1.08 -halo_width_y 1.08
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 1.08 -halo_width_y 1.08

# Pins
# With PIN_FILE set (the 1.25 GHz grade) every pin is put where the file says,
# which is where the 1.125 GHz grade's floorplan put it, so that both grades
# have the same pins. Otherwise they are drawn as follows.
if {[info exists ::env(PIN_FILE)] && $::env(PIN_FILE) ne ""} {
  place_pins_from_file $::env(PIN_FILE)
} else {
  # Lookup pins
  # Each lookup port sits level with its slice pin on the die edge, so request
  # and result cross the strip in a straight line. Pipes 0 and 1 use the west
  # edge, 2 and 3 the east, by the slices' orientation.
  foreach pipe {0 1 2 3} {
    set slice [$block findInst u_slice$pipe]
    foreach port [get_ports lkp${pipe}_*] {
      set port_name [get_full_name $port]
      set pin_name [string range $port_name [string length lkp${pipe}_] end]
      set box [[$slice findITerm $pin_name] getBBox]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      set x [expr {$pipe < 2 ? 0.0 : $die_width}]
      place_pin -pin_name $port_name -layer M4 -location [list $x $y] -force_to_die_boundary
    }
  }

  # Other pins
  # The update stream faces the queue and APB sits east of it on the north edge.
  # Clock, reset and scan leave the south edge at the centre, where the clock
  # tree starts.
  set_io_pin_constraint -pin_names [get_ports {upd_*}] \
    -region top:[expr {$die_centre_x - 40.0}]-[expr {$die_centre_x + 10.0}]
  set_io_pin_constraint -pin_names [get_ports {apb_*}] \
    -region top:[expr {$die_centre_x + 20.0}]-[expr {$die_centre_x + 90.0}]
  set_io_pin_constraint -pin_names [get_ports {clk rst_n scan_*}] \
    -region bottom:[expr {$die_centre_x - 30.0}]-[expr {$die_centre_x + 30.0}]
  place_pins -hor_layers M4 -ver_layers M5
}

check_macro_placement
report_design_area
write_stage floorplan
