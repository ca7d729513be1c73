# Hold budgets of the slice ports, from flat timing at the fast corner
source $::env(FLOW_DIR)/flat_design.tcl

set slices {u_slice0 u_slice1 u_slice2 u_slice3}

# The slice SDC's hold uncertainty. It stands on both sides of an output's
# check, so it is added back when the top's requirement becomes a delay.
set hold_uncertainty 8.0

# Port groups
set port_groups {
  req_key         in  {req_key*}
  req_tag         in  {req_tag*}
  req_valid       in  {req_valid}
  req_slot        in  {req_slot}
  bc_line_data    in  {bc_line_data*}
  bc_line_control in  {bc_line_addr* bc_line_mem* bc_line_we}
  bc_pivot_data   in  {bc_pivot_data*}
  bc_pivot_control in {bc_pivot_index* bc_pivot_we}
  hz_tag          in  {hz_tag*}
  rst_n           in  {rst_n}
  scan_in         in  {scan_in*}
  scan_en         in  {scan_en}
  rsp_data        out {rsp_nexthop* rsp_tag* rsp_hit}
  rsp_valid       out {rsp_valid}
  hz_conflict     out {hz_conflict}
  scan_out        out {scan_out*}
}

# Earliest or latest of the clk figures that report_arrival or
# report_required prints for a pin, as 'r min:max f min:max'
proc clock_figure {command pin side} {
  with_output_to_variable text { $command -digits 3 $pin }
  set figures {}
  foreach {match low} [regexp -all -inline {[rf] ([-0-9.]+):[-0-9.]+} \
      [join [regexp -all -inline -line {^\(clk [v^]\).*$} $text] " "]] {
    lappend figures $low
  }
  if {![llength $figures]} { return "" }
  tcl::mathfunc::$side {*}$figures
}

# Mean clock arrival at each slice's registers
# Midway between early and late arrival, rising-edge registers only, with
# SRAMs and clock gates left out, as the SDC's reference pin is chosen.
set reference [dict create]
foreach slice $slices {
  set times {}
  foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
    if {![string match $slice/* [get_full_name $pin]]} continue
    set cell [get_cells -of_objects $pin]
    if {[string match fakeram_* [get_property [get_lib_cells -of_objects $cell] name]]} continue
    with_output_to_variable text { report_arrival -digits 3 $pin }
    if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { lappend times [expr {($early + $late) / 2}] }
  }
  dict set reference $slice [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Budget of every pin
# An input's figure is its earliest arrival at the slice's first cell, from
# the slice's mean clock arrival: the largest -min input delay the slice may
# assume. An output's figure is the largest -min output delay: OpenSTA
# requires the data at the pin no earlier than the reference plus the hold
# uncertainty minus that delay, and the top requires it no earlier than its
# own hold requirement, taken without clock reconvergence credit. A negative
# output figure means the top needs the data held past the slice's clock.
set pin_budgets [dict create]
foreach slice $slices {
  set mean [dict get $reference $slice]
  foreach {group direction patterns} $port_groups {
    foreach port_pin [get_pins -quiet [lmap pattern $patterns { format "%s/%s" $slice $pattern }]] {
      set port [string range [get_full_name $port_pin] [string length $slice/] end]
      set wanted [dict get {in input out output} $direction]
      set leaves [lsearch -all -inline -glob [lmap pin [get_pins -of_objects [get_nets $slice/$port]] {
        expr {[get_property $pin direction] eq $wanted ? [get_full_name $pin] : [continue]}
      }] $slice/*]
      if {![llength $leaves]} { error "port budgets: no cell on $slice/$port" }
      set budget ""
      set slack ""
      foreach leaf $leaves {
        set pin [get_pins $leaf]
        if {$direction eq "in"} {
          set arrival [clock_figure report_arrival $pin min]
          if {$arrival eq ""} continue
          set figure [expr {$arrival - $mean}]
        } else {
          set required [clock_figure report_required $pin max]
          if {$required eq ""} continue
          set figure [expr {$mean + $hold_uncertainty - $required}]
        }
        set pin_slack [get_property $pin slack_min]
        if {$budget eq "" || $figure < $budget} { set budget $figure }
        if {$slack eq "" || $pin_slack < $slack} { set slack $pin_slack }
      }
      if {$budget eq ""} continue
      dict lappend pin_budgets $group [list $budget $slack $slice/$port]
    }
  }
}

# Tables
file mkdir $build_dir/reports
set report $build_dir/reports/port_budgets_$mode.rpt
set channel [open $report w]
proc report_line {text} {
  foreach out [list $::channel stdout] { puts $out $text }
}

report_line "Slice port hold budgets, $mode mode, $corner, grade $::env(ALPM_GRADE)"
report_line [format "  mean clock arrival at the slices' registers: %s" \
  [join [lmap {slice mean} $reference { format "%s %.1f ps" $slice $mean }] ", "]]
report_line ""
report_line [format "  %-17s %-4s %5s %9s %9s %9s %9s  %s" group dir pins earliest reference budget "hold" "binding pin"]
report_line [format "  %-17s %-4s %5s %9s %9s %9s %9s" "" "" "" ps ps ps "slack ps"]
foreach {group direction patterns} $port_groups {
  if {![dict exists $pin_budgets $group]} {
    report_line [format "  %-17s %-4s %5d %9s %9s %9s %9s  %s" $group $direction 0 - - - - "not timed in this mode"]
    continue
  }
  set entries [dict get $pin_budgets $group]
  lassign [lindex [lsort -real -index 0 $entries] 0] budget - pin
  set slack [tcl::mathfunc::min {*}[lmap entry $entries { lindex $entry 1 }]]
  set mean [dict get $reference [lindex [split $pin /] 0]]
  # The earliest time is the arrival for an input, the top's requirement for an output
  set earliest [expr {$direction eq "in" ? $mean + $budget : $mean + $hold_uncertainty - $budget}]
  report_line [format "  %-17s %-4s %5d %9.1f %9.1f %9.1f %9.1f  %s" $group $direction [llength $entries] \
    $earliest $mean $budget $slack $pin]
}

# Every port's figure, the least over the four slices, for the budget check
set directions [dict create]
foreach {group direction patterns} $port_groups { dict set directions $group $direction }
set ports [dict create]
dict for {group entries} $pin_budgets {
  foreach entry $entries {
    lassign $entry budget - pin
    set port [join [lrange [split $pin /] 1 end] /]
    if {![dict exists $ports $port] || $budget < [lindex [dict get $ports $port] 1]} {
      dict set ports $port [list $group $budget $pin]
    }
  }
}
set table [open $build_dir/reports/port_budgets_$mode.txt w]
puts $table "# port group direction budget_ps binding_pin"
dict for {port entry} $ports {
  lassign $entry group budget pin
  puts $table [format "%s %s %s %.1f %s" $port $group [dict get $directions $group] $budget $pin]
}
close $table
close $channel
