# Reports of a placed stage

proc report_stage {stage} {
  global build_dir
  set reports $build_dir/reports
  file mkdir $reports

  # Paths and electrical limits
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $reports/${stage}_paths.rpt
  report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/${stage}_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt

  # Cell counts by kind and threshold voltage, taps left out
  set counts {}
  set total 0
  set slvt 0
  set flops 0
  set scan 0
  set buffers 0
  set spares 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [string match TAPCELL* $name]} continue
    if {[[$inst getMaster] getType] eq "CORE_SPACER" || [string match DECAP* $name]} continue
    # Spare cells are counted apart, never as design cells of their kind.
    if {[is_spare $inst]} {
      incr spares
      continue
    }
    incr total
    if {[string match *_SL $name]} { incr slvt }
    if {[regexp {^(SDFH|DFF)} $name]} { incr flops }
    if {[string match SDFH* $name]} { incr scan }
    if {[regexp {^(BUF|HB)} $name]} { incr buffers }
    dict incr counts [regsub {_ASAP7_75t_\w+$} $name {}]
  }
  set by_count [lsort -integer -decreasing -stride 2 -index 1 $counts]

  set summary [open $reports/${stage}_summary.rpt w]
  puts $summary [format "Setup WNS (ps)     %.1f" [sta::worst_slack -max]]
  puts $summary [format "Setup TNS (ps)     %.1f" [sta::total_negative_slack -max]]
  puts $summary [format "Hold WNS (ps)      %.1f" [sta::worst_slack -min]]
  puts $summary [format "Utilization        %.1f%%" [expr {100 * [rsz::utilization]}]]
  puts $summary [format "Cells              %d" $total]
  puts $summary [format "Spare cells        %d" $spares]
  puts $summary [format "Flip-flops         %d (%d scan)" $flops $scan]
  puts $summary [format "Buffers            %d" $buffers]
  puts $summary [format "SLVT cells         %d (%.1f%%)" $slvt [expr {100.0 * $slvt / $total}]]
  puts $summary "Most used cells    [lrange $by_count 0 19]"
  close $summary

  report_design_area
  report_wns
  report_tns
}
