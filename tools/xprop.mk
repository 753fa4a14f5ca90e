# Four-state reset check with poppy. It runs on the RTL, or on a netlist given as XPROP_NETLIST with cell
# models that gatesyn writes from the libraries. XPROP_SOURCES replaces the whole file list.
FLOW_HOME ?= /opt/orfs/flow
XPROP_DIR := build/xprop
XPROP_BENCH := tests/xprop/hoc_xprop_tb.sv
XPROP_CELLS := $(XPROP_DIR)/cells.v
XPROP_NETLIST ?=
XPROP_SOURCES ?= $(if $(XPROP_NETLIST),$(XPROP_CELLS) $(wildcard sim/*.v) $(XPROP_NETLIST),$(RTL) $(MODELS))
XPROP_OPTIONS ?= $(if $(XPROP_NETLIST),-nospecify)

XPROP_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
XPROP_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA, \
	$(wildcard $(XPROP_NLDM)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))

# clock gates get no model here, so the one in sim/ stands in; the kit cells of sim/kit are in it already
$(XPROP_CELLS):
	@mkdir -p $(@D)
	gatesyn models $(addprefix --lib ,$(XPROP_LIBS)) -o $@ > $(XPROP_DIR)/cells.log 2>&1 \
		|| { tail -20 $(XPROP_DIR)/cells.log; exit 1; }

.PHONY: xprop
xprop: $(XPROP_BENCH) $(XPROP_SOURCES)
	@mkdir -p $(XPROP_DIR)
	@printf '%s\n' $(XPROP_SOURCES) $(XPROP_BENCH) > $(XPROP_DIR)/sources.f
	@status=0; poppy sim -f $(XPROP_DIR)/sources.f --top hoc_xprop_tb +define+HOC_COLUMNS=$(COLUMNS) \
		--timescale 1ps/1fs --threads $(THREADS) --build-threads $(THREADS) --seed 1 $(XPROP_OPTIONS) \
		> $(XPROP_DIR)/xprop.log 2>&1 || status=$$?; \
	grep -E '^(cycle [0-9]+:|unknown:)' $(XPROP_DIR)/xprop.log; \
	verdict=$$(grep -oE 'XPROP (PASS|FAIL)' $(XPROP_DIR)/xprop.log | tail -1); \
	echo "xprop: $${verdict:-no verdict} (exit $$status, log $(XPROP_DIR)/xprop.log)"; \
	[ $$status -eq 0 ] && [ "$$verdict" = "XPROP PASS" ]
