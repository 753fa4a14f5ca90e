read_db $::env(ODB_FILE)
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(SPEF_FILE)

# timing at this corner
report_clock_latency -digits 1
report_checks -path_delay max -format end -group_path_count 3
report_checks -path_delay min -format end -group_path_count 3
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# The writer takes the derates of the constraints into the setup and hold checks of the inputs but not
# into the delay arcs, so the top derates the block's delay arcs as it derates its own cells.
write_timing_model -library_name $::env(LIBRARY_NAME) $::env(LIBERTY_FILE)
