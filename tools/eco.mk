# ECO 1 on the routed database of release 1.1: the plan from its netlist and DEF (python and sta), the
# edit in laypnr through the flow's run target, and the GDS by the flow's merge. Every input is copied or
# rewritten only when its content changes, so the stage is redone only for a real change. ECO_BUILD names
# the folder, so that the dry run works on a copy of its own.
ECO_BUILD ?= build/eco1/layout
ECO_PLAN := $(ECO_BUILD)/plan
ECO_FLOW := $(ECO_BUILD)/flow
ECO_RESULTS := $(ECO_FLOW)/results
ECO_FINAL := $(ECO_BUILD)/final
ECO_START_DEF := build/hoc/final/hoc.def
ECO_START_NETLIST := build/hoc/final/hoc.v
ECO_START_RESULTS := build/hoc/flow/results
ECO_START_HASH := eco/start_def.sha256
ECO_THREADS := 8

ECO_FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile -f $(CURDIR)/tools/flow_stages.mak \
	DESIGN_CONFIG=$(abspath $(FLOW_INPUTS)/flow/config.mk) \
	DESIGN_HOME=$(abspath $(FLOW_INPUTS)) \
	WORK_HOME=$(abspath $(ECO_FLOW)) \
	RESULTS_DIR=$(abspath $(ECO_RESULTS)) \
	LOG_DIR=$(abspath $(ECO_FLOW)/logs) \
	REPORTS_DIR=$(abspath $(ECO_FLOW)/reports) \
	OBJECTS_DIR=$(abspath $(ECO_FLOW)/objects) \
	OPENROAD_EXE=$(FLOW_PNR) \
	NUM_CORES=$(ECO_THREADS) \
	-o $(abspath $(FLOW_RESULTS))/1_1_yosys_canonicalize.rtlil

.PHONY: eco-plan eco-layout eco-timing
eco-plan: $(ECO_PLAN)/edit.tcl $(ECO_PLAN)/plan.txt

eco-layout: $(ECO_FINAL)/hoc.def $(ECO_FINAL)/hoc.v $(ECO_FINAL)/hoc.gds $(ECO_FINAL)/hoc.spef

# plan: candidate nets by function, their slack at SS, then the gates, sites and connections
$(ECO_PLAN)/candidates.txt: flow/eco1/plan.py $(ECO_PLAN)/start.v $(ECO_RESULTS)/start.def
	@mkdir -p $(@D)
	python3 flow/eco1/plan.py --netlist $(ECO_PLAN)/start.v --def $(ECO_RESULTS)/start.def --slack /dev/null \
		--points $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(ECO_PLAN)/slack.txt: $(ECO_PLAN)/candidates.txt flow/eco1/slack.tcl $(ECO_PLAN)/start.v $(ECO_PLAN)/start.spef \
		constraints/func.sdc
	LIBERTY="$(FLOW_SLOW_LIBS)" NETLIST=$(ECO_PLAN)/start.v SPEF=$(ECO_PLAN)/start.spef \
		SDC=constraints/func.sdc CANDIDATES=$< RESULT=$@.new \
		sta -no_splash -threads 1 -exit flow/eco1/slack.tcl > $(ECO_PLAN)/slack.log 2>&1 \
		|| { tail -5 $(ECO_PLAN)/slack.log; exit 1; }
	@grep eco1_slack $(ECO_PLAN)/slack.log
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(ECO_PLAN)/edit.tcl $(ECO_PLAN)/plan.txt &: $(ECO_PLAN)/slack.txt flow/eco1/plan.py $(ECO_PLAN)/start.v \
		$(ECO_RESULTS)/start.def
	python3 flow/eco1/plan.py --netlist $(ECO_PLAN)/start.v --def $(ECO_RESULTS)/start.def --slack $< \
		--edit $(ECO_PLAN)/edit.tcl.new --plan $(ECO_PLAN)/plan.txt.new
	@for file in edit.tcl plan.txt; do \
		cmp -s $(ECO_PLAN)/$$file.new $(ECO_PLAN)/$$file && rm $(ECO_PLAN)/$$file.new \
			|| mv $(ECO_PLAN)/$$file.new $(ECO_PLAN)/$$file; \
	done

# The start database, its DEF and constraints, as copies. They are taken as release 1.1 left them, so that
# no rule of its flow runs again, and the layout script checks the DEF against the closing run.
.PHONY: eco-force
eco-force:

eco_start_copy = @test -f $(1) || { echo "no $(1): build release 1.1 with make final first"; exit 1; }; \
	mkdir -p $(@D); cmp -s $(1) $@ || cp $(1) $@

$(ECO_RESULTS)/start.odb: eco-force
	$(call eco_start_copy,$(ECO_START_RESULTS)/6_final.odb)

$(ECO_RESULTS)/start.sdc: eco-force
	$(call eco_start_copy,$(ECO_START_RESULTS)/6_final.sdc)

$(ECO_RESULTS)/start.def: eco-force
	$(call eco_start_copy,$(ECO_START_DEF))

$(ECO_PLAN)/start.v: eco-force
	$(call eco_start_copy,$(ECO_START_NETLIST))

$(ECO_PLAN)/start.spef: eco-force
	$(call eco_start_copy,$(ECO_START_RESULTS)/6_final.spef)

$(ECO_FLOW)/inputs/%: %
	@mkdir -p $(@D)
	@cmp -s $< $@ || cp $< $@

ECO_INPUTS := $(ECO_RESULTS)/start.odb $(ECO_RESULTS)/start.sdc $(ECO_RESULTS)/start.def \
	$(ECO_FLOW)/inputs/flow/eco1/layout.tcl $(ECO_FLOW)/inputs/$(ECO_START_HASH) $(ECO_PLAN)/edit.tcl \
	build/hoc/flow/inputs/flow/config.mk

$(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.v $(ECO_RESULTS)/6_final.spef $(ECO_RESULTS)/6_final.odb &: \
		$(ECO_INPUTS)
	$(ECO_FLOW_MAKE) run RUN_SCRIPT=$(abspath $(ECO_FLOW)/inputs/flow/eco1/layout.tcl) RUN_LOG_NAME_STEM=eco1 \
		ECO_START_DEF=$(abspath $(ECO_RESULTS)/start.def) ECO_START_HASH=$(abspath $(ECO_FLOW)/inputs/$(ECO_START_HASH)) \
		ECO_EDIT=$(abspath $(ECO_PLAN)/edit.tcl) > $(ECO_FLOW)/eco1.out 2>&1 \
		|| { tail -30 $(ECO_FLOW)/eco1.out; exit 1; }
	@grep -E 'FLW-096[0-9]|Number of violations' $(ECO_FLOW)/logs/eco1.log | tail -20

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.def
	$(ECO_FLOW_MAKE) do-gds > $(ECO_FLOW)/gds.out 2>&1 || { tail -30 $(ECO_FLOW)/gds.out; exit 1; }

$(ECO_FINAL)/hoc.%: $(ECO_RESULTS)/6_final.%
	@mkdir -p $(@D)
	@cmp -s $< $@ || cp $< $@

# timing at SS and FF in both modes, four sessions side by side; ECO_TIMING_OF=start times release 1.1
ECO_TIMING_OF ?= eco
ECO_TIMING_DIR = $(ECO_BUILD)/timing/$(ECO_TIMING_OF)
eco_timing_netlist = $(if $(filter start,$(ECO_TIMING_OF)),$(ECO_PLAN)/start.v,$(ECO_FINAL)/hoc.v)
eco_timing_spef = $(if $(filter start,$(ECO_TIMING_OF)),$(ECO_PLAN)/start.spef,$(ECO_FINAL)/hoc.spef)

eco-timing: $(eco_timing_netlist) $(eco_timing_spef)
	@mkdir -p $(ECO_TIMING_DIR)
	@for mode in func shift; do for corner in SS FF; do \
		libs="$(call corner_libs,SS)"; [ $$corner = FF ] && libs="$(call corner_libs,FF)"; \
		LIBERTY="$$libs" NETLIST=$(eco_timing_netlist) SPEF=$(eco_timing_spef) SDC=constraints/$$mode.sdc \
		CORNER=$$corner MODE=$$mode sta -no_splash -threads 1 -exit flow/eco1/timing.tcl \
		> $(ECO_TIMING_DIR)/$${mode}_$$corner.log 2>&1 & \
	done; done; wait
	@status=0; for mode in func shift; do for corner in SS FF; do \
		log=$(ECO_TIMING_DIR)/$${mode}_$$corner.log; \
		grep -E '^(FIGURE|PATH|FAIL)' $$log || { echo "FAIL eco-timing: no result in $$log"; status=1; }; \
		! grep -qE '^FAIL|^Error' $$log || status=1; \
		[ $$(grep -cE '^FIGURE .* (setup|hold)_ps -?[0-9.]+$$' $$log) = 2 ] \
			|| { echo "FAIL eco-timing: no worst setup and hold in $$log"; status=1; }; \
		! grep -qE '^FIGURE .* (setup|hold)_ps -' $$log || { echo "FAIL eco-timing: negative slack in $$log"; status=1; }; \
	done; done; [ $$status = 0 ] && echo "PASS eco-timing: setup and hold met at SS and FF in both modes"; \
	exit $$status

# the patched RTL synthesized by the same script, for the ECO's sign-off and as the equivalence reference
ECO_SYNTH := build/eco1/synth

.PHONY: eco-synth eco-equiv
eco-synth: eco-sources
	@$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_SYNTH) SYNTH_RTL="$(ECO_RTL)"

# the ECO netlist against the patched RTL; ECO_EQUIV_RTL=release names release 1.1's RTL instead, against
# which the proof must fail at the changed registers alone
ECO_EQUIV_RTL ?= patched
eco-equiv: eco-sources $(ECO_FINAL)/hoc.v
	@$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(ECO_FINAL)/hoc.v EQUIV_SCAN=1 \
		EQUIV_HINTS=$(if $(filter release,$(ECO_EQUIV_RTL)),build/hoc/synth/stages,$(ECO_SYNTH)/stages) \
		EQUIV_RTL="$(if $(filter release,$(ECO_EQUIV_RTL)),$(SYNTH_RTL),$(ECO_RTL))" \
		EQUIV_DIR=$(ECO_BUILD)/equiv/$(ECO_EQUIV_RTL)
