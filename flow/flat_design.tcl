# The top and its four slices read flat, for one corner and mode
source $::env(FLOW_DIR)/common.tcl

set mode $::env(MODE)
set corner $::env(CORNER)

# Both netlists, linked flat
# The slice's Liberty view stays unread, so every copy is timed through its
# own netlist and parasitics, clock pins and inner paths included.
read_physical_libraries
read_timing_libraries $corner
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(SLICE_NETLIST)
link_design -hier alpm

read_spef $::env(TOP_SPEF)
foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
  read_spef -path $slice $::env(SLICE_SPEF)
}

# The port budgets count from the mean clock arrival at every register, the
# slices' own included. The top's parasitics are read once more after the
# constraints, since their output loads are timed wrongly until then.
set ::clock_tree_built [expr {$::env(CLOCK_TREE) ? 1 : 0}]
foreach sdc $::env(SDC) { read_sdc $sdc }
read_spef $::env(TOP_SPEF)
