# hand-off views, written by laypnr from the routed database
VIEWS_DB ?= $(HOC_BUILD)/flow/results/6_final.odb
VIEWS_GDS ?= $(HOC_BUILD)/final/hoc.gds
# A database that is routed only globally has no metal to extract, so VIEWS_PARASITICS=estimate takes the
# wires from the global routes instead.
VIEWS_PARASITICS ?= extract
VIEWS_DIR ?= $(HOC_BUILD)/views
VIEWS_WORK := $(VIEWS_DIR)/work
VIEWS_THREADS := 4
VIEWS_PNR := /usr/local/bin/laypnr -exit -no_init -threads $(VIEWS_THREADS)
VIEWS_OPENROAD = $(shell command -v openroad) -exit -no_init -no_splash -threads $(VIEWS_THREADS)
VIEWS_STA = $(shell command -v sta) -no_splash -threads $(VIEWS_THREADS) -exit
VIEWS_PLATFORM = $(FLOW_HOME)/platforms/asap7
VIEWS_RULES = $(VIEWS_PLATFORM)/rcx_patterns.rules

# one corner's libraries: every threshold, and the macros' typical-only views
# The kit's SIMPLE_RVT_FF file of 250407 is the one of 211120 under a second name, so it is left out.
views_libs = $(filter-out %_250407.lib.gz,$(foreach vt,LVT RVT SLVT,\
	$(wildcard $(VIEWS_PLATFORM)/lib/NLDM/asap7sc7p5t_*_$(vt)_$(1)_nldm_2*.lib*))) \
	$(VIEWS_PLATFORM)/lib/NLDM/fakeram_256x64.lib $(VIEWS_PLATFORM)/lib/NLDM/fakeregfile_64x64.lib

VIEWS := $(addprefix $(VIEWS_DIR)/,hoc.lef hoc.v hoc_power.v hoc.spef hoc_ss.lib hoc_ff.lib \
	func_1600.sdc func_1475.sdc shift_1600.sdc shift_1475.sdc) \
	$(if $(VIEWS_GDS),$(VIEWS_DIR)/hoc.gds)

.PHONY: views views-check views-force
views: $(VIEWS)

views-force:

# inputs, copied only when their content changes, so that a view is written again only for a real change
$(VIEWS_WORK)/hoc.odb: views-force
	@test -f "$(VIEWS_DB)" || { echo "no $(VIEWS_DB): route the block first, or give VIEWS_DB"; exit 1; }
	@mkdir -p $(@D)
	@cmp -s $(VIEWS_DB) $@ || cp $(VIEWS_DB) $@

$(VIEWS_WORK)/flow/%.tcl: flow/%.tcl
	@mkdir -p $(@D)
	@cmp -s $< $@ || cp $< $@

# settings as files, rewritten only when they change
views_setting = @mkdir -p $(@D); echo '$(strip $(1))' | cmp -s - $@ || echo '$(strip $(1))' > $@

$(VIEWS_WORK)/ss.libs: views-force
	$(call views_setting,$(call views_libs,SS))

$(VIEWS_WORK)/ff.libs: views-force
	$(call views_setting,$(call views_libs,FF))

$(VIEWS_WORK)/parasitics: views-force
	$(call views_setting,$(VIEWS_PARASITICS) $(VIEWS_RULES))

# The driving cells are left out of the timing views' constraints, because the model would count the clock
# port's driver into every arc.
$(VIEWS_WORK)/func_model.sdc: constraints/func.sdc
	@mkdir -p $(@D)
	@sed '/^[[:space:]]*set_driving_cell/d' $< | cmp -s - $@ || sed '/^[[:space:]]*set_driving_cell/d' $< > $@

# views
$(VIEWS_DIR)/hoc.lef $(VIEWS_DIR)/hoc.v $(VIEWS_DIR)/hoc_power.v &: $(VIEWS_WORK)/hoc.odb \
		$(VIEWS_WORK)/flow/views_abstract.tcl
	ODB_FILE=$< ABSTRACT_LEF=$(VIEWS_DIR)/hoc.lef NETLIST=$(VIEWS_DIR)/hoc.v POWER_NETLIST=$(VIEWS_DIR)/hoc_power.v \
		$(VIEWS_PNR) $(VIEWS_WORK)/flow/views_abstract.tcl > $(VIEWS_WORK)/abstract.log 2>&1 \
		|| { tail -20 $(VIEWS_WORK)/abstract.log; rm -f $(VIEWS_DIR)/hoc.lef $(VIEWS_DIR)/hoc.v $(VIEWS_DIR)/hoc_power.v; exit 1; }

$(VIEWS_DIR)/hoc.spef: $(VIEWS_WORK)/hoc.odb $(VIEWS_WORK)/flow/views_parasitics.tcl $(VIEWS_WORK)/parasitics \
		$(VIEWS_WORK)/ss.libs
	ODB_FILE=$< LIB_FILES="$$(cat $(VIEWS_WORK)/ss.libs)" PARASITICS=$(VIEWS_PARASITICS) RCX_RULES=$(VIEWS_RULES) \
		SET_RC_TCL=$(VIEWS_PLATFORM)/setRC.tcl SPEF_FILE=$@ \
		$(VIEWS_PNR) $(VIEWS_WORK)/flow/views_parasitics.tcl > $(VIEWS_WORK)/parasitics.log 2>&1 \
		|| { tail -20 $(VIEWS_WORK)/parasitics.log; rm -f $@; exit 1; }

# Each corner is written in a session of its own with only its libraries loaded. With both corners loaded,
# the fast view takes the slow corner's clock to output and hides hold misses at the top.
$(VIEWS_DIR)/hoc_%.lib: $(VIEWS_WORK)/hoc.odb $(VIEWS_WORK)/flow/views_timing.tcl $(VIEWS_WORK)/%.libs \
		$(VIEWS_WORK)/func_model.sdc $(VIEWS_DIR)/hoc.spef
	ODB_FILE=$< LIB_FILES="$$(cat $(VIEWS_WORK)/$*.libs)" SDC_FILE=$(VIEWS_WORK)/func_model.sdc \
		SPEF_FILE=$(VIEWS_DIR)/hoc.spef LIBRARY_NAME=hoc_$* LIBERTY_FILE=$@ \
		$(VIEWS_PNR) $(VIEWS_WORK)/flow/views_timing.tcl > $(VIEWS_WORK)/timing_$*.log 2>&1 \
		|| { tail -20 $(VIEWS_WORK)/timing_$*.log; rm -f $@; exit 1; }

# the constraints of each grade with its clk period written in, for a reader that sets no variable
views_grade_sdc = sed -e '/^if {!\[info exists ::env(CLOCK_PERIOD_PS)\]} {$$/,/^}$$/d' \
	-e 's/^set clk_period $$::env(CLOCK_PERIOD_PS)$$/set clk_period $(1)/' $(2)

$(VIEWS_DIR)/%_1600.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	@$(call views_grade_sdc,$(GRADE_PERIOD_1600),$<) | cmp -s - $@ || $(call views_grade_sdc,$(GRADE_PERIOD_1600),$<) > $@
	@! grep -q 'env(CLOCK_PERIOD_PS)' $@ || { echo "$@ still reads CLOCK_PERIOD_PS"; rm $@; exit 1; }

$(VIEWS_DIR)/%_1475.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	@$(call views_grade_sdc,$(GRADE_PERIOD_1475),$<) | cmp -s - $@ || $(call views_grade_sdc,$(GRADE_PERIOD_1475),$<) > $@
	@! grep -q 'env(CLOCK_PERIOD_PS)' $@ || { echo "$@ still reads CLOCK_PERIOD_PS"; rm $@; exit 1; }

$(VIEWS_DIR)/hoc.gds: views-force
	@test -f "$(VIEWS_GDS)" || { echo "no $(VIEWS_GDS): the flow's final stage writes it"; exit 1; }
	@mkdir -p $(@D)
	@cmp -s $(VIEWS_GDS) $@ || cp $(VIEWS_GDS) $@

# flat timing of the handed-over netlist, parasitics and constraints, one corner a session
$(VIEWS_WORK)/flat_%.txt: $(VIEWS_DIR)/hoc.v $(VIEWS_DIR)/hoc.spef $(VIEWS_DIR)/func_$(GRADE).sdc $(VIEWS_WORK)/%.libs \
		$(VIEWS_WORK)/flow/views_flat.tcl
	LIB_FILES="$$(cat $(VIEWS_WORK)/$*.libs)" NETLIST=$(VIEWS_DIR)/hoc.v SPEF_FILE=$(VIEWS_DIR)/hoc.spef \
		SDC_FILE=$(VIEWS_DIR)/func_$(GRADE).sdc ARRIVALS=$@ \
		$(VIEWS_STA) $(VIEWS_WORK)/flow/views_flat.tcl > $(VIEWS_WORK)/flat_$*.log 2>&1 \
		|| { tail -20 $(VIEWS_WORK)/flat_$*.log; rm -f $@; exit 1; }

# the views read back in openroad, against the flat timing and the closing sign-off run of the same layout
VIEWS_SIGNOFF ?= build/signoff/whole
VIEWS_DEF ?= $(HOC_BUILD)/final/hoc.def
views_hash = $$(test -f $(1) && sha256sum $(1) | cut -c1-64)

views-check: $(VIEWS) $(VIEWS_WORK)/flat_ss.txt $(VIEWS_WORK)/flat_ff.txt
	LAYOUT_LEFS="$(LAYOUT_LEFS)" ABSTRACT_LEF=$(VIEWS_DIR)/hoc.lef NETLIST=$(VIEWS_DIR)/hoc.v \
		POWER_NETLIST=$(VIEWS_DIR)/hoc_power.v SPEF_FILE=$(VIEWS_DIR)/hoc.spef SDC_FILE=$(VIEWS_DIR)/func_$(GRADE).sdc \
		SLOW_LIBERTY=$(VIEWS_DIR)/hoc_ss.lib FAST_LIBERTY=$(VIEWS_DIR)/hoc_ff.lib \
		SLOW_DRIVER_LIB="$(filter %INVBUF_LVT_SS_nldm_220122.lib.gz,$(call views_libs,SS))" \
		FAST_DRIVER_LIB="$(filter %INVBUF_LVT_FF_nldm_220122.lib.gz,$(call views_libs,FF))" \
		SLOW_FLAT=$(VIEWS_WORK)/flat_ss.txt FAST_FLAT=$(VIEWS_WORK)/flat_ff.txt \
		SIGNOFF_RUN=$(VIEWS_SIGNOFF) DEF_PATH=$(VIEWS_DEF) DEF_SHA256=$(call views_hash,$(VIEWS_DEF)) \
		SDC_SHA256=$(call views_hash,constraints/func.sdc) CHECK_DIR=$(VIEWS_WORK) \
		$(VIEWS_OPENROAD) flow/views_check.tcl > $(VIEWS_WORK)/check.log 2>&1; status=$$?; \
		grep -E '^(FIGURE|FAIL|VIEWS CHECK|Error)' $(VIEWS_WORK)/check.log; exit $$status
