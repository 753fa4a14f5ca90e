export DESIGN_NAME = hoc
export DESIGN_NICKNAME = hoc
export PLATFORM = asap7

# libraries
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*

# The platform sets its own list after this file, so only override keeps this one. Scan flops stay free
# for sizing, and DFFHQx4 is barred because it has no scan twin.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*

# constraints
export SDC_FILE = $(DESIGN_HOME)/constraints/func.sdc
export SCAN_ENABLE_FREE = 1

# floorplan
export CORE_UTILIZATION = 63
export CORE_ASPECT_RATIO = 0.6667
export CORE_MARGIN = 2.16
# The outline is fixed at RTL freeze (bc84aa7), where the synthesized netlist gave 62.9% starting
# utilization at 1.5:1. The die adds the margin on each side: 231.12 x 155.52 um.
export CORE_WIDTH = 226.8
export CORE_HEIGHT = 151.2
export PRE_FLOORPLAN_TCL = $(DESIGN_HOME)/flow/floorplan.tcl
export POST_FLOORPLAN_TCL = $(DESIGN_HOME)/flow/floorplan.tcl
export IO_CONSTRAINTS = $(DESIGN_HOME)/flow/pins.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(DESIGN_HOME)/flow/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
# scan insertion, and supply pins for the cells that it adds
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(DESIGN_HOME)/flow/pre_place.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(DESIGN_HOME)/flow/supply.tcl
export POST_GLOBAL_PLACE_TCL = $(DESIGN_HOME)/flow/post_place.tcl
export PRE_RESIZE_TCL = $(DESIGN_HOME)/flow/resize.tcl
export POST_DETAIL_PLACE_TCL = $(DESIGN_HOME)/flow/place_repair.tcl
export PLACE_DENSITY = 0.68
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# clock tree
# The tree is balanced with a skew bound, and the clock gates stay as synthesis made them. The flow's own
# repair is skipped, because post_cts.tcl first reads the constraints again with propagated clocks.
export PRE_CTS_TCL = $(DESIGN_HOME)/flow/cts.tcl
export POST_CTS_TCL = $(DESIGN_HOME)/flow/post_cts.tcl
export TREE_SDC_FILE = $(DESIGN_HOME)/constraints/func.sdc
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
                  -root_buf BUFx12f_ASAP7_75t_L -max_skew 30 -no_gate_clones -no_inverters
export SKIP_CTS_REPAIR_TIMING = 1
export TREE_DELAY_CELL = BUFx4_ASAP7_75t_L
# the cell of each macro clock gate, which drives its pin directly
export TREE_MACRO_GATE = ICGx8DC_ASAP7_75t_L
# macro clock feeds: the farthest tree buffer that may feed a macro gate (um), how far ahead of the
# registers' mean the macros are clocked (ps, at SS by the placement estimate), and the window (ps) that
# the feed's arrival must fall in
# The reach is 150 um because the store_low gate in the north-east corner found no feed in its window
# within 60 um once the spare flops joined the tree, and its pin, 27 ps after the registers' mean, then
# bounded the routed trim of the whole tree at 348 ps of mean insertion.
export TREE_MACRO_REACH = 150
export TREE_MACRO_LEAD = 20
export TREE_MACRO_WINDOW = 6
# Latest register or macro clock pin by the placement estimate, never exceeded. Routed and extracted, the
# latest sink reads about 15 ps earlier than this estimate, and the routed repair then trims the root
# delay to TREE_ROUTED_LATEST, so the estimate is aimed past that figure.
export TREE_LATEST_TARGET = 385
# Margins for the repair after the tree, under names of their own, because the floorplan step's repair
# reads the flow's SETUP_SLACK_MARGIN and would change the placement.
export TREE_SETUP_MARGIN = 10
export TREE_HOLD_MARGIN = 5

# global route
export PRE_GLOBAL_ROUTE_TCL = $(DESIGN_HOME)/flow/grt.tcl

# timing repair on the routed database, before the filler cells
export PRE_FILLCELL_TCL = $(DESIGN_HOME)/flow/eco.tcl
export ECO_SETUP_MARGIN = 5
export ECO_HOLD_MARGIN = 5
# latest register or macro clock pin at SS on extracted parasitics, which the root delay is trimmed to
export TREE_ROUTED_LATEST = 375

# final report
export PRE_FINAL_REPORT_TCL = $(DESIGN_HOME)/flow/final.tcl
