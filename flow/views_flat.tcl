foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design hoc
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
report_parasitic_annotation

# arrival and setup slack of every output, one line each
with_output_to_variable text {
  report_checks -to [all_outputs] -path_delay max -format end -group_path_count 1000 -endpoint_path_count 1 -digits 2
}
set file [open $::env(ARRIVALS) w]
foreach line [split $text \n] {
  if {[regexp {^(\S+)\s+\(output\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} $line -> port required arrival slack]} {
    puts $file "$port $arrival $slack"
  }
}
close $file

# sample path
report_checks -to [get_ports comp_tvalid] -path_delay max -format full_clock_expanded -digits 2
