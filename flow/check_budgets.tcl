# Slice hold budgets against flat timing: tclsh check_budgets.tcl {MODE SDC TABLE}..

# Minimum delays as the SDC sets them
# The SDC runs in an interpreter of its own in which only the delay commands
# do anything, get_ports hands back its patterns and nothing is sourced, so
# the figures come from the SDC's own tables and expressions.
proc minimum_delays {sdc} {
  set reader [interp create]
  $reader eval {
    set delays {}
    proc unknown {args} { return "" }
    proc get_ports {patterns} { return $patterns }
    proc all_inputs {} { return * }
    proc all_outputs {} { return * }
    proc at_mean_arrival {clock} { return [list -clock $clock] }
    proc record {direction arguments} {
      set at [lsearch -exact $arguments -min]
      if {$at < 0} return
      lappend ::delays [list $direction [lindex $arguments end] [lindex $arguments $at+1]]
    }
    proc set_input_delay {args} { record in $args }
    proc set_output_delay {args} { record out $args }
    rename source source_file
    proc source {file} {}
  }
  $reader eval [list source_file $sdc]
  set delays [$reader eval { set delays }]
  interp delete $reader
  return $delays
}

# The last -min delay that names the port, as in the timer
proc port_delay {delays direction port} {
  set found ""
  foreach entry $delays {
    lassign $entry entry_direction patterns delay
    if {$entry_direction ne $direction} continue
    foreach pattern $patterns {
      if {[string match $pattern $port]} { set found $delay }
    }
  }
  return $found
}

# The slice SDC's driving cell adds about a picosecond at FF ahead of the first
# cell, which the flat figure does not carry, so the budgets' margin must hold it.
set failed 0
foreach {mode sdc table} $argv {
  if {![file readable $table]} {
    puts "FAIL $mode: no flat timing figures in $table"
    incr failed
    continue
  }
  set delays [minimum_delays $sdc]
  set groups [dict create]
  set channel [open $table]
  while {[gets $channel line] >= 0} {
    if {[string index $line 0] eq "#" || [string trim $line] eq ""} continue
    lassign $line port group direction available pin
    set budget [port_delay $delays $direction $port]
    if {$budget eq ""} {
      puts "FAIL $mode $group $port: no -min delay in $sdc"
      incr failed
      continue
    }
    set margin [expr {$available - $budget}]
    if {$margin < 0} {
      puts [format "FAIL %s %s %s: budget %.1f ps, flat timing gives %.1f ps at %s" \
        $mode $group $port $budget $available $pin]
      incr failed
    }
    if {![dict exists $groups $group] || $margin < [lindex [dict get $groups $group] 2]} {
      dict set groups $group [list $budget $available $margin $pin]
    }
  }
  close $channel
  if {![dict size $groups]} {
    puts "FAIL $mode: $table holds no ports"
    incr failed
    continue
  }

  puts "\nSlice hold budgets, $mode mode ($sdc against $table)"
  puts [format "  %-17s %9s %9s %9s  %s" group budget available margin "binding pin"]
  dict for {group entry} $groups {
    lassign $entry budget available margin pin
    puts [format "  %-17s %9.1f %9.1f %9.1f  %s" $group $budget $available $margin $pin]
  }
}

if {$failed} {
  puts "\nHold budgets: FAIL, $failed port(s) over what flat timing gives"
  exit 1
}
puts "\nHold budgets: PASS"
