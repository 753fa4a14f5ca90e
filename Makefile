COLUMNS ?= 8
THREADS ?= 2
TEST ?=
TESTS := workload edges core_reset cfg_reset both_resets backpressure window tags disable seam mixed

RTL := rtl/hoc_pkg.sv $(filter-out rtl/hoc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
MODELS := $(wildcard sim/*.v)
BENCH := $(sort $(wildcard tb/*.sv))
SIM_DIR := build/sim

.PHONY: all lint sim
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
		$(SIM_DIR)/hoc_tb +test=$$test > $(SIM_DIR)/$$test.log 2>&1; \
		result=$$(grep -E '^BENCH (PASS|FAIL)' $(SIM_DIR)/$$test.log | tail -1); \
		echo "$$test: $${result:-no verdict}"; \
		[ "$$result" = "BENCH PASS" ] || status=1; \
	done; exit $$status

-include tools/*.mk
