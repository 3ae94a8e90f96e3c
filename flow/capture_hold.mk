# Hold between the clock domains in a capture cycle, on the routed layouts of releases 1.4 and 1.5

CAPTURE_HOLD_DIR := $(BUILD)/capture_hold
CAPTURE_CORNER ?= ff

# $(call capture_hold,FLOW_DIR,NAME): the report NAME.rpt, its constraints NAME.sdc and the log NAME.log
capture_hold = CAPTURE_FLOW_DIR=$(1) CAPTURE_CORNER=$(CAPTURE_CORNER) CAPTURE_REPORT=$(CAPTURE_HOLD_DIR)/$(2).rpt \
    $(call layout,flow/capture_hold_report.tcl,$(CAPTURE_HOLD_DIR)/$(2).log)

# The layout is read as it stands and never rebuilt from here, so the targets name no layout file as a
# prerequisite. A missing or broken layout fails the script instead.
define capture_hold_run
	@mkdir -p $(CAPTURE_HOLD_DIR)
	@echo "[capture-hold] $(1), $(CAPTURE_CORNER)"
	@if ! $(call capture_hold,$(1),$(2)); then \
	    grep -h "FAIL" $(CAPTURE_HOLD_DIR)/$(2).log || tail -n 20 $(CAPTURE_HOLD_DIR)/$(2).log; \
	    echo "[capture-hold] failed, see $(CAPTURE_HOLD_DIR)/$(2).log"; exit 1; \
	fi
	@awk '/^== Hold by clock pair/ { shown = 1 } /^== Endpoints below 0/ { shown = 0 } shown' $(CAPTURE_HOLD_DIR)/$(2).rpt
endef

.PHONY: fast-capture-hold fast-lp-capture-hold
fast-capture-hold:
	$(call capture_hold_run,$(FAST_FLOW_DIR),fast_$(CAPTURE_CORNER))

fast-lp-capture-hold:
	$(call capture_hold_run,$(LP_FLOW_DIR),fast_lp_$(CAPTURE_CORNER))
