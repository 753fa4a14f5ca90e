COLUMNS ?= 8
THREADS ?= 2

# speed grade: the clk period in ps that the constraints read, and the folder of its synthesis and layout
GRADE ?= 1475
GRADE_PERIOD_1475 := 677.965
GRADE_PERIOD_1600 := 625
export CLOCK_PERIOD_PS := $(GRADE_PERIOD_$(GRADE))
ifeq ($(CLOCK_PERIOD_PS),)
$(error GRADE is 1475 or 1600)
endif
HOC_BUILD ?= build/hoc
CHECK_LOGS := $(HOC_BUILD)/checks
TEST ?=
TESTS := workload edges core_reset cfg_reset both_resets backpressure window tags disable seam mixed no_return

RTL := rtl/hoc_pkg.sv $(filter-out rtl/hoc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
MODELS := $(wildcard sim/*.v)
BENCH := $(sort $(wildcard tb/*.sv))
SIM_ROOT ?= build/sim
SIM_PLUSARGS ?=
SIM_DIR := $(SIM_ROOT)/columns$(COLUMNS)

.PHONY: all lint sim sim-columns
all: lint

lint:
	verilator --lint-only -Wall --top-module hoc +define+HOC_COLUMNS=$(COLUMNS) $(RTL) $(MODELS)

$(SIM_DIR)/hoc_tb: $(RTL) $(MODELS) $(BENCH)
	verilator --binary --timing -j $(THREADS) -Wno-fatal --top-module hoc_tb --Mdir $(SIM_DIR)/obj \
		+define+HOC_COLUMNS=$(COLUMNS) -o hoc_tb $(RTL) $(MODELS) $(BENCH) > $(SIM_DIR)/build.log 2>&1 \
		|| { tail -30 $(SIM_DIR)/build.log; exit 1; }
	cp $(SIM_DIR)/obj/hoc_tb $@

$(SIM_DIR)/hoc_tb: | $(SIM_DIR)
$(SIM_DIR):
	mkdir -p $@

# TEST=name runs one test, otherwise every test runs
sim: $(SIM_DIR)/hoc_tb
	@status=0; for test in $(or $(TEST),$(TESTS)); do \
		$(SIM_DIR)/hoc_tb +test=$$test $(SIM_PLUSARGS) > $(SIM_DIR)/$$test.log 2>&1; \
		result=$$(grep -E '^BENCH (PASS|FAIL)' $(SIM_DIR)/$$test.log | tail -1); \
		echo "$$test: $${result:-no verdict}"; \
		[ "$$result" = "BENCH PASS" ] || status=1; \
	done; exit $$status

# the requantizer's merge and fill paths, which only COLUMNS other than 8 reach
sim-columns:
	@status=0; for columns in 3 9; do \
		echo "COLUMNS=$$columns"; \
		$(MAKE) --no-print-directory sim COLUMNS=$$columns TEST=mixed || status=1; \
	done; exit $$status

# enabled edges of every macro clock pin in the workload run, from a probe bound into the macro wrappers
DUTY_DIR := build/duty
DUTY_PROBE := tests/duty/hoc_duty_probe.sv

$(DUTY_DIR)/hoc_tb: $(RTL) $(MODELS) $(BENCH) $(DUTY_PROBE) | $(DUTY_DIR)
	verilator --binary --timing -j $(THREADS) -Wno-fatal --top-module hoc_tb --Mdir $(DUTY_DIR)/obj \
		-o hoc_tb $(RTL) $(MODELS) $(BENCH) $(DUTY_PROBE) > $(DUTY_DIR)/build.log 2>&1 \
		|| { tail -30 $(DUTY_DIR)/build.log; exit 1; }
	cp $(DUTY_DIR)/obj/hoc_tb $@

$(DUTY_DIR):
	mkdir -p $@

.PHONY: duty
duty: $(DUTY_DIR)/hoc_tb
	@status=0; \
	$(DUTY_DIR)/hoc_tb +test=workload > $(DUTY_DIR)/workload.log 2>&1 || status=1; \
	tests/duty/duty_report.sh $(DUTY_DIR)/workload.log tests/duty/pins.txt || status=1; \
	exit $$status

# project checks on the placed layout
LAYOUT_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef \
	$(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef

.PHONY: layout-check final-layout-check ci
layout-check: $(HOC_BUILD)/flow/place.def
	$(LAYOUT_CHECK) SCAN_CHAIN_REPORT=$(HOC_BUILD)/flow/reports/scan_chains.txt $(LAYOUT_CHECK_RUN)

# the same checks on the routed layout, with the chains as stitched again after the clock tree
FINAL_LAYOUT_DEF ?= $(HOC_BUILD)/final/hoc.def
final-layout-check: $(FINAL_LAYOUT_DEF)
	$(LAYOUT_CHECK) SCAN_CHAIN_REPORT=$(HOC_BUILD)/flow/reports/scan_chains_tree.txt $(LAYOUT_CHECK_RUN)

LAYOUT_CHECK = LAYOUT_DEF=$< LAYOUT_LEFS="$(LAYOUT_LEFS)" FLOW_CONFIG=flow/config.mk \
		SLICE_SITES=$(HOC_BUILD)/flow/reports/slice_sites.txt \
		START_UTILIZATION_LOG=$(HOC_BUILD)/flow/logs/2_1_floorplan.log \
		CHECKS="outline macros pins layers slvt chains slices"
LAYOUT_CHECK_RUN = openroad -no_init -no_splash -exit checks/layout_targets.tcl

# port timing with the neighbours' clock at 380 ps, at SS and FF, each corner in a session of its own
corner_libs = $(filter-out %_250407.lib.gz,$(foreach vt,LVT RVT SLVT,\
	$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_$(vt)_$(1)_nldm_2*.lib*))) \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib
NEIGHBOUR_ARRIVAL_PS ?= 380
# the routed netlist and its parasitics that the timing checks below read
CHECK_NETLIST ?= $(HOC_BUILD)/final/hoc.v
CHECK_SPEF ?= $(HOC_BUILD)/flow/results/6_final.spef

.PHONY: neighbour-ports
neighbour-ports: $(CHECK_NETLIST)
	@mkdir -p $(CHECK_LOGS)
	@status=0; mean=0; for corner in SS FF; do \
		libs="$(call corner_libs,SS)"; [ $$corner = FF ] && libs="$(call corner_libs,FF)"; \
		LIBERTY="$$libs" NETLIST=$< SPEF=$(CHECK_SPEF) SDC=constraints/func.sdc \
		CORNER=$$corner NEIGHBOUR_ARRIVAL_PS=$(NEIGHBOUR_ARRIVAL_PS) NEIGHBOUR_SS_MEAN_PS=$$mean \
		sta -no_splash -exit checks/neighbour_ports.tcl > $(CHECK_LOGS)/neighbour_$$corner.log 2>&1 || status=1; \
		grep -E '^(FIGURE|PASS|FAIL)' $(CHECK_LOGS)/neighbour_$$corner.log || { echo "FAIL neighbour ports: no result at $$corner"; status=1; }; \
		[ $$corner = SS ] && mean=$$(awk '/^FIGURE clk_mean_SS_ps/ {print $$3}' $(CHECK_LOGS)/neighbour_SS.log); \
	done; exit $$status

# enable setup at SS and hold at FF of the clock gates in front of the macro clock pins
MACRO_GATES ?= 17

.PHONY: gate-enables
gate-enables: $(CHECK_NETLIST)
	@mkdir -p $(CHECK_LOGS)
	@status=0; for corner in SS FF; do \
		libs="$(call corner_libs,SS)"; [ $$corner = FF ] && libs="$(call corner_libs,FF)"; \
		LIBERTY="$$libs" NETLIST=$< SPEF=$(CHECK_SPEF) \
		SDC=constraints/func.sdc CORNER=$$corner MACRO_GATES=$(MACRO_GATES) \
		sta -no_splash -exit checks/gate_enables.tcl > $(CHECK_LOGS)/gate_enables_$$corner.log 2>&1 || status=1; \
		grep -E '^(FIGURE|PASS|FAIL)' $(CHECK_LOGS)/gate_enables_$$corner.log || { echo "FAIL gate enables: no result at $$corner"; status=1; }; \
	done; exit $$status

# hold buffers of the routed netlist by the clock branches that they repair, at FF, against the bounds of
# release 1.1 (specification, Scan)
HOLD_BUFFERS_MAX ?= 2500
HOLD_SCAN_BUFFERS_MAX ?= 323
HOLD_THREADS ?= 4

.PHONY: hold-buffers
hold-buffers: $(CHECK_NETLIST)
	@mkdir -p $(CHECK_LOGS)
	LIBERTY="$(call corner_libs,FF)" NETLIST=$< SYNTH_NETLIST=$(HOC_BUILD)/synth/hoc.v \
		SPEF=$(CHECK_SPEF) SDC=constraints/func.sdc CORNER=FF \
		HOLD_BUFFER_LIST=$(CHECK_LOGS)/hold_buffers_FF.tsv \
		HOLD_BUFFERS_MAX=$(HOLD_BUFFERS_MAX) HOLD_SCAN_BUFFERS_MAX=$(HOLD_SCAN_BUFFERS_MAX) \
		sta -no_splash -threads $(HOLD_THREADS) -exit checks/hold_buffers.tcl > $(CHECK_LOGS)/hold_buffers_FF.log 2>&1; status=$$?; \
		grep -E '^(FIGURE|PASS|FAIL)' $(CHECK_LOGS)/hold_buffers_FF.log; exit $$status

# scan shift hops by the clock paths of their two flops, with the hops across a clock gate or an upper
# branch bounded by the count on the release 1.0 tree
.PHONY: scan-hops
SCAN_HOPS_DEF ?= $(HOC_BUILD)/final/hoc.def
MAX_CROSSING ?= 323
SCAN_HOPS_LOG ?= $(CHECK_LOGS)/scan_hops.log
scan-hops: $(SCAN_HOPS_DEF)
	@mkdir -p $(dir $(SCAN_HOPS_LOG))
	LAYOUT_DEF=$< LAYOUT_LEFS="$(LAYOUT_LEFS)" MAX_CROSSING=$(MAX_CROSSING) \
		openroad -no_init -no_splash -exit checks/scan_hops.tcl > $(SCAN_HOPS_LOG) 2>&1; status=$$?; \
		grep -E '^(chain|FIGURE|PASS|FAIL)' $(SCAN_HOPS_LOG); \
		grep -q '^PASS scan hops' $(SCAN_HOPS_LOG) || status=1; exit $$status

# every result from a clean checkout to GDS and the hand-off views, the project's own checks on the final
# layout, and the sign-off
.PHONY: signoff project-checks
SIGNOFF_OUT ?= build/signoff/whole
SIGNOFF_ARGS ?= -j 8
signoff:
	$(MAKE) --no-print-directory synth
	$(MAKE) --no-print-directory final views
	@status=0; \
	$(MAKE) --no-print-directory project-checks || status=1; \
	signoff run signoff/hoc.toml $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory views-check VIEWS_SIGNOFF=$(SIGNOFF_OUT) || status=1; \
	exit $$status

project-checks:
	checks/route_drc.sh $(HOC_BUILD)/flow/reports 5_route_drc.rpt
	checks/stage_slack.sh $(HOC_BUILD)/flow/reports/6_finish.rpt
	$(MAKE) --no-print-directory final-layout-check
	$(MAKE) --no-print-directory insertion-check INSERTION_DEF=$(HOC_BUILD)/final/hoc.def \
		INSERTION_SPEF=$(HOC_BUILD)/flow/results/6_final.spef LIMIT_PS=375
	$(MAKE) --no-print-directory scan-check
	$(MAKE) --no-print-directory neighbour-ports
	$(MAKE) --no-print-directory gate-enables
	$(MAKE) --no-print-directory hold-buffers
	$(MAKE) --no-print-directory scan-hops
	$(MAKE) --no-print-directory xprop
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(HOC_BUILD)/final/hoc.v EQUIV_SCAN=1

CI_STEPS := model cases lint function synth place early layout cts slack insertion route route-drc \
	final-slack timing final-layout neighbour gates hold hops scan equiv equiv-routed xprop views
CI_STATUS := build/ci/status
ci_status = $(addprefix $(CI_STATUS)/,$(1))

# Steps run side by side in four lanes of one step at a time, on at most 15 threads: sources 4, flow 8
# (timing 6), side 2 and side 1. views takes 4 and comes after timing, whose sign-off folder it reads.
ci:
	@rm -rf $(CI_STATUS)
	-@$(MAKE) --no-print-directory --jobs=4 --output-sync=target ci-results
	@scripts/ci_summary.sh $(CI_STEPS)

.PHONY: ci-results
ci-results: $(call ci_status,$(CI_STEPS))

# a step's result, written by scripts/ci_step.sh, which fails a step unrun when its inputs did not pass
$(CI_STATUS)/%:
	@CI_NEEDS="$(notdir $^)" $(MAKE) --no-print-directory ci-$* || true

# inputs
$(call ci_status,place equiv): $(call ci_status,synth)
$(call ci_status,early layout cts): $(call ci_status,place)
$(call ci_status,slack route): $(call ci_status,cts)
$(call ci_status,insertion route-drc final-slack timing final-layout neighbour gates hold hops scan equiv-routed): \
	$(call ci_status,route)
$(call ci_status,views): $(call ci_status,timing)

# sources lane: model cases lint xprop function
$(call ci_status,cases): | $(call ci_status,model)
$(call ci_status,lint): | $(call ci_status,cases)
$(call ci_status,xprop): | $(call ci_status,lint)
$(call ci_status,function): | $(call ci_status,xprop)

# side lane of 2: equiv early scan equiv-routed views
$(call ci_status,early): | $(call ci_status,equiv)
$(call ci_status,scan): | $(call ci_status,early)
$(call ci_status,equiv-routed): | $(call ci_status,scan)
$(call ci_status,views): | $(call ci_status,equiv-routed)

# side lane of 1: layout slack insertion route-drc final-slack final-layout neighbour gates hold hops
$(call ci_status,slack): | $(call ci_status,layout)
$(call ci_status,insertion): | $(call ci_status,slack)
$(call ci_status,route-drc): | $(call ci_status,insertion)
$(call ci_status,final-slack): | $(call ci_status,route-drc)
$(call ci_status,final-layout): | $(call ci_status,final-slack)
$(call ci_status,neighbour): | $(call ci_status,final-layout)
$(call ci_status,gates): | $(call ci_status,neighbour)
$(call ci_status,hold): | $(call ci_status,gates)
$(call ci_status,hops): | $(call ci_status,hold)

ci-model:
	@scripts/ci_step.sh model python3 model/test_model.py
ci-cases:
	@scripts/ci_step.sh cases sh -c 'rm -rf build/ci/cases && python3 model/gen_cases.py --out build/ci/cases && diff -r -x README.rst tests/cases build/ci/cases'
ci-lint:
	@scripts/ci_step.sh lint $(MAKE) --no-print-directory lint
ci-function:
	@scripts/ci_step.sh function signoff run signoff/hoc.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/ci-function
ci-synth:
	@scripts/ci_step.sh synth $(MAKE) --no-print-directory synth
ci-place:
	@scripts/ci_step.sh place $(MAKE) --no-print-directory place $(HOC_BUILD)/flow/place.def
ci-early:
	@scripts/ci_step.sh early signoff run signoff/hoc.toml --early $(HOC_BUILD)/flow/place.def -j 2 \
		--out build/signoff/ci-early
ci-layout:
	@scripts/ci_step.sh layout $(MAKE) --no-print-directory layout-check
ci-cts:
	@scripts/ci_step.sh cts $(MAKE) --no-print-directory cts grt
ci-slack:
	@scripts/ci_step.sh slack checks/stage_slack.sh $(HOC_BUILD)/flow/reports/5_global_route.rpt
# on routed parasitics, where the tree is aimed: the placement estimate reads the latest sink later
ci-insertion:
	@scripts/ci_step.sh insertion $(MAKE) --no-print-directory insertion-check INSERTION_DEF=$(HOC_BUILD)/final/hoc.def \
		INSERTION_SPEF=$(HOC_BUILD)/flow/results/6_final.spef LIMIT_PS=375
ci-route:
	@scripts/ci_step.sh route $(MAKE) --no-print-directory final
ci-route-drc:
	@scripts/ci_step.sh route-drc checks/route_drc.sh $(HOC_BUILD)/flow/reports
ci-final-slack:
	@scripts/ci_step.sh final-slack checks/stage_slack.sh $(HOC_BUILD)/flow/reports/6_finish.rpt
# Six sessions (two modes at three corners) time at once. The two audit sessions that follow run on one
# thread each and set the length of the step, which more cores would not shorten.
ci-timing:
	@scripts/ci_step.sh timing signoff run signoff/hoc.toml --only slack,electrical,constrained,exceptions,sdc -j 6 \
		--out build/signoff/ci-timing
ci-final-layout:
	@scripts/ci_step.sh final-layout $(MAKE) --no-print-directory final-layout-check
ci-neighbour:
	@scripts/ci_step.sh neighbour $(MAKE) --no-print-directory neighbour-ports
ci-gates:
	@scripts/ci_step.sh gates $(MAKE) --no-print-directory gate-enables
ci-hold:
	@scripts/ci_step.sh hold $(MAKE) --no-print-directory hold-buffers HOLD_THREADS=1
ci-hops:
	@scripts/ci_step.sh hops $(MAKE) --no-print-directory scan-hops
ci-scan:
	@scripts/ci_step.sh scan $(MAKE) --no-print-directory scan-check
ci-equiv:
	@scripts/ci_step.sh equiv $(MAKE) --no-print-directory equiv
ci-equiv-routed:
	@scripts/ci_step.sh equiv-routed $(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(HOC_BUILD)/final/hoc.v EQUIV_SCAN=1
ci-views:
	@scripts/ci_step.sh views $(MAKE) --no-print-directory views views-check VIEWS_SIGNOFF=build/signoff/ci-timing
ci-xprop:
	@scripts/ci_step.sh xprop $(MAKE) --no-print-directory xprop

# failing setup endpoints at SS grouped by class, unit and register: on the placed database by the
# placement estimate (ENDPOINT_STAGE=place), or on the routed netlist and parasitics (route)
ENDPOINT_STAGE ?= route
ENDPOINT_TABLE := $(CHECK_LOGS)/endpoints_$(ENDPOINT_STAGE).tsv
.PHONY: endpoint-groups
endpoint-groups:
	@mkdir -p $(CHECK_LOGS)
	@if [ $(ENDPOINT_STAGE) = place ]; then \
		LIBERTY="$(call corner_libs,SS)" ODB=$(HOC_BUILD)/flow/results/3_place.odb SDC=constraints/func.sdc \
		OUT=$(ENDPOINT_TABLE) FLOW_HOME=$(FLOW_HOME) \
		openroad -no_init -no_splash -exit checks/endpoints.tcl > $(CHECK_LOGS)/endpoints_place.log 2>&1; \
	else \
		LIBERTY="$(call corner_libs,SS)" NETLIST=$(CHECK_NETLIST) SPEF=$(CHECK_SPEF) SDC=constraints/func.sdc \
		OUT=$(ENDPOINT_TABLE) sta -no_splash -exit checks/endpoints.tcl > $(CHECK_LOGS)/endpoints_route.log 2>&1; \
	fi || { tail -5 $(CHECK_LOGS)/endpoints_$(ENDPOINT_STAGE).log; exit 1; }
	@grep -E '^(FIGURE|FAIL)|^t[nw]s' $(CHECK_LOGS)/endpoints_$(ENDPOINT_STAGE).log
	@python3 checks/endpoint_groups.py $(ENDPOINT_TABLE) > $(CHECK_LOGS)/endpoint_groups_$(ENDPOINT_STAGE).txt
	@head -60 $(CHECK_LOGS)/endpoint_groups_$(ENDPOINT_STAGE).txt

-include tools/*.mk
