# spare groups and revision pairs, after synthesis (SPARE_STAGE=synth) or on the routed layout (layout)
SPARE_STAGE ?=
SPARE_NETLIST ?= $(HOC_BUILD)/synth/hoc.v
SPARE_DEF ?= $(HOC_BUILD)/final/hoc.def
SPARE_SITES ?= $(HOC_BUILD)/flow/reports/spare_sites.txt
SPARE_CHAINS ?= $(HOC_BUILD)/flow/reports/scan_chains_tree.txt
REVISION_VALUE ?= 0x04
SPARE_LOG = $(CHECK_LOGS)/spares_$(SPARE_STAGE).log

# The expected count is that of the groups instantiated in the top, so that a group that synthesis
# removes whole is still missed. A top that no longer names its groups this way gives 0, which fails.
GROUPS_EXPECTED ?= $(shell grep -o 'hoc_spare_group  *spare_[0-9]*_[0-9]*' rtl/hoc.sv | sort -u | wc -l)

SPARE_INPUTS_synth = NETLIST=$(SPARE_NETLIST)
SPARE_INPUTS_layout = LAYOUT_DEF=$(SPARE_DEF) SPARE_SITES=$(SPARE_SITES) SCAN_CHAIN_REPORT=$(SPARE_CHAINS)

# no prerequisites: the check reads what the last build left, and a missing input fails it
.PHONY: spare-check
spare-check:
	@test -n "$(SPARE_INPUTS_$(SPARE_STAGE))" || { echo "FAIL spares setup: SPARE_STAGE is '$(SPARE_STAGE)', not synth or layout"; exit 1; }
	@mkdir -p $(CHECK_LOGS)
	@SPARE_STAGE=$(SPARE_STAGE) $(SPARE_INPUTS_$(SPARE_STAGE)) LAYOUT_LEFS="$(LAYOUT_LEFS)" \
		GROUPS_EXPECTED=$(GROUPS_EXPECTED) REVISION_VALUE=$(REVISION_VALUE) \
		openroad -no_init -no_splash -threads 1 -exit checks/spares.tcl > $(SPARE_LOG) 2>&1; status=$$?; \
		grep -E '^(FIGURE|PASS|FAIL|SPARES)' $(SPARE_LOG); \
		grep -q '^SPARES PASS' $(SPARE_LOG) || status=1; exit $$status
