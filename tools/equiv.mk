# Equivalence of a netlist with the RTL, by eqcheck against a reference that gatesyn writes from the sources.
# EQUIV_NETLIST is the synthesized netlist unless given; a netlist with scan chains needs EQUIV_SCAN=1.
FLOW_HOME ?= /opt/orfs/flow
EQUIV_SYNTH := $(HOC_BUILD)/synth
EQUIV_NETLIST ?= $(EQUIV_SYNTH)/hoc.v
EQUIV_HINTS ?= $(EQUIV_SYNTH)/stages
EQUIV_RTL = $(SYNTH_RTL)
EQUIV_SCAN ?= 0
EQUIV_BUDGET_S ?= 3600
EQUIV_DIR := build/equiv/run
# The claim: by default mode replace on both clocks. A job that starts from a reset names its mode, clocks,
# reset and the inputs that it holds (EQUIV_HOLD, beside scan_en under EQUIV_SCAN=1); EQUIV_DIFFERENCES ends
# the search at that many differences.
EQUIV_MODE ?= replace
EQUIV_CLOCKS ?= 'clk', 'cfg_clk'
EQUIV_RESET ?=
EQUIV_RESET_CYCLES ?= 4
EQUIV_HOLD ?=
EQUIV_DIFFERENCES ?=
EQUIV_THREADS ?= $(THREADS)
EQUIV_CONSTANTS = $(strip $(if $(filter 1,$(EQUIV_SCAN)),scan_en: 0$(if $(EQUIV_HOLD),$(EQUIV_COMMA) ))$(EQUIV_HOLD))

EQUIV_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA, \
	$(wildcard $(EQUIV_NLDM)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
	$(EQUIV_NLDM)/fakeram_256x64.lib $(EQUIV_NLDM)/fakeregfile_64x64.lib

EQUIV_COMMA := ,
EQUIV_SPACE := $() $()
EQUIV_LIB_LIST = $(subst $(EQUIV_SPACE),$(EQUIV_COMMA)$(EQUIV_SPACE),$(foreach lib,$(EQUIV_LIBS),'$(realpath $(lib))'))

# eqcheck refuses paths through symbolic links and inputs in its working folder, so it runs in the
# real folder with every input copied one level below.
.PHONY: equiv
equiv: $(EQUIV_NETLIST)
	@rm -rf $(EQUIV_DIR)
	@mkdir -p $(EQUIV_DIR)/in
	gatesyn ref --top hoc -D HOC_COLUMNS=$(COLUMNS) $(addprefix --lib ,$(EQUIV_LIBS)) \
		$(if $(filter 1,$(EQUIV_SCAN)),--remove-port scan_out) --findings $(EQUIV_DIR)/in/ref.findings \
		-o $(EQUIV_DIR)/in/ref.v $(EQUIV_RTL) > $(EQUIV_DIR)/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	$(if $(filter 1,$(EQUIV_SCAN)),python3 tools/drop_ports.py hoc $< $(EQUIV_DIR)/in/net.v scan_out,cp $< $(EQUIV_DIR)/in/net.v)
	cp -r $(EQUIV_HINTS) $(EQUIV_DIR)/in/hints
	@{ \
	echo "input_paths:"; \
	echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	echo "verilog_design1_top: 'hoc'"; \
	echo "verilog_design2_top: 'hoc'"; \
	echo "liberty_files: [$(EQUIV_LIB_LIST)]"; \
	echo "mode: $(EQUIV_MODE)"; \
	$(if $(EQUIV_RESET),echo "reset: {$(EQUIV_RESET)}"; echo "reset_cycles: $(EQUIV_RESET_CYCLES)";) \
	echo "golden_x: free"; \
	echo "coarse_cells: true"; \
	echo "clock: [$(EQUIV_CLOCKS)]"; \
	echo "control_rule: off"; \
	$(if $(EQUIV_CONSTANTS),echo "constants: {$(EQUIV_CONSTANTS)}";) \
	$(if $(EQUIV_DIFFERENCES),echo "max_reported_differences: $(EQUIV_DIFFERENCES)";) \
	echo "hints: ['in/hints']"; \
	echo "threads: $(EQUIV_THREADS)"; \
	echo "budget_wall_s: $(EQUIV_BUDGET_S)"; \
	echo "report_json: report.json"; \
	echo "log_file: eqcheck.log"; \
	} > $(EQUIV_DIR)/job.yaml
	@cd $$(realpath $(EQUIV_DIR)) || exit 1; \
	status=0; eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$$?; \
	grep -E 'Verdict|diagnosis' eqcheck.out | sed 's/^.*\[eqcheck\] //'; \
	echo "equiv: exit $$status (log $(EQUIV_DIR)/eqcheck.out)"; \
	exit $$status
