# ECO 2 on the routed database of release 1.4: the plan from its netlist and DEF (python), the edit in
# laypnr through the flow's run target, and the GDS by the flow's merge. Every input is copied or rewritten
# only when its content changes, so the stage is redone only for a real change. ECO_BUILD names the folder,
# and ECO_START_HASH=copy lets a dry run start from a build that is not the closing run's.
ECO_BUILD ?= build/eco2/layout
ECO_PLAN := $(ECO_BUILD)/plan
ECO_FLOW := $(ECO_BUILD)/flow
ECO_RESULTS := $(ECO_FLOW)/results
ECO_FINAL := $(ECO_BUILD)/final
ECO_START ?= $(HOC_BUILD)
ECO_START_DEF := $(ECO_START)/final/hoc.def
ECO_START_NETLIST := $(ECO_START)/final/hoc.v
ECO_START_RESULTS := $(ECO_START)/flow/results
ECO_START_HASH ?= eco/start_def.sha256
ECO_THREADS := 8

ECO_FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile -f $(CURDIR)/tools/flow_stages.mak \
	DESIGN_CONFIG=$(abspath $(ECO_FLOW)/inputs/flow/config.mk) \
	DESIGN_HOME=$(abspath $(ECO_FLOW)/inputs) \
	WORK_HOME=$(abspath $(ECO_FLOW)) \
	RESULTS_DIR=$(abspath $(ECO_RESULTS)) \
	LOG_DIR=$(abspath $(ECO_FLOW)/logs) \
	REPORTS_DIR=$(abspath $(ECO_FLOW)/reports) \
	OBJECTS_DIR=$(abspath $(ECO_FLOW)/objects) \
	OPENROAD_EXE=$(FLOW_PNR) \
	NUM_CORES=$(ECO_THREADS) \
	-o $(abspath $(ECO_RESULTS))/1_1_yosys_canonicalize.rtlil

.PHONY: eco-plan eco-layout eco-timing eco-force
eco-plan: $(ECO_PLAN)/edit.tcl $(ECO_PLAN)/plan.txt

eco-layout: $(ECO_FINAL)/hoc.def $(ECO_FINAL)/hoc.v $(ECO_FINAL)/hoc.gds $(ECO_FINAL)/hoc.spef

$(ECO_PLAN)/edit.tcl $(ECO_PLAN)/plan.txt &: flow/eco2/plan.py $(ECO_PLAN)/start.v $(ECO_RESULTS)/start.def
	@mkdir -p $(ECO_PLAN)
	python3 flow/eco2/plan.py --netlist $(ECO_PLAN)/start.v --def $(ECO_RESULTS)/start.def \
		--edit $(ECO_PLAN)/edit.tcl.new --plan $(ECO_PLAN)/plan.txt.new
	@for file in edit.tcl plan.txt; do \
		cmp -s $(ECO_PLAN)/$$file.new $(ECO_PLAN)/$$file && rm $(ECO_PLAN)/$$file.new \
			|| mv $(ECO_PLAN)/$$file.new $(ECO_PLAN)/$$file; \
	done

# the start database, its DEF, netlist, parasitics and constraints, as copies taken as release 1.4 left
# them, so that no rule of its flow runs again
eco-force:

eco_start_copy = @test -f $(1) || { echo "no $(1): build release 1.4 with make final first"; exit 1; }; \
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

ECO_HASH_INPUT := $(if $(filter copy,$(ECO_START_HASH)),,$(ECO_FLOW)/inputs/$(ECO_START_HASH))
ECO_INPUTS := $(ECO_RESULTS)/start.odb $(ECO_RESULTS)/start.sdc $(ECO_RESULTS)/start.def \
	$(ECO_FLOW)/inputs/flow/eco2/layout.tcl $(ECO_FLOW)/inputs/flow/config.mk $(ECO_HASH_INPUT) \
	$(ECO_PLAN)/edit.tcl

$(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.v $(ECO_RESULTS)/6_final.spef $(ECO_RESULTS)/6_final.odb &: \
		$(ECO_INPUTS)
	$(ECO_FLOW_MAKE) run RUN_SCRIPT=$(abspath $(ECO_FLOW)/inputs/flow/eco2/layout.tcl) RUN_LOG_NAME_STEM=eco2 \
		ECO_START_DEF=$(abspath $(ECO_RESULTS)/start.def) \
		ECO_START_HASH=$(if $(ECO_HASH_INPUT),$(abspath $(ECO_HASH_INPUT)),copy) \
		ECO_EDIT=$(abspath $(ECO_PLAN)/edit.tcl) > $(ECO_FLOW)/eco2.out 2>&1 \
		|| { tail -30 $(ECO_FLOW)/eco2.out; exit 1; }
	@grep -E 'FLW-097[0-9]|Number of violations' $(ECO_FLOW)/logs/eco2.log | tail -20

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.def
	$(ECO_FLOW_MAKE) do-gds > $(ECO_FLOW)/gds.out 2>&1 || { tail -30 $(ECO_FLOW)/gds.out; exit 1; }

$(ECO_FINAL)/hoc.%: $(ECO_RESULTS)/6_final.%
	@mkdir -p $(@D)
	@cmp -s $< $@ || cp $< $@

# timing at SS and FF in both modes and both grades, eight sessions side by side; ECO_TIMING_OF=start
# times release 1.4
ECO_TIMING_OF ?= eco
ECO_TIMING_DIR = $(ECO_BUILD)/timing/$(ECO_TIMING_OF)
eco_timing_netlist = $(if $(filter start,$(ECO_TIMING_OF)),$(ECO_PLAN)/start.v,$(ECO_FINAL)/hoc.v)
eco_timing_spef = $(if $(filter start,$(ECO_TIMING_OF)),$(ECO_PLAN)/start.spef,$(ECO_FINAL)/hoc.spef)

eco-timing: $(eco_timing_netlist) $(eco_timing_spef)
	@mkdir -p $(ECO_TIMING_DIR)
	@for grade in 1600 1475; do for mode in func shift; do for corner in SS FF; do \
		libs="$(call corner_libs,SS)"; [ $$corner = FF ] && libs="$(call corner_libs,FF)"; \
		period=$$(case $$grade in 1600) echo $(GRADE_PERIOD_1600);; 1475) echo $(GRADE_PERIOD_1475);; esac); \
		LIBERTY="$$libs" NETLIST=$(eco_timing_netlist) SPEF=$(eco_timing_spef) SDC=constraints/$$mode.sdc \
		CLOCK_PERIOD_PS=$$period CORNER=$$corner MODE="$$grade $$mode" sta -no_splash -threads 1 -exit \
		flow/eco2/timing.tcl > $(ECO_TIMING_DIR)/$${grade}_$${mode}_$$corner.log 2>&1 & \
	done; done; done; wait
	@status=0; for grade in 1600 1475; do for mode in func shift; do for corner in SS FF; do \
		log=$(ECO_TIMING_DIR)/$${grade}_$${mode}_$$corner.log; \
		grep -E '^(FIGURE|PATH|FAIL)' $$log || { echo "FAIL eco-timing: no result in $$log"; status=1; }; \
		! grep -qE '^FAIL|^Error' $$log || status=1; \
		[ $$(grep -cE '^FIGURE .* (setup|hold)_ps -?[0-9.]+$$' $$log) = 2 ] \
			|| { echo "FAIL eco-timing: no worst setup and hold in $$log"; status=1; }; \
		! grep -qE '^FIGURE .* (setup|hold)_ps -' $$log || { echo "FAIL eco-timing: negative slack in $$log"; status=1; }; \
	done; done; done; [ $$status = 0 ] && echo "PASS eco-timing: setup and hold met at SS and FF in both modes at both grades"; \
	exit $$status

# the layers whose wires or vias the ECO changed, against those that it may change
ECO_ALLOWED_LAYERS ?= M1 M2 M3 M4 V1 V2 V3
.PHONY: eco-layers
eco-layers: $(ECO_RESULTS)/start.def $(ECO_FINAL)/hoc.def
	@mkdir -p $(ECO_BUILD)/checks
	python3 flow/eco2/layers.py $^ --allowed "$(ECO_ALLOWED_LAYERS)" > $(ECO_BUILD)/checks/layers.log; \
		status=$$?; cat $(ECO_BUILD)/checks/layers.log; exit $$status

# the patched RTL synthesized by the same script, for the ECO's sign-off and as the equivalence reference
ECO_SYNTH := build/eco2/synth

.PHONY: eco-synth eco-equiv eco-views eco-views-check
eco-synth: eco-sources
	@$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_SYNTH) SYNTH_RTL="$(ECO_RTL)"

# the ECO netlist against the patched RTL; ECO_EQUIV_RTL=release names release 1.4's RTL instead, with its
# synthesis' stages as hints, and ECO_EQUIV_TAG names the folder of a job with other settings
ECO_EQUIV_RTL ?= patched
ECO_EQUIV_TAG ?=
ECO_EQUIV_HINTS ?= $(if $(filter release,$(ECO_EQUIV_RTL)),$(ECO_START)/synth/stages,$(ECO_SYNTH)/stages)
eco-equiv: eco-sources $(ECO_FINAL)/hoc.v
	@$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(ECO_FINAL)/hoc.v EQUIV_SCAN=1 EQUIV_HINTS=$(ECO_EQUIV_HINTS) \
		EQUIV_RTL="$(if $(filter release,$(ECO_EQUIV_RTL)),$(SYNTH_RTL),$(ECO_RTL))" \
		EQUIV_DIR=$(ECO_BUILD)/equiv/$(ECO_EQUIV_RTL)$(ECO_EQUIV_TAG)

# hand-off views of the ECO's layout, and their check against a sign-off run of it
ECO_VIEWS := $(ECO_BUILD)/views
eco-views: $(ECO_RESULTS)/6_final.odb $(ECO_FINAL)/hoc.gds
	@$(MAKE) --no-print-directory views VIEWS_DB=$(ECO_RESULTS)/6_final.odb VIEWS_GDS=$(ECO_FINAL)/hoc.gds \
		VIEWS_DIR=$(ECO_VIEWS)

eco-views-check: eco-views
	@$(MAKE) --no-print-directory views-check VIEWS_DB=$(ECO_RESULTS)/6_final.odb VIEWS_GDS=$(ECO_FINAL)/hoc.gds \
		VIEWS_DIR=$(ECO_VIEWS) VIEWS_DEF=$(ECO_FINAL)/hoc.def VIEWS_SIGNOFF=$(ECO_VIEWS_SIGNOFF)

# Release 1.4's RTL must not match the ECO netlist. Mode replace finds no relation between the registers of
# the two (runs, ECO 2), so this check starts both designs from the configuration reset and counts the
# configuration clock alone, with the core clock, the core reset and the stream valids held: a difference
# found so is a difference of the block. Under the same job the patched RTL must first be proved equal, so
# that the job alone cannot make a difference. Only EQUIVALENT against the patched RTL and then
# NOT-EQUIVALENT against release 1.4's pass; a run that gives no answer fails like any other.
ECO_EQUIV_CFG = EQUIV_MODE=reset EQUIV_CLOCKS="'cfg_clk'" EQUIV_RESET="cfg_rst_n: 0" EQUIV_RESET_CYCLES=4 \
	EQUIV_HOLD="clk: 0, rst_n: 0, isp_tvalid: 0, pass_tvalid: 0, virt_tvalid: 0" EQUIV_DIFFERENCES=1 \
	EQUIV_THREADS=3 EQUIV_BUDGET_S=1800 ECO_EQUIV_TAG=-cfg
.PHONY: eco-equiv-release
eco-equiv-release:
	@mkdir -p $(ECO_BUILD)
	@$(MAKE) --no-print-directory eco-equiv ECO_EQUIV_RTL=patched $(ECO_EQUIV_CFG) \
		> $(ECO_BUILD)/equiv-cfg-patched.log 2>&1; \
		grep -E '^Verdict' $(ECO_BUILD)/equiv-cfg-patched.log; \
		grep -q '^Verdict: EQUIVALENT (exit 0)' $(ECO_BUILD)/equiv-cfg-patched.log \
		|| { echo "FAIL eco-equiv-release: the job does not prove the patched RTL equal (log $(ECO_BUILD)/equiv-cfg-patched.log)"; exit 1; }
	@$(MAKE) --no-print-directory eco-equiv ECO_EQUIV_RTL=release $(ECO_EQUIV_CFG) \
		> $(ECO_BUILD)/equiv-release.log 2>&1; \
		grep -E '^Verdict' $(ECO_BUILD)/equiv-release.log; \
		grep -q '^Verdict: NOT-EQUIVALENT (exit 1)' $(ECO_BUILD)/equiv-release.log \
		&& echo "PASS eco-equiv-release: the same job proves the patched RTL equal and finds the ECO netlist unlike release 1.4's RTL" \
		|| { echo "FAIL eco-equiv-release: no verdict of NOT-EQUIVALENT (log $(ECO_BUILD)/equiv-release.log)"; exit 1; }

# picture of the reconnected spares, over a window of the ECO layout (um)
ECO_PICTURE_AREA ?= 0 95 65 155
.PHONY: eco-picture
eco-picture: $(ECO_BUILD)/eco2.png

$(ECO_BUILD)/eco2.png: $(ECO_FINAL)/hoc.def $(ECO_PLAN)/plan.txt flow/eco2/picture.py
	$(PYTHON_EXE) flow/eco2/picture.py --def $(ECO_FINAL)/hoc.def --lef $(FLOW_HOME)/platforms/asap7/lef \
		--plan $(ECO_PLAN)/plan.txt --area $(ECO_PICTURE_AREA) --png $@
