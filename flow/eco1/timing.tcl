# Timing of a layout of ECO 1 or of its start, one corner and one mode a session: the worst setup and hold
# slack, and those of the registers that the ECO changes and of the paths through its gates.
foreach name {LIBERTY NETLIST SPEF SDC CORNER MODE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL eco1_timing: $name is not set"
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

# registers whose D the ECO changes
foreach {label pattern} {
  in_band {loader.convert_in_band$*}
  id_bit_0 {regs.axil_rdata\[0\]$*}
  id_bit_1 {regs.axil_rdata\[1\]$*}
} {
  set pin [get_pins -of_objects [get_cells $pattern] -filter "lib_pin_name == D"]
  if {[llength $pin] != 1} {
    puts "FAIL eco1_timing: $pattern gives [llength $pin] D pins"
    exit 1
  }
  puts "PATH $tag $label setup [slack_of [find_timing_paths -to $pin -path_delay max]]\
    hold [slack_of [find_timing_paths -to $pin -path_delay min]]"
}

# paths through each new gate, on a layout of the ECO
foreach cell [get_cells -quiet eco1_*] {
  set output [get_pins -of_objects $cell -filter "direction == output"]
  puts "PATH $tag [get_full_name $cell] setup [slack_of [find_timing_paths -through $output -path_delay max]]\
    hold [slack_of [find_timing_paths -through $output -path_delay min]]"
}
report_checks -path_delay max -format end -group_path_count 3
report_checks -path_delay min -format end -group_path_count 3
report_checks -to [get_pins -of_objects [get_cells {loader.convert_in_band$*}] -filter "lib_pin_name == D"] \
  -path_delay max -format full -digits 1
