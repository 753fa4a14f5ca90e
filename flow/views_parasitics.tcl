read_db $::env(ODB_FILE)
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

# A globally routed database has no metal to extract, so PARASITICS=estimate writes the estimate from
# the global routes in its place. The extraction rules hold one model, which serves both corners.
if {$::env(PARASITICS) eq "estimate"} {
  source $::env(SET_RC_TCL)
  estimate_parasitics -global_routing -spef_file $::env(SPEF_FILE)
} else {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(SPEF_FILE)
}
