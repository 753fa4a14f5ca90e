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

# floorplan
export CORE_UTILIZATION = 63
export CORE_ASPECT_RATIO = 0.6667
export CORE_MARGIN = 2.16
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
export POST_GLOBAL_PLACE_TCL = $(DESIGN_HOME)/flow/scan_stitch.tcl
export PRE_RESIZE_TCL = $(DESIGN_HOME)/flow/supply.tcl
export POST_DETAIL_PLACE_TCL = $(DESIGN_HOME)/flow/place_repair.tcl
export PLACE_DENSITY = 0.68
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
