# Release 1.6: the copy of the sources that every target of the delivered release reads, with the patch sets
# of ECO 2 and of the port repair applied in that order
SOURCE_PATCHES := $(sort $(wildcard eco/*.patch)) $(sort $(wildcard ports/*.patch))
SOURCE_INPUTS := design.json $(shell find rtl sim tb model tests -type f ! -path '*/__pycache__/*')
SOURCE_CASES := build/cases
SOURCE_LOCKED_ROOT := build/sim-locked
SOURCE_ID_READ := ERROR (register 0x0000 reads 0x484f4304, expected 0x484f4302|ID reads 0x484f4304)

.PHONY: sources bench model-check cases-check locked
sources: $(SOURCES).patched

$(SOURCES).patched: $(SOURCE_PATCHES) $(SOURCE_INPUTS) scripts/patch_sources.sh scripts/eco_design.py
	@scripts/patch_sources.sh $(SOURCES) $(SOURCE_PATCHES)
	@touch $@

$(RTL) $(MODELS) $(BENCH) $(SOURCES)/design.json: $(SOURCES).patched ;

# every run of the copy's design description
bench: $(SOURCES)/design.json
	$(call eco_bench_runs,$<,$(SIM_ROOT))

model-check: sources
	python3 $(SOURCES)/model/test_model.py

cases-check: sources
	$(call patched_cases,$(SOURCES),$(SOURCE_CASES),cases-check)

# the locked bench on the delivered RTL, which fails at its ID reads alone
locked: sources
	$(call locked_bench,,$(SOURCE_LOCKED_ROOT),$(SOURCE_ID_READ),locked)
