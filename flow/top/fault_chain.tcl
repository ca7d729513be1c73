# A copy of the routed top with one inverter put ahead of a scan flop's SI,
# which the floorplan check must find as a broken chain
source $::env(FLOW_DIR)/common.tcl
read_physical_libraries
read_lef $::env(SLICE_LEF)
read_db $build_dir/$::env(STAGE).odb
set block [ord::get_db_block]

# The first scan flop found that takes SI straight from another flop's QN
set flop ""
foreach inst [$block getInsts] {
  if {[is_spare $inst] || ![string match SDFH* [[$inst getMaster] getName]]} continue
  set driver [[$inst findITerm SI] getNet]
  if {$driver eq "NULL"} continue
  foreach iterm [$driver getITerms] {
    if {[[$iterm getMTerm] getName] eq "QN" && [$iterm getInst] ne $inst} { set flop $inst }
  }
  if {$flop ne ""} break
}
if {$flop eq ""} { error "fault: no flop takes SI from another flop's QN" }

set scan_in [$flop findITerm SI]
set chain_net [$scan_in getNet]
set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx1_ASAP7_75t_R] fault_chain_inverter]
set net [odb::dbNet_create $block fault_chain_net]
$scan_in disconnect
[$inverter findITerm A] connect $chain_net
[$inverter findITerm Y] connect $net
$scan_in connect $net
puts "Fault: inverter ahead of [$flop getName]/SI"
write_def $::env(FAULT_DEF)
