COLUMNS ?= 8
THREADS ?= 2
TEST ?=
TESTS := workload edges core_reset cfg_reset both_resets backpressure window tags disable seam mixed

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

# ECO 1: the patch set of eco/ applied to a copy of the sources, which keeps the time stamp of every file
# whose content stays
ECO_SRC := build/eco1/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := rtl sim tb model tests design.json
ECO_TESTS := no_return
ECO_RTL = $(ECO_SRC)/rtl/hoc_pkg.sv $(filter-out $(ECO_SRC)/rtl/hoc_pkg.sv,$(sort $(wildcard $(ECO_SRC)/rtl/*.sv)))

.PHONY: eco-sources eco-sim
eco-sources:
	@rm -rf $(ECO_SRC).new
	@mkdir -p $(ECO_SRC).new
	@cp -r $(ECO_COPIED) $(ECO_SRC).new/
	@for patch in $(ECO_PATCHES); do \
		patch -p1 -d $(ECO_SRC).new --batch --forward --fuzz=0 --no-backup-if-mismatch -r - -s < $$patch \
			|| { echo "eco-sources: $$patch does not apply"; exit 1; }; \
	done
	@python3 scripts/eco_design.py $(ECO_SRC).new/design.json $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@rsync -rc --delete $(ECO_SRC).new/ $(ECO_SRC)/
	@rm -rf $(ECO_SRC).new
	@echo "eco-sources: $(words $(ECO_PATCHES)) patches applied in $(ECO_SRC)"

# the patched bench on the patched RTL; TEST=name runs one test
eco-sim: eco-sources
	@$(MAKE) --no-print-directory sim SIM_ROOT=build/eco1/sim RTL="$(ECO_RTL)" \
		MODELS="$(wildcard $(ECO_SRC)/sim/*.v)" BENCH="$(sort $(wildcard $(ECO_SRC)/tb/*.sv))" \
		TESTS="$(TESTS) $(ECO_TESTS)" SIM_PLUSARGS=+cases=$(ECO_SRC)/tests/cases/

# the patched model's own checks, and its generator, which must remake every locked case byte for byte and
# the new case as the patches hold it
ECO_CASES := build/eco1/cases
ECO_LOCKED_CASES := edges8 full16 mixed seam

.PHONY: eco-model eco-cases eco-sim-columns
eco-model: eco-sources
	python3 $(ECO_SRC)/model/test_model.py

eco-cases: eco-sources
	@rm -rf $(ECO_CASES)
	@python3 $(ECO_SRC)/model/gen_cases.py --out $(ECO_CASES) > $(ECO_CASES).log 2>&1 \
		|| { tail -5 $(ECO_CASES).log; echo "eco-cases: the generator stopped"; exit 1; }
	@status=0; for case in $(ECO_LOCKED_CASES); do \
		diff -rq tests/cases/$$case $(ECO_CASES)/$$case || { echo "eco-cases: $$case differs from the locked case"; status=1; }; \
	done; \
	diff -rq -x README.rst $(ECO_SRC)/tests/cases $(ECO_CASES) || { echo "eco-cases: the patched cases differ from the generator's"; status=1; }; \
	[ $$status = 0 ] && echo "eco-cases: $(ECO_LOCKED_CASES) identical to the locked cases, $(ECO_TESTS) to the patched one"; \
	exit $$status

# test mixed at both ends of the COLUMNS range on the patched sources
ECO_SIM_ROOT ?= build/eco1/sim
eco-sim-columns: eco-sources
	@status=0; for columns in 3 9; do \
		echo "COLUMNS=$$columns"; \
		$(MAKE) --no-print-directory sim COLUMNS=$$columns TEST=mixed SIM_ROOT=$(ECO_SIM_ROOT) RTL="$(ECO_RTL)" \
			MODELS="$(wildcard $(ECO_SRC)/sim/*.v)" BENCH="$(sort $(wildcard $(ECO_SRC)/tb/*.sv))" \
			SIM_PLUSARGS=+cases=$(ECO_SRC)/tests/cases/ || status=1; \
	done; exit $$status

# release 1.2, ECO 1 on the routed database of release 1.1 that make final builds: the patched sources and
# their synthesis (the sign-off's reference), the layout stage and its hand-off views
ECO_LAYOUT := build/eco1/layout
ECO_VIEWS := VIEWS_DB=$(ECO_LAYOUT)/flow/results/6_final.odb VIEWS_GDS=$(ECO_LAYOUT)/final/hoc.gds \
	VIEWS_DIR=build/eco1/views VIEWS_DEF=$(ECO_LAYOUT)/final/hoc.def

.PHONY: eco eco-views eco-views-check eco-project-checks
eco:
	$(MAKE) --no-print-directory eco-synth
	$(MAKE) --no-print-directory eco-layout

eco-views:
	$(MAKE) --no-print-directory views $(ECO_VIEWS)

eco-views-check:
	$(MAKE) --no-print-directory views-check $(ECO_VIEWS)

# The project's own checks on the ECO layout. Its scan chains, slices and floorplan reports are those of
# release 1.1, which the ECO keeps.
eco-project-checks:
	checks/route_drc.sh $(ECO_LAYOUT)/flow/reports eco1_drc.rpt
	$(MAKE) --no-print-directory eco-timing
	$(MAKE) --no-print-directory final-layout-check FINAL_LAYOUT_DEF=$(ECO_LAYOUT)/final/hoc.def
	$(MAKE) --no-print-directory insertion-check INSERTION_DEF=$(ECO_LAYOUT)/final/hoc.def \
		INSERTION_SPEF=$(ECO_LAYOUT)/final/hoc.spef LIMIT_PS=375
	$(MAKE) --no-print-directory scan-check SCAN_NETLIST=$(ECO_LAYOUT)/final/hoc.v SCAN_DIR=build/eco1/scan
	$(MAKE) --no-print-directory neighbour-ports CHECK_NETLIST=$(ECO_LAYOUT)/final/hoc.v \
		CHECK_SPEF=$(ECO_LAYOUT)/final/hoc.spef
	$(MAKE) --no-print-directory gate-enables CHECK_NETLIST=$(ECO_LAYOUT)/final/hoc.v \
		CHECK_SPEF=$(ECO_LAYOUT)/final/hoc.spef
	$(MAKE) --no-print-directory hold-buffers CHECK_NETLIST=$(ECO_LAYOUT)/final/hoc.v \
		CHECK_SPEF=$(ECO_LAYOUT)/final/hoc.spef
	$(MAKE) --no-print-directory scan-hops SCAN_HOPS_DEF=$(ECO_LAYOUT)/final/hoc.def \
		SCAN_HOPS_LOG=build/eco1/scan_hops.log
	$(MAKE) --no-print-directory xprop XPROP_DIR=build/eco1/xprop XPROP_SOURCES="$(ECO_RTL) $(MODELS)"
	$(MAKE) --no-print-directory eco-equiv
	$(MAKE) --no-print-directory eco-cases
	$(MAKE) --no-print-directory eco-model

# pictures of the new gates in place, over the depth gates beside the in-band register and over the ID
# gates beside the read response register
ECO_PICTURES := build/eco1/pictures
.PHONY: eco-picture
eco-picture: $(ECO_LAYOUT)/final/hoc.def
	@mkdir -p $(ECO_PICTURES)
	@sed -n 's/^set eco_\(lost\|gained\)_pin_nets {\(.*\)}$$/\2/p' $(ECO_LAYOUT)/plan/edit.tcl | tr ' ' '\n' \
		> $(ECO_PICTURES)/touched.txt
	$${PYTHON_EXE:-python3} flow/eco1/picture.py --def $< --lef $(FLOW_HOME)/platforms/asap7/lef \
		--nets $(ECO_PICTURES)/touched.txt --area 42 115 51 122 --png $(ECO_PICTURES)/depth.png
	$${PYTHON_EXE:-python3} flow/eco1/picture.py --def $< --lef $(FLOW_HOME)/platforms/asap7/lef \
		--nets $(ECO_PICTURES)/touched.txt --area 42.5 131.5 47.5 139 --png $(ECO_PICTURES)/id.png

# Runs that must fail, recorded once (runs, ECO 1): the patched bench's new case on the RTL of release 1.1,
# and the locked bench on the ECO's RTL, which fails at its ID reads alone.
.PHONY: eco-new-case-on-release eco-locked-bench-on-eco
eco-new-case-on-release: eco-sources
	-@$(MAKE) --no-print-directory sim SIM_ROOT=build/eco1/sim-release BENCH="$(sort $(wildcard $(ECO_SRC)/tb/*.sv))" \
		TEST=$(ECO_TESTS) SIM_PLUSARGS=+cases=$(ECO_SRC)/tests/cases/
	@grep -hE 'BENCH FAIL|error|differ' build/eco1/sim-release/columns$(COLUMNS)/$(ECO_TESTS).log | head -20

eco-locked-bench-on-eco: eco-sources
	-@$(MAKE) --no-print-directory sim SIM_ROOT=build/eco1/sim-locked RTL="$(ECO_RTL)"
	@errors=$$(cat build/eco1/sim-locked/columns$(COLUMNS)/*.log | grep -c 'ERROR'); \
	reads=$$(cat build/eco1/sim-locked/columns$(COLUMNS)/*.log | grep -cE 'ERROR (register 0x0000 reads|ID reads)'); \
	echo "bench errors: $$errors, of which ID reads: $$reads"

# project checks on the placed layout
LAYOUT_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef \
	$(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef

.PHONY: layout-check final-layout-check ci
layout-check: build/hoc/flow/place.def
	$(LAYOUT_CHECK) SCAN_CHAIN_REPORT=build/hoc/flow/reports/scan_chains.txt $(LAYOUT_CHECK_RUN)

# the same checks on the routed layout, with the chains as stitched again after the clock tree
FINAL_LAYOUT_DEF ?= build/hoc/final/hoc.def
final-layout-check: $(FINAL_LAYOUT_DEF)
	$(LAYOUT_CHECK) SCAN_CHAIN_REPORT=build/hoc/flow/reports/scan_chains_tree.txt $(LAYOUT_CHECK_RUN)

LAYOUT_CHECK = LAYOUT_DEF=$< LAYOUT_LEFS="$(LAYOUT_LEFS)" FLOW_CONFIG=flow/config.mk \
		SLICE_SITES=build/hoc/flow/reports/slice_sites.txt \
		START_UTILIZATION_LOG=build/hoc/flow/logs/2_1_floorplan.log \
		CHECKS="outline macros pins layers slvt chains slices"
LAYOUT_CHECK_RUN = openroad -no_init -no_splash -exit checks/layout_targets.tcl

# port timing with the neighbours' clock at 380 ps, at SS and FF, each corner in a session of its own
corner_libs = $(filter-out %_250407.lib.gz,$(foreach vt,LVT RVT SLVT,\
	$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_$(vt)_$(1)_nldm_2*.lib*))) \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib
NEIGHBOUR_ARRIVAL_PS ?= 380
# the routed netlist and its parasitics that the timing checks below read; an ECO gives its own
CHECK_NETLIST ?= build/hoc/final/hoc.v
CHECK_SPEF ?= build/hoc/flow/results/6_final.spef

.PHONY: neighbour-ports
neighbour-ports: $(CHECK_NETLIST)
	@status=0; mean=0; for corner in SS FF; do \
		libs="$(call corner_libs,SS)"; [ $$corner = FF ] && libs="$(call corner_libs,FF)"; \
		LIBERTY="$$libs" NETLIST=$< SPEF=$(CHECK_SPEF) SDC=constraints/func.sdc \
		CORNER=$$corner NEIGHBOUR_ARRIVAL_PS=$(NEIGHBOUR_ARRIVAL_PS) NEIGHBOUR_SS_MEAN_PS=$$mean \
		sta -no_splash -exit checks/neighbour_ports.tcl > build/neighbour_$$corner.log 2>&1 || status=1; \
		grep -E '^(FIGURE|PASS|FAIL)' build/neighbour_$$corner.log || { echo "FAIL neighbour ports: no result at $$corner"; status=1; }; \
		[ $$corner = SS ] && mean=$$(awk '/^FIGURE clk_mean_SS_ps/ {print $$3}' build/neighbour_SS.log); \
	done; exit $$status

# enable setup at SS and hold at FF of the clock gates in front of the macro clock pins
MACRO_GATES ?= 17

.PHONY: gate-enables
gate-enables: $(CHECK_NETLIST)
	@status=0; for corner in SS FF; do \
		libs="$(call corner_libs,SS)"; [ $$corner = FF ] && libs="$(call corner_libs,FF)"; \
		LIBERTY="$$libs" NETLIST=$< SPEF=$(CHECK_SPEF) \
		SDC=constraints/func.sdc CORNER=$$corner MACRO_GATES=$(MACRO_GATES) \
		sta -no_splash -exit checks/gate_enables.tcl > build/gate_enables_$$corner.log 2>&1 || status=1; \
		grep -E '^(FIGURE|PASS|FAIL)' build/gate_enables_$$corner.log || { echo "FAIL gate enables: no result at $$corner"; status=1; }; \
	done; exit $$status

# hold buffers of the routed netlist by the clock branches that they repair, at FF, against the bounds of
# release 1.1 (specification, Scan)
HOLD_BUFFERS_MAX ?= 2500
HOLD_SCAN_BUFFERS_MAX ?= 323
HOLD_THREADS ?= 4

.PHONY: hold-buffers
hold-buffers: $(CHECK_NETLIST)
	LIBERTY="$(call corner_libs,FF)" NETLIST=$< SYNTH_NETLIST=build/hoc/synth/hoc.v \
		SPEF=$(CHECK_SPEF) SDC=constraints/func.sdc CORNER=FF \
		HOLD_BUFFER_LIST=build/hold_buffers_FF.tsv \
		HOLD_BUFFERS_MAX=$(HOLD_BUFFERS_MAX) HOLD_SCAN_BUFFERS_MAX=$(HOLD_SCAN_BUFFERS_MAX) \
		sta -no_splash -threads $(HOLD_THREADS) -exit checks/hold_buffers.tcl > build/hold_buffers_FF.log 2>&1; status=$$?; \
		grep -E '^(FIGURE|PASS|FAIL)' build/hold_buffers_FF.log; exit $$status

# scan shift hops by the clock paths of their two flops, with the hops across a clock gate or an upper
# branch bounded by the count on the release 1.0 tree
.PHONY: scan-hops
SCAN_HOPS_DEF ?= build/hoc/final/hoc.def
MAX_CROSSING ?= 323
SCAN_HOPS_LOG ?= build/scan_hops.log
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
ECO_SIGNOFF_OUT ?= build/signoff/eco1-whole
signoff:
	$(MAKE) --no-print-directory synth
	$(MAKE) --no-print-directory final views
	@status=0; \
	$(MAKE) --no-print-directory project-checks || status=1; \
	signoff run signoff/hoc.toml $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory views-check VIEWS_SIGNOFF=$(SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory eco eco-views || exit 1; \
	$(MAKE) --no-print-directory eco-project-checks || status=1; \
	signoff run signoff/hoc_eco1.toml $(SIGNOFF_ARGS) --out $(ECO_SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory eco-views-check VIEWS_SIGNOFF=$(ECO_SIGNOFF_OUT) || status=1; \
	exit $$status

project-checks:
	checks/route_drc.sh build/hoc/flow/reports 5_route_drc.rpt
	checks/stage_slack.sh build/hoc/flow/reports/6_finish.rpt
	$(MAKE) --no-print-directory final-layout-check
	$(MAKE) --no-print-directory insertion-check INSERTION_DEF=build/hoc/final/hoc.def \
		INSERTION_SPEF=build/hoc/flow/results/6_final.spef LIMIT_PS=375
	$(MAKE) --no-print-directory scan-check
	$(MAKE) --no-print-directory neighbour-ports
	$(MAKE) --no-print-directory gate-enables
	$(MAKE) --no-print-directory hold-buffers
	$(MAKE) --no-print-directory scan-hops
	$(MAKE) --no-print-directory xprop
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=build/hoc/final/hoc.v EQUIV_SCAN=1

CI_STEPS := model cases lint function synth place early layout cts slack insertion route route-drc \
	final-slack timing final-layout neighbour gates hold hops scan equiv equiv-routed xprop views \
	eco-cases eco-function eco-synth eco-layout eco-route-drc eco-timing eco-equiv
CI_STATUS := build/ci/status
ci_status = $(addprefix $(CI_STATUS)/,$(1))

# Steps run side by side in four lanes of one step at a time, on at most 15 threads: sources 4, flow 8
# (timing 6), side 2 and side 1. views takes 4 and comes after timing, whose sign-off folder it reads.
# eco-timing runs its four sessions at once in the side lane of 1, while timing leaves two of the flow
# lane's threads free. eco-layout keeps the eight threads of the layout run, for a route that repeats
# exactly, and its detailed route takes about a second of them.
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
$(call ci_status,eco-layout): $(call ci_status,route)
$(call ci_status,eco-route-drc eco-timing): $(call ci_status,eco-layout)
$(call ci_status,eco-equiv): $(call ci_status,eco-layout eco-synth)

# sources lane: model cases lint xprop function eco-cases eco-function
$(call ci_status,cases): | $(call ci_status,model)
$(call ci_status,lint): | $(call ci_status,cases)
$(call ci_status,xprop): | $(call ci_status,lint)
$(call ci_status,function): | $(call ci_status,xprop)
$(call ci_status,eco-cases): | $(call ci_status,function)
$(call ci_status,eco-function): | $(call ci_status,eco-cases)

# side lane of 2: equiv early scan equiv-routed eco-synth eco-layout eco-equiv views
$(call ci_status,early): | $(call ci_status,equiv)
$(call ci_status,scan): | $(call ci_status,early)
$(call ci_status,equiv-routed): | $(call ci_status,scan)
$(call ci_status,eco-synth): | $(call ci_status,equiv-routed)
$(call ci_status,eco-layout): | $(call ci_status,eco-synth)
$(call ci_status,eco-equiv): | $(call ci_status,eco-layout)
$(call ci_status,views): | $(call ci_status,eco-equiv)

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
$(call ci_status,eco-route-drc): | $(call ci_status,hops)
$(call ci_status,eco-timing): | $(call ci_status,eco-route-drc)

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
	@scripts/ci_step.sh place $(MAKE) --no-print-directory place build/hoc/flow/place.def
ci-early:
	@scripts/ci_step.sh early signoff run signoff/hoc.toml --early build/hoc/flow/place.def -j 2 \
		--out build/signoff/ci-early
ci-layout:
	@scripts/ci_step.sh layout $(MAKE) --no-print-directory layout-check
ci-cts:
	@scripts/ci_step.sh cts $(MAKE) --no-print-directory cts grt
ci-slack:
	@scripts/ci_step.sh slack checks/stage_slack.sh build/hoc/flow/reports/5_global_route.rpt
# on routed parasitics, where the tree is aimed: the placement estimate reads the latest sink later
ci-insertion:
	@scripts/ci_step.sh insertion $(MAKE) --no-print-directory insertion-check INSERTION_DEF=build/hoc/final/hoc.def \
		INSERTION_SPEF=build/hoc/flow/results/6_final.spef LIMIT_PS=375
ci-route:
	@scripts/ci_step.sh route $(MAKE) --no-print-directory final
ci-route-drc:
	@scripts/ci_step.sh route-drc checks/route_drc.sh build/hoc/flow/reports
ci-final-slack:
	@scripts/ci_step.sh final-slack checks/stage_slack.sh build/hoc/flow/reports/6_finish.rpt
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
	@scripts/ci_step.sh equiv-routed $(MAKE) --no-print-directory equiv EQUIV_NETLIST=build/hoc/final/hoc.v EQUIV_SCAN=1
ci-views:
	@scripts/ci_step.sh views $(MAKE) --no-print-directory views views-check VIEWS_SIGNOFF=build/signoff/ci-timing
ci-xprop:
	@scripts/ci_step.sh xprop $(MAKE) --no-print-directory xprop
# release 1.2 (ECO 1): the patched sources against the locked cases, the patched bench, and the ECO stage
# on the routed database of this run
ci-eco-cases:
	@scripts/ci_step.sh eco-cases sh -c '$(MAKE) --no-print-directory eco-cases && $(MAKE) --no-print-directory eco-model'
ci-eco-function:
	@scripts/ci_step.sh eco-function sh -c '$(MAKE) --no-print-directory eco-sources && \
		signoff run signoff/hoc_eco1.toml --only lock,design,bench -j 4 --out build/signoff/ci-eco-function'
ci-eco-synth:
	@scripts/ci_step.sh eco-synth $(MAKE) --no-print-directory eco-synth
ci-eco-layout:
	@scripts/ci_step.sh eco-layout $(MAKE) --no-print-directory eco-layout
ci-eco-route-drc:
	@scripts/ci_step.sh eco-route-drc checks/route_drc.sh $(ECO_LAYOUT)/flow/reports eco1_drc.rpt
ci-eco-timing:
	@scripts/ci_step.sh eco-timing $(MAKE) --no-print-directory eco-timing
ci-eco-equiv:
	@scripts/ci_step.sh eco-equiv $(MAKE) --no-print-directory eco-equiv

-include tools/*.mk
