# ECO 2 on the routed database of release 1.4: the edit of plan.py reconnects spare cells and the revision
# pair, the nets that lost a pin are routed again, the others gain branches, and no cell moves.
source $::env(SCRIPTS_DIR)/load.tcl

# start database, checked against the one that the closing run of release 1.4 built
set digest [lindex [exec sha256sum $::env(ECO_START_DEF)] 0]
if {$::env(ECO_START_HASH) eq "copy"} {
  utl::info FLW 970 "start DEF $::env(ECO_START_DEF) ($digest) is a copy of a build, for a dry run"
} else {
  set expected [lindex [split [string trim [exec cat $::env(ECO_START_HASH)]]] 0]
  if {$digest ne $expected} {
    error "the start DEF hashes to $digest, not to $expected of the closing run of release 1.4"
  }
  utl::info FLW 970 "start DEF $::env(ECO_START_DEF) matches the closing run of release 1.4 ($digest)"
}

load_design start.odb start.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# every cell held where it is
set start_places {}
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list [$inst getMaster] [$inst getLocation] [$inst getOrient] \
    [$inst getPlacementStatus]]
}

# New and rerouted nets keep below M5, so that the upper layers stay as the base has them. The untouched nets
# keep their guides, which reach M7, so the detailed router keeps its own top layer.
set_routing_layers -signal M2-M4
global_route -start_incremental
source $::env(ECO_EDIT)
foreach name $eco_lost_pin_nets {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco2_drc.rpt -droute_end_iter 64 -verbose 1

# no cell added, removed, moved or resized
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_places $name]} {
    utl::warn FLW 971 "cell $name was added"
    incr changed
  } elseif {[dict get $start_places $name] ne [list [$inst getMaster] [$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]} {
    utl::warn FLW 972 "cell $name changed master or place"
    incr changed
  }
}
if {[llength [$block getInsts]] != [dict size $start_places] || $changed} {
  error "the edit added, removed, moved or resized $changed cells"
}
utl::info FLW 973 "[llength $eco_used_cells] spare cells reconnected, [llength $eco_lost_pin_nets] nets routed\
  again, [llength $eco_gained_pin_nets] nets with a new branch, every cell in place"

# the results under the flow's final names, written before extraction, which drops the router's patches
write_db $::env(RESULTS_DIR)/6_final.odb
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
file copy -force $::env(RESULTS_DIR)/start.sdc $::env(RESULTS_DIR)/6_final.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_final.spef
