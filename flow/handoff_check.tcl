# Hand-off SDC read in a fresh timer session, from the hand-off files and the kit alone
set design $::env(DESIGN)
set corner $::env(CORNER)
set level_dir $::env(LEVEL_DIR)
set sdc_file $::env(HANDOFF_SDC)

# Kit Liberty at the corner, with the SRAMs' single view
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt $::env(FLOW_VT) {
  foreach pattern [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                       OA_${vt}_${corner}_nldm_211120.lib.gz SEQ_${vt}_${corner}_nldm_220123.lib \
                       SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
    read_liberty $library_dir/asap7sc7p5t_$pattern
  }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram_32x46} {
  read_liberty $library_dir/$macro.lib
}

# Every message from here on concerns the hand-off files, and any warning fails the check.
puts "Handoff check: hand-off files of $design, [file tail $sdc_file] at $corner"

# The SDC must stand alone, even where the sign-off procedures happen to be installed.
set channel [open $sdc_file]
set text [read $channel]
close $channel
set leftovers [regexp -all -inline -line {^\s*source\s.*$|^.*\m(?:at_mean_arrival|mean_clock_arrival|clock_arrival)\M.*$} $text]
if {[llength $leftovers]} {
  puts "Error: $sdc_file depends on the sign-off procedures:"
  puts [join $leftovers \n]
  exit 1
}

# Hardened blocks of the level, by their hand-off views
foreach file $::env(BLOCK_LIBS) {
  read_liberty $file
}
read_verilog $level_dir/$design.v
link_design $design

# The parasitics come after the constraints, since port loads set later are
# timed wrongly until the SPEF is read again.
read_sdc $sdc_file
read_spef $level_dir/$design.spef

# Same worst slack as in the session that wrote the SDC
set expected {}
set channel [open $::env(SLACK_FILE)]
foreach line [split [string trim [read $channel]] \n] {
  lassign $line slack_corner side slack
  dict set expected $slack_corner $side $slack
}
close $channel
set faults 0
foreach side {max min} {
  set path [lindex [find_timing_paths -path_delay $side] 0]
  set slack [sta::time_sta_ui [$path slack]]
  set written [dict get $expected $corner $side]
  puts [format "Handoff check: worst %s slack %.2f ps, %.2f ps when written" \
    [dict get {max setup min hold} $side] $slack $written]
  if {abs($slack - $written) > 0.1} {
    puts "Error: the slack differs from the one in the session that wrote the SDC"
    incr faults
  }
}
if {$faults} { exit 1 }
puts "Handoff check: read cleanly"
