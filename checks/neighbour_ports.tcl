# port timing with the neighbours' clock edge at their arrival, one corner a session
# LIBERTY, NETLIST, SPEF, SDC, CORNER and NEIGHBOUR_ARRIVAL_PS (at SS) in the environment; at another
# corner NEIGHBOUR_SS_MEAN_PS, this block's mean at SS, scales the neighbours' arrival as this tree scales
proc fail {what} {
  puts "FAIL $what"
  exit 1
}

foreach name {LIBERTY NETLIST SPEF SDC CORNER NEIGHBOUR_ARRIVAL_PS} {
  if {![info exists ::env($name)]} {
    fail "neighbour ports: $name is not set"
  }
}
foreach lib $::env(LIBERTY) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design hoc
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)

# the neighbours' edge at this corner
set mean [mean_clock_arrival clk]
puts [format "FIGURE clk_mean_%s_ps %.2f" $::env(CORNER) $mean]
if {$::env(CORNER) eq "SS"} {
  set edge $::env(NEIGHBOUR_ARRIVAL_PS)
} elseif {[info exists ::env(NEIGHBOUR_SS_MEAN_PS)] && $::env(NEIGHBOUR_SS_MEAN_PS) > 0} {
  set edge [expr {$::env(NEIGHBOUR_ARRIVAL_PS) * $mean / $::env(NEIGHBOUR_SS_MEAN_PS)}]
} else {
  fail "neighbour ports: no mean at SS to scale the arrival at $::env(CORNER)"
}
puts [format "FIGURE neighbour_edge_%s_ps %.2f" $::env(CORNER) $edge]
set ::env(NEIGHBOUR_CLOCK_PS) $edge
read_sdc $::env(SDC)

# the stream ports of the clk domain, which face the ISP and the display pipe
set ports [get_ports {isp_* pass_* virt_* comp_* mask_*}]
set inputs [get_ports {isp_* pass_* virt_* comp_* mask_*} -filter "direction == input"]
set outputs [get_ports {isp_* pass_* virt_* comp_* mask_*} -filter "direction == output"]
if {![llength $inputs] || ![llength $outputs]} {
  fail "neighbour ports: no stream ports"
}
set status 0

# no data input may reach a clock gate's enable, since the gate is clocked ahead of the registers
set enables [get_pins -hierarchical -quiet */ENA]
if {![llength $enables]} {
  fail "neighbour ports: no clock gate enables found"
}
set gate_inputs [lmap port [all_inputs] {
  expr {[get_full_name $port] in {clk cfg_clk rst_n cfg_rst_n scan_en} ? [continue] : $port}
}]
set gate_paths [find_timing_paths -from $gate_inputs -to $enables -unconstrained -group_path_count 1000 -endpoint_path_count 1]
puts "FIGURE port_gate_enables_$::env(CORNER) [llength $gate_paths]"
foreach path $gate_paths {
  puts "FAIL neighbour ports: [get_full_name [get_property $path startpoint]] reaches the clock gate enable [get_full_name [get_property $path endpoint]]"
  set status 1
}

foreach {kind delay from to} [list \
    input_setup max $inputs {} input_hold min $inputs {} \
    output_setup max {} $outputs output_hold min {} $outputs] {
  set args [list -path_delay $delay -format end]
  if {[llength $from]} { lappend args -from $from } else { lappend args -to $to }
  set paths [find_timing_paths {*}[lrange $args 0 1] {*}[lrange $args 4 end]]
  if {![llength $paths]} {
    fail "neighbour ports: no $kind path at $::env(CORNER)"
  }
  set slack [get_property [lindex $paths 0] slack]
  puts [format "FIGURE neighbour_%s_%s_ps %.2f" $kind $::env(CORNER) $slack]
  report_checks -path_delay $delay {*}[lrange $args 4 end] -fields {slew cap}
  if {$slack < 0} {
    puts [format "FAIL neighbour ports: %s slack %.2f ps at %s" $kind $slack $::env(CORNER)]
    set status 1
  } else {
    puts [format "PASS neighbour ports: %s slack %.2f ps at %s" $kind $slack $::env(CORNER)]
  }
}
exit $status
