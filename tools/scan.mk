# Scan shift check in poppy, at zero delay on the kit's cell models with -nospecify
FLOW_HOME ?= /opt/orfs/flow
SCAN_NETLIST ?= $(HOC_BUILD)/final/hoc.v
SCAN_CHAINS ?= $(HOC_BUILD)/flow/reports/scan_chains_tree.txt
SCAN_DIR ?= build/scan/run
SCAN_TIMEOUT_S ?= 3600

.PHONY: scan-check
scan-check:
	FLOW_HOME=$(FLOW_HOME) python3 checks/scan_shift.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
		--models $(MODELS) --out $(SCAN_DIR) --timeout $(SCAN_TIMEOUT_S) -- \
		poppy sim -f $(SCAN_DIR)/sources.f --top scan_shift_tb --timescale 1ns/1ps -nospecify \
		--threads $(THREADS) --build-threads $(THREADS) --seed 1
