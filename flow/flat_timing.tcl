# Flat timing of the top with its four slices, one corner and mode a session
source $::env(FLOW_DIR)/flat_design.tcl
source $::env(FLOW_DIR)/boundary.tcl

file mkdir $build_dir/reports
set report $build_dir/reports/flat_${mode}_$corner.rpt
set channel [open $report w]

proc report_block {title script} {
  uplevel #0 [list with_output_to_variable ::report_text $script]
  foreach out [list $::channel stdout] {
    puts $out "\n$title"
    puts $out [string trimright $::report_text]
  }
}

proc report_line {text} {
  foreach out [list $::channel stdout] { puts $out $text }
}

# Summary
set setup_slacks [lmap path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  sta::time_sta_ui [$path slack]
}]
set hold_slacks [lmap path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1] {
  sta::time_sta_ui [$path slack]
}]
proc negative_sum {slacks} { tcl::mathop::+ 0 {*}[lmap slack $slacks { expr {$slack < 0 ? $slack : [continue]} }] }
report_line "Flat timing, $mode mode, $corner"
report_line [format "  setup WNS %7.1f ps  TNS %9.1f ps  %d endpoints failing" \
  [tcl::mathfunc::min {*}$setup_slacks] [negative_sum $setup_slacks] [llength [lsearch -all -inline -regexp $setup_slacks {^-}]]]
report_line [format "  hold  WNS %7.1f ps  TNS %9.1f ps  %d endpoints failing" \
  [tcl::mathfunc::min {*}$hold_slacks] [negative_sum $hold_slacks] [llength [lsearch -all -inline -regexp $hold_slacks {^-}]]]

report_block "Worst 20 setup endpoints" {
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end
}
report_block "Worst 10 hold endpoints" {
  report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end
}

# Failing endpoints by path class
# A class is the unit and register name at each end, with the slice copy,
# the bit and the generate indices left out, so that one table shows which
# structures miss and by how much.
proc path_class {pin} {
  if {[$pin is_top_level_port]} {
    return "port [regsub -all {\[[0-9]+\]|[0-9]+} [get_full_name $pin] {*}]"
  }
  set name [get_full_name [$pin instance]]
  regsub {^u_slice[0-9]/} $name {slice:} name
  regsub {\$.*$} $name {} name
  regsub -all {\[[0-9]+\]} $name {} name
  regsub -all {\.g_[a-z_]+\.} $name {.} name
  return $name
}

proc class_table {title side} {
  set classes [dict create]
  foreach path [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
    set key "[path_class [$path startpoint]] -> [path_class [$path endpoint]]"
    set slack [sta::time_sta_ui [$path slack]]
    if {[dict exists $classes $key]} {
      lassign [dict get $classes $key] count worst total
      dict set classes $key [list [incr count] [expr {min($worst, $slack)}] [expr {$total + $slack}]]
    } else {
      dict set classes $key [list 1 $slack $slack]
    }
  }
  report_line "\n$title"
  if {[dict size $classes] == 0} {
    report_line "  none"
    return
  }
  report_line [format "  %-8s %9s %11s  %s" endpoints "worst ps" "total ps" class]
  foreach key [lsort -command [list compare_worst $classes] [dict keys $classes]] {
    lassign [dict get $classes $key] count worst total
    report_line [format "  %-8d %9.1f %11.1f  %s" $count $worst $total $key]
  }
}

proc compare_worst {classes a b} {
  expr {[lindex [dict get $classes $a] 1] < [lindex [dict get $classes $b] 1] ? -1 : 1}
}

class_table "Failing setup endpoints by class" max
class_table "Failing hold endpoints by class" min

# The worst path of each path group in full, worst group first
report_block "Worst setup path of each group" {
  report_checks -path_delay max -sort_by_slack -group_path_count 1 -fields {fanout cap slew} -digits 1
}
report_block "Worst hold path of each group" {
  report_checks -path_delay min -sort_by_slack -group_path_count 1 -fields {fanout cap slew} -digits 1
}

# Clock arrivals across the hierarchy
# The top's registers against each slice's own, midway between early and
# late arrival, so the balance that the tree aimed at can be read directly.
proc arrival_summary {pins} {
  set times {}
  foreach pin $pins {
    with_output_to_variable text { report_arrival -digits 3 $pin }
    if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { lappend times [expr {($early + $late) / 2}] }
  }
  if {![llength $times]} { return [list 0 "no sinks"] }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  list $mean [format "%5d sinks  min %6.1f  mean %6.1f  max %6.1f ps" [llength $times] \
    [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
}
if {$mode eq "func"} {
  set groups [dict create top {} u_slice0 {} u_slice1 {} u_slice2 {} u_slice3 {}]
  foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
    if {[string match fakeram_* [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]]} continue
    set name [get_full_name $pin]
    set group [expr {[regexp {^(u_slice[0-3])/} $name -> slice] ? $slice : "top"}]
    dict lappend groups $group $pin
  }
  report_line "\nClock arrivals of clk at the registers"
  set means {}
  dict for {group pins} $groups {
    lassign [arrival_summary $pins] mean text
    lappend means $mean
    report_line [format "  %-9s %s" $group $text]
  }
  set spread [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]
  report_line [format "  spread of the means %.1f ps" $spread]
  report_line [format "Clock balance: %s, the means lie %.1f ps apart (at most 10 ps)" \
    [expr {$spread <= 10.0 ? "PASS" : "FAIL"}] $spread]
  report_block "Skew over the whole clk tree" { report_clock_skew -clock clk -digits 1 }
  report_block "Skew over the whole clk tree, hold" { report_clock_skew -hold -clock clk -digits 1 }
}

# Commit term
# The decision register's input, which the late change extends by the idle
# term from the valid inputs.
if {$mode eq "func"} {
  set commit_pin [get_pins -of_objects [get_cells u_slot_decision.bc_pivot_we*] -filter "direction == input && name == D"]
  set commit_slacks {}
  foreach side {max min} {
    set path [lindex [find_timing_paths -path_delay $side -to $commit_pin] 0]
    if {$path eq ""} { error "flat timing: no $side path to the decision register" }
    lappend commit_slacks [sta::time_sta_ui [$path slack]]
  }
  report_line [format "\nCommit term: setup %.1f ps, hold %.1f ps at %s" {*}$commit_slacks [get_full_name $commit_pin]]
}

# Worst slack across the slice edge, for comparison with the top's own timing
report_line ""
foreach line [boundary_slacks] { report_line $line }

# Paths across the slice edge
# Each group is named by the slice pins it passes. The hazard loop leaves the
# top on hz_tag and returns on hz_conflict, within one cycle each way.
foreach {title pins} {
  "Hazard tag into the slices"        {hz_tag*}
  "Hazard conflict out of the slices" {hz_conflict}
  "Broadcast into the slices"         {bc_*}
  "Requests into the slices"          {req_*}
  "Results out of the slices"         {rsp_*}
  "Scan enable into the slices"       {scan_en}
} {
  set through [get_pins [lmap slice {u_slice0 u_slice1 u_slice2 u_slice3} { format "%s/%s" $slice $pins }]]
  foreach side {max min} {
    report_block "$title, worst $side endpoints" [list report_checks -path_delay $side -through $through \
      -group_path_count 5 -endpoint_path_count 1 -format end]
  }
  report_block "$title, worst path" [list report_checks -path_delay max -through $through \
    -fields {slew cap fanout} -digits 1]
}
close $channel
