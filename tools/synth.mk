# Synthesis with gatesyn into $(HOC_BUILD)/synth: hoc.v, units.txt (cells and area by unit), flavours.txt
# (cells by threshold), area.txt and the timing estimate.
COLUMNS ?= 8
# the synthesis script finds the kit through FLOW_HOME
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
SYNTH_DIR := $(HOC_BUILD)/synth
SYNTH_RTL := $(RTL)

.PHONY: synth
synth: $(SYNTH_DIR)/hoc.v

$(SYNTH_DIR)/hoc.v: tools/synth.tcl constraints/func.sdc $(SYNTH_RTL) $(SYNTH_DIR)/columns $(SYNTH_DIR)/period
	@rm -rf $(SYNTH_DIR)/stages
	gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl $(SYNTH_DIR) $(COLUMNS) $(SYNTH_RTL) \
		> $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E 'FLOW-040|OUT-0|SDC-0' $(SYNTH_DIR)/synth.log || true
	@cat $(SYNTH_DIR)/units.txt $(SYNTH_DIR)/flavours.txt

# a change of COLUMNS or of the grade's period alone builds again
$(SYNTH_DIR)/columns: FORCE
	@mkdir -p $(@D)
	@echo $(COLUMNS) | cmp -s - $@ || echo $(COLUMNS) > $@

$(SYNTH_DIR)/period: FORCE
	@mkdir -p $(@D)
	@echo $(CLOCK_PERIOD_PS) | cmp -s - $@ || echo $(CLOCK_PERIOD_PS) > $@

.PHONY: FORCE
FORCE:
