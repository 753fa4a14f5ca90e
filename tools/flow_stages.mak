# Read by the flow's make after its own Makefile: hooks that it does not list as inputs of their stage.
$(RESULTS_DIR)/2_1_floorplan.odb: $(DESIGN_CONFIG) $(DESIGN_HOME)/period $(PRE_FLOORPLAN_TCL) $(POST_FLOORPLAN_TCL)
$(RESULTS_DIR)/2_2_floorplan_macro.odb: $(PRE_MACRO_PLACE_TCL) $(POST_MACRO_PLACE_TCL)
$(RESULTS_DIR)/2_3_floorplan_tapcell.odb: $(PRE_TAPCELL_TCL) $(POST_TAPCELL_TCL)
$(RESULTS_DIR)/2_4_floorplan_pdn.odb: $(PRE_PDN_TCL) $(POST_PDN_TCL)
$(RESULTS_DIR)/3_1_place_gp_skip_io.odb: $(PRE_GLOBAL_PLACE_SKIP_IO_TCL) $(POST_GLOBAL_PLACE_SKIP_IO_TCL) \
	$(DESIGN_HOME)/flow/scan_swap.tcl $(DESIGN_HOME)/flow/slice_place.tcl $(DESIGN_HOME)/flow/spare_place.tcl \
	$(DESIGN_HOME)/flow/free_sites.tcl
$(RESULTS_DIR)/3_3_place_gp.odb: $(PRE_GLOBAL_PLACE_TCL) $(POST_GLOBAL_PLACE_TCL) \
	$(DESIGN_HOME)/flow/scan_stitch.tcl $(DESIGN_HOME)/flow/revision_place.tcl $(DESIGN_HOME)/flow/free_sites.tcl
$(RESULTS_DIR)/3_4_place_resized.odb: $(PRE_RESIZE_TCL) $(POST_RESIZE_TCL)
$(RESULTS_DIR)/3_5_place_dp.odb: $(PRE_DETAIL_PLACE_TCL) $(POST_DETAIL_PLACE_TCL)
$(RESULTS_DIR)/4_1_cts.odb: $(PRE_CTS_TCL) $(POST_CTS_TCL) $(TREE_SDC_FILE) \
	$(DESIGN_HOME)/flow/scan_order.tcl
$(RESULTS_DIR)/5_1_grt.odb: $(PRE_GLOBAL_ROUTE_TCL) $(POST_GLOBAL_ROUTE_TCL)
$(RESULTS_DIR)/5_2_route.odb: $(PRE_DETAIL_ROUTE_TCL) $(POST_DETAIL_ROUTE_TCL)
$(RESULTS_DIR)/5_3_fillcell.odb: $(PRE_FILLCELL_TCL) $(POST_FILLCELL_TCL)
$(LOG_DIR)/6_report.log: $(PRE_FINAL_REPORT_TCL)
