# Layout flow: OpenROAD-flow-scripts with laypnr as its OpenROAD, from the netlist of tools/synth.mk as it
# stands. The netlist and SDC are copied in as the flow's 1_2_yosys.v and .sdc, and the step that would make
# them anew is marked old (-o), so neither this make nor the flow's synthesizes. Every input is copied only
# when its content changes, so a stage is redone only for a real change.
FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD := $(HOC_BUILD)/flow
FLOW_INPUTS := $(FLOW_BUILD)/inputs
FLOW_RESULTS := $(FLOW_BUILD)/results
FLOW_NETLIST := $(HOC_BUILD)/synth/hoc.v
FLOW_SDC := constraints/func.sdc
FLOW_SOURCES := flow/config.mk $(wildcard flow/*.tcl)
FLOW_THREADS := 8
FLOW_PNR := /usr/local/bin/laypnr
FLOW_OPENROAD := $(shell command -v openroad)

FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile -f $(CURDIR)/tools/flow_stages.mak \
	DESIGN_CONFIG=$(abspath $(FLOW_INPUTS)/flow/config.mk) \
	DESIGN_HOME=$(abspath $(FLOW_INPUTS)) \
	SYNTH_NETLIST_FILES=$(abspath $(FLOW_NETLIST)) \
	WORK_HOME=$(abspath $(FLOW_BUILD)) \
	RESULTS_DIR=$(abspath $(FLOW_RESULTS)) \
	LOG_DIR=$(abspath $(FLOW_BUILD)/logs) \
	REPORTS_DIR=$(abspath $(FLOW_BUILD)/reports) \
	OBJECTS_DIR=$(abspath $(FLOW_BUILD)/objects) \
	OPENROAD_EXE=$(FLOW_PNR) \
	NUM_CORES=$(FLOW_THREADS) \
	SCAN_CHAIN_REPORT=$(abspath $(FLOW_BUILD)/reports/scan_chains.txt) \
	SCAN_ORDER_REPORT=$(abspath $(FLOW_BUILD)/reports/scan_chains_tree.txt) \
	SLICE_SITES=$(abspath $(FLOW_BUILD)/reports/slice_sites.txt) \
	SPARE_SITES=$(abspath $(FLOW_BUILD)/reports/spare_sites.txt) \
	-o $(abspath $(FLOW_RESULTS))/1_1_yosys_canonicalize.rtlil

FLOW_COPIES := $(addprefix $(FLOW_INPUTS)/,$(FLOW_SOURCES) $(FLOW_SDC)) \
	$(FLOW_INPUTS)/period $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc

.PHONY: floorplan place cts grt route final flow-picture insertion-check
floorplan: $(FLOW_COPIES)
	$(FLOW_MAKE) floorplan

place: $(FLOW_COPIES)
	$(FLOW_MAKE) place

cts: $(FLOW_COPIES)
	$(FLOW_MAKE) cts

# global route only: the flow's route target would go on to detailed routing
grt: $(FLOW_COPIES)
	$(FLOW_MAKE) grt

route: $(FLOW_COPIES)
	$(FLOW_MAKE) route

# the final database, DEF, netlist and GDS, copied to the names that signoff/hoc.toml gives
FINAL := $(HOC_BUILD)/final
final: $(FINAL)/hoc.def $(FINAL)/hoc.gds $(FINAL)/hoc.v

$(FLOW_RESULTS)/6_final.def $(FLOW_RESULTS)/6_final.gds $(FLOW_RESULTS)/6_final.v &: $(FLOW_COPIES)
	$(FLOW_MAKE) finish

$(FINAL)/hoc.%: $(FLOW_RESULTS)/6_final.%
	@mkdir -p $(@D)
	@cmp -s $< $@ || cp $< $@

flow-picture: $(FLOW_BUILD)/place.png $(FLOW_BUILD)/final.png

# copies that keep their time stamp while the content stays
$(FLOW_INPUTS)/%: %
	@mkdir -p $(@D)
	@cmp -s $< $@ || cp $< $@

# the grade's period, which the constraints read from the environment, as an input of the floorplan
$(FLOW_INPUTS)/period: FORCE
	@mkdir -p $(@D)
	@echo $(CLOCK_PERIOD_PS) | cmp -s - $@ || echo $(CLOCK_PERIOD_PS) > $@

$(FLOW_RESULTS)/1_2_yosys.v: flow-netlist
	@test -f $(FLOW_NETLIST) || { echo "no $(FLOW_NETLIST): run make synth first"; exit 1; }
	@mkdir -p $(@D)
	@cmp -s $(FLOW_NETLIST) $@ || cp $(FLOW_NETLIST) $@

.PHONY: flow-netlist
flow-netlist:

$(FLOW_RESULTS)/1_2_yosys.sdc: $(FLOW_SDC)
	@mkdir -p $(@D)
	@cmp -s $< $@ || cp $< $@

# laypnr writes the DEF, and openroad draws it
$(FLOW_BUILD)/place.def: $(FLOW_RESULTS)/3_place.odb
	ODB_FILE=$(abspath $<) DEF_FILE=$(abspath $@) $(FLOW_PNR) -exit -no_init -threads $(FLOW_THREADS) \
		$(FLOW_HOME)/scripts/write_def.tcl

$(FLOW_BUILD)/cts.def: $(FLOW_RESULTS)/4_cts.odb
	ODB_FILE=$(abspath $<) DEF_FILE=$(abspath $@) $(FLOW_PNR) -exit -no_init -threads $(FLOW_THREADS) \
		$(FLOW_HOME)/scripts/write_def.tcl

# clock insertion delay at SS, in openroad, on the DEF of the tree; INSERTION_DEF, INSERTION_SPEF (routed
# parasitics in place of the placement estimate) and LIMIT_PS may be given
FLOW_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM
FLOW_SLOW_LIBS = $(foreach vt,LVT RVT SLVT,$(wildcard $(FLOW_LIBS)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)) \
	$(FLOW_LIBS)/fakeram_256x64.lib $(FLOW_LIBS)/fakeregfile_64x64.lib
INSERTION_DEF ?= $(FLOW_BUILD)/cts.def
INSERTION_SPEF ?=
LIMIT_PS ?= 380

insertion-check: $(INSERTION_DEF)
	FLOW_HOME=$(FLOW_HOME) LAYOUT_DEF=$< LAYOUT_LEFS="$(LAYOUT_LEFS)" LIBERTY="$(FLOW_SLOW_LIBS)" \
		SDC=$(FLOW_SDC) SPEF=$(INSERTION_SPEF) LIMIT_PS=$(LIMIT_PS) $(FLOW_OPENROAD) -no_init -no_splash -exit checks/insertion_delay.tcl

$(FLOW_BUILD)/place.png: $(FLOW_BUILD)/place.def flow/picture.tcl $(FLOW_INPUTS)/flow/config.mk
	QT_QPA_PLATFORM=offscreen $(FLOW_MAKE) OPENROAD_EXE=$(FLOW_OPENROAD) \
		RUN_SCRIPT=$(abspath flow/picture.tcl) RUN_LOG_NAME_STEM=picture \
		PICTURE_DEF=$(abspath $<) PICTURE_PNG=$(abspath $@) run

$(FLOW_BUILD)/final.png: $(FINAL)/hoc.def flow/picture.tcl $(FLOW_INPUTS)/flow/config.mk
	QT_QPA_PLATFORM=offscreen $(FLOW_MAKE) OPENROAD_EXE=$(FLOW_OPENROAD) \
		RUN_SCRIPT=$(abspath flow/picture.tcl) RUN_LOG_NAME_STEM=picture \
		PICTURE_DEF=$(abspath $<) PICTURE_PNG=$(abspath $@) run
