# Hand-off views of the routed block for chip integration, and their check

.PHONY: handoff handoff-check handoff-check-bad

# Release 1.2, the default, hands off the metal-only ECO layout at the base outline; RELEASE=1.6 release
# 1.5's design in 1.2's outline (make base-lp), RELEASE=1.5 the
# power-recovery layout (make fast-lp), RELEASE=1.4 the speed grade's layout (make fast), RELEASE=1.3
# the compact derivative's layout (make compact), RELEASE=1.1 the image-totals ECO layout and
# RELEASE=1.0 the frozen 1.0 layout.
RELEASE ?= 1.2
ifeq ($(RELEASE),1.0)
HANDOFF_FLOW := $(FLOW_DIR)
HANDOFF_DIR := $(BUILD)/handoff_1.0
else ifeq ($(RELEASE),1.1)
HANDOFF_FLOW := $(ECO_FLOW_DIR)
HANDOFF_DIR := $(BUILD)/handoff_1.1
else ifeq ($(RELEASE),1.2)
HANDOFF_FLOW := $(R12_FLOW_DIR)
HANDOFF_DIR := $(BUILD)/handoff
else ifeq ($(RELEASE),1.3)
HANDOFF_FLOW := $(COMPACT_FLOW_DIR)
HANDOFF_DIR := $(BUILD)/handoff_1.3
else ifeq ($(RELEASE),1.4)
HANDOFF_FLOW := $(FAST_FLOW_DIR)
HANDOFF_DIR := $(BUILD)/handoff_1.4
else ifeq ($(RELEASE),1.5)
HANDOFF_FLOW := $(LP_FLOW_DIR)
HANDOFF_DIR := $(BUILD)/handoff_1.5
else ifeq ($(RELEASE),1.6)
HANDOFF_FLOW := $(BLP_FLOW_DIR)
HANDOFF_DIR := $(BUILD)/handoff_1.6
else
$(error RELEASE is 1.0, 1.1, 1.2, 1.3, 1.4, 1.5 or 1.6, not $(RELEASE))
endif
# The speed grade's views, and release 1.5's, come from its own constraints, with its settings read as
# its stages read them.
ifneq ($(filter $(RELEASE),1.4 1.5),)
HANDOFF_CONSTRAINTS := constraints/fast
HANDOFF_FUNC_SDC := constraints/fast/func.sdc
handoff_layout = FAST_STAGE=$(1) FAST_RC=$(FAST_RC) $(PNR_TOOL) -threads $(PNR_THREADS) -no_splash -exit flow/fast/run.tcl > $(2) 2>&1
else ifeq ($(RELEASE),1.6)
HANDOFF_CONSTRAINTS := constraints
HANDOFF_FUNC_SDC := constraints/func.sdc
handoff_layout = BLP_STAGE=$(1) BLP_RC=$(BLP_RC) $(PNR_TOOL) -threads $(PNR_THREADS) -no_splash -exit flow/base_lp/run.tcl > $(2) 2>&1
else
HANDOFF_CONSTRAINTS := constraints
HANDOFF_FUNC_SDC := constraints/func.sdc
handoff_layout = $(call layout,$(1),$(2))
endif
HANDOFF_FINAL := $(HANDOFF_FLOW)/final
HANDOFF_WORK := $(HANDOFF_FLOW)/handoff
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_MODES := func shift
HANDOFF_PYTHON := $(or $(PYTHON_EXE),python3)
HANDOFF_DB := $(HANDOFF_FINAL)/$(DESIGN_TOP).odb

handoff_base := $(HANDOFF_DIR)/$(DESIGN_TOP)
HANDOFF_VIEWS := $(handoff_base).gds $(handoff_base).lef $(handoff_base).v \
    $(foreach corner,$(HANDOFF_CORNERS),$(handoff_base)_$(corner).lib $(handoff_base)_$(corner).spef) \
    $(foreach mode,$(HANDOFF_MODES),$(handoff_base)_$(mode).sdc)

handoff: $(HANDOFF_VIEWS)
	@ls -l $(HANDOFF_VIEWS) | awk '{ printf "%12d  %s\n", $$5, $$NF }'

# GDS
$(handoff_base).gds: $(HANDOFF_FINAL)/$(DESIGN_TOP).gds flow/handoff_gds.py
	@mkdir -p $(HANDOFF_DIR)
	$(call run_stage,handoff_gds,$(HANDOFF_PYTHON) flow/handoff_gds.py $(HANDOFF_FINAL)/$(DESIGN_TOP).gds $@ $(DESIGN_TOP) > $(LOGS)/handoff_gds.log 2>&1)
	@tail -n 1 $(LOGS)/handoff_gds.log

# Abstract, netlist and mode constraints
$(handoff_base).lef $(handoff_base).v $(foreach mode,$(HANDOFF_MODES),$(handoff_base)_$(mode).sdc) &: \
        $(HANDOFF_DB) flow/handoff_views.tcl $(BACKEND_COMMON)
	@mkdir -p $(HANDOFF_DIR)
	$(call run_stage,handoff_views,FLOW_DIR=$(HANDOFF_FLOW) HANDOFF_DIR=$(HANDOFF_DIR) $(call handoff_layout,flow/handoff_views.tcl,$(LOGS)/handoff_views.log))

# Timing views
# Each corner is written in a session of its own, from the functional constraints without their
# set_driving_cell lines. A driving cell on the clock ports would add its delay to every arc of the view.
HANDOFF_SDC := $(HANDOFF_WORK)/func_views.sdc
$(HANDOFF_SDC): $(HANDOFF_FUNC_SDC)
	@mkdir -p $(HANDOFF_WORK)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@
	@if grep -q set_driving_cell $@; then echo "$@ still sets a driving cell"; rm $@; exit 1; fi

# $(call handoff_corner,CORNER): the corner's Liberty view and a copy of its extraction
define handoff_corner
$(handoff_base)_$(1).spef: $(HANDOFF_DB)
	@mkdir -p $(HANDOFF_DIR)
	cp $(HANDOFF_FINAL)/$(DESIGN_TOP).$(firstword $(subst _, ,$(1))).spef $$@

$(handoff_base)_$(1).lib: $(HANDOFF_DB) $(HANDOFF_SDC) flow/handoff_timing.tcl $(LAYOUT_COMMON) \
        $(CELL_REF)/lib/sky130_fd_sc_hd__$(1).lib
	@mkdir -p $(HANDOFF_DIR)
	$$(call run_stage,handoff_$(1),FLOW_DIR=$(HANDOFF_FLOW) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_CORNER=$(1) SDC_FILE=$(HANDOFF_SDC) \
	    HANDOFF_SPEF=$(HANDOFF_FINAL)/$(DESIGN_TOP).$(firstword $(subst _, ,$(1))).spef \
	    $$(call handoff_layout,flow/handoff_timing.tcl,$(LOGS)/handoff_$(1).log))
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner,$(corner))))

#
# Check of the views against each other, the RTL and the final DEF
#
handoff_check = $(HANDOFF_PYTHON) checks/handoff_check.py --views $(1) --top $(DESIGN_TOP) --rtl rtl/$(DESIGN_TOP).sv \
    --def $(HANDOFF_FINAL)/$(DESIGN_TOP).def --corners "$(HANDOFF_CORNERS)" --modes "$(HANDOFF_MODES)" \
    --constraints $(HANDOFF_CONSTRAINTS)

handoff-check: $(HANDOFF_VIEWS)
	@$(call handoff_check,$(HANDOFF_DIR))

# The check must fail on the committed bad case, with each expected finding.
HANDOFF_BAD := $(BUILD)/handoff_bad
handoff-check-bad: $(HANDOFF_VIEWS)
	@mkdir -p $(LOGS)
	@rm -rf $(HANDOFF_BAD) && cp -r $(HANDOFF_DIR) $(HANDOFF_BAD)
	@$(HANDOFF_PYTHON) tests/cases/handoff_bad/corrupt.py $(HANDOFF_BAD) $(DESIGN_TOP) > $(LOGS)/handoff_corrupt.log 2>&1 || \
	    { cat $(LOGS)/handoff_corrupt.log; echo "the bad case could not be made"; exit 1; }
	@if $(call handoff_check,$(HANDOFF_BAD)) > $(LOGS)/handoff_check_bad.log 2>&1; then \
	    echo "hand-off check passed the bad case"; exit 1; \
	fi
	@status=0; while read -r expected; do \
	    if grep -qF -- "$$expected" $(LOGS)/handoff_check_bad.log; then echo "detected: $$expected"; \
	    else echo "missed: $$expected"; status=1; fi; \
	done < tests/cases/handoff_bad/expected.txt; exit $$status
