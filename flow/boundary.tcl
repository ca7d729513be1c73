# Worst slack of the paths across the slices' edges, one line a group and side

set boundary_groups {
  hazard_tag      {hz_tag*}
  hazard_conflict {hz_conflict}
  broadcast       {bc_*}
  requests        {req_*}
  results         {rsp_*}
}

proc boundary_slacks {} {
  set lines {}
  foreach {group pins} $::boundary_groups {
    set through [get_pins [lmap slice {u_slice0 u_slice1 u_slice2 u_slice3} { format "%s/%s" $slice $pins }]]
    foreach side {max min} {
      set path [lindex [find_timing_paths -path_delay $side -through $through -group_path_count 1] 0]
      if {$path eq ""} { error "boundary: no $side path through $group" }
      lappend lines [format "Boundary: %-16s %s %8.1f ps  %s" $group \
        [dict get {max setup min hold} $side] [sta::time_sta_ui [$path slack]] [get_full_name [$path pin]]]
    }
  }
  return $lines
}
