# Setup at the clock gates' enables, at placement and on the routed layout

GATE_ENABLE_DIR := $(BUILD)/gate_enable
GATE_ENABLE_FLOW_DIR ?= $(LP_FLOW_DIR)

# $(call gate_enable,FLOW_DIR,STAGE,NAME): the report NAME.rpt and the log NAME.log
gate_enable = GATE_FLOW_DIR=$(1) GATE_STAGE=$(2) GATE_RC=$(FAST_RC) GATE_REPORT=$(GATE_ENABLE_DIR)/$(3).rpt \
    $(call layout,flow/gate_enable_report.tcl,$(GATE_ENABLE_DIR)/$(3).log)

# The layout is read as it stands and never rebuilt from here, so the targets name no layout file as a
# prerequisite. A missing or broken layout fails the script instead.
define gate_enable_run
	@mkdir -p $(GATE_ENABLE_DIR)
	@echo "[gate-enables] $(1), $(2)"
	@if ! $(call gate_enable,$(1),$(2),$(3)); then \
	    grep -h "FAIL" $(GATE_ENABLE_DIR)/$(3).log || tail -n 20 $(GATE_ENABLE_DIR)/$(3).log; \
	    echo "[gate-enables] failed, see $(GATE_ENABLE_DIR)/$(3).log"; exit 1; \
	fi
	@awk '/^== Gates by group/ { shown = 1 } /^== Enables/ { shown = 0 } /^== Flag port budget/ { shown = 1 } \
	    /^== Worst path/ { shown = 0 } shown' $(GATE_ENABLE_DIR)/$(3).rpt
endef

# Reports are named after the release's build folder (fast_lp_place.rpt for build/fast_lp/flow).
gate_enable_name = $(notdir $(patsubst %/flow,%,$(1)))

.PHONY: fast-lp-gate-enables fast-gate-enables
fast-lp-gate-enables:
	$(call gate_enable_run,$(GATE_ENABLE_FLOW_DIR),place,$(call gate_enable_name,$(GATE_ENABLE_FLOW_DIR))_place)
	$(call gate_enable_run,$(GATE_ENABLE_FLOW_DIR),final,$(call gate_enable_name,$(GATE_ENABLE_FLOW_DIR))_final)

fast-gate-enables:
	$(call gate_enable_run,$(FAST_FLOW_DIR),place,fast_place)
	$(call gate_enable_run,$(FAST_FLOW_DIR),final,fast_final)
