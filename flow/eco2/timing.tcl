# Timing of a layout of ECO 2 or of its start, one grade, mode and corner a session: the worst setup and hold
# slack, and those of the counter's data pins and its clock gate's enables, which the clear reaches.
foreach name {LIBERTY NETLIST SPEF SDC CORNER MODE CLOCK_PERIOD_PS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL eco2_timing: $name is not set"
    exit 1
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
set tag "$::env(MODE) $::env(CORNER)"

proc slack_of {paths} {
  if {[llength $paths] == 0} {
    return "none"
  }
  format "%.1f" [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]]
}

puts "FIGURE $tag setup_ps [slack_of [find_timing_paths -path_delay max]]"
puts "FIGURE $tag hold_ps [slack_of [find_timing_paths -path_delay min]]"

set data [get_pins -of_objects [get_cells {blender.mismatch_count*}] -filter "lib_pin_name == D"]
set enable [get_pins {blender.count_gate.gate/ENA blender.count_gate.gate/SE}]
if {[llength $data] != 16 || [llength $enable] != 2} {
  puts "FAIL eco2_timing: [llength $data] counter data pins and [llength $enable] gate enables"
  exit 1
}
foreach {label pins} [list counter_data $data gate_enable $enable] {
  puts "PATH $tag $label setup [slack_of [find_timing_paths -to $pins -path_delay max]]\
    hold [slack_of [find_timing_paths -to $pins -path_delay min]]"
}
set from_config [find_timing_paths -from [get_clocks cfg_clk] -to $data -path_delay max]
puts "PATH $tag clear_from_cfg_clk setup [slack_of $from_config]"
report_checks -from [get_clocks cfg_clk] -to $data -path_delay max -format full -digits 1
report_checks -path_delay max -format end -group_path_count 3
report_checks -path_delay min -format end -group_path_count 3
