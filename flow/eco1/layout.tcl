# ECO 1 on the routed database of release 1.1: the edit of plan.py, legalized with every start cell
# fixed, the touched nets routed incrementally, filler put back and the result extracted.
source $::env(SCRIPTS_DIR)/load.tcl

# start database, the one that make rebuilt for release 1.1
set digest [lindex [exec sha256sum $::env(ECO_START_DEF)] 0]
set expected [lindex [split [string trim [exec cat $::env(ECO_START_HASH)]]] 0]
if {$digest ne $expected} {
  error "the start DEF hashes to $digest, not to $expected of the closing run of release 1.1"
}
utl::info FLW 960 "start DEF $::env(ECO_START_DEF) matches the closing run of release 1.1 ($digest)"

load_design start.odb start.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# every start cell fixed before any legalization
set start_status {}
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
utl::info FLW 961 "[dict size $start_status] start cells locked"

global_route -start_incremental
source $::env(ECO_EDIT)
global_connect

# the new gates must be legal where the plan put them
set planned {}
foreach name $eco_new_cells {
  set inst [$block findInst $name]
  dict set planned $name [$inst getLocation]
}
detailed_placement
check_placement
foreach name $eco_new_cells {
  set inst [$block findInst $name]
  if {[$inst getLocation] ne [dict get $planned $name]} {
    error "$name moved from [dict get $planned $name] to [$inst getLocation] in legalization"
  }
}

# nets that lost a pin are routed again in whole, the others keep their wires and gain a branch
foreach name $eco_lost_pin_nets {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco1_drc.rpt -droute_end_iter 64 -verbose 1

# start cells back to their own status, and filler in the gaps that the removed fillers left
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_status $name]} {
    $inst setPlacementStatus [dict get $start_status $name]
  }
}
filler_placement -prefix ECO1_FILLER_ $::env(FILL_CELLS)
global_connect
check_placement

# what the edit added, by master
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $start_status [$inst getName]]} {
    dict incr added [[$inst getMaster] getName]
  }
}
foreach master [lsort [dict keys $added]] {
  utl::info FLW 962 "added $master: [dict get $added $master]"
}
utl::info FLW 963 "cells added [tcl::mathop::+ 0 {*}[dict values $added]], fillers removed [llength $eco_removed_fillers], nets routed [expr {[llength $eco_new_nets] + [llength $eco_lost_pin_nets] + [llength $eco_gained_pin_nets]}]"

# extracted parasitics and the results under the flow's final names
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_final.spef
write_db $::env(RESULTS_DIR)/6_final.odb
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
file copy -force $::env(RESULTS_DIR)/start.sdc $::env(RESULTS_DIR)/6_final.sdc
