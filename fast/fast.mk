# Speed grade (release 1.4): the 1.2 sources retimed for clk_core at 10.0 ns, in the compact outline
#
# The patches in fast/rtl/ change a copy of the 1.2 patched sources (build/fast/src). make fast runs the
# base flow's rules once more in a make of its own (FAST=1), with the build in build/fast/flow, the
# speed grade's constraints (constraints/fast/), and every stage script run by flow/fast/run.tcl, which
# reads the compact derivative's settings and then flow/fast/settings/. A stage script is taken from
# flow/fast/ where one stands there, else from flow/compact/, else the base's. make fast-TARGET runs the
# base flow's TARGET on the speed grade. FAST_DIR and FAST_PATCH_DIR move the build and the patches,
# for trials beside the main build.

FAST_DIR ?= $(BUILD)/fast
FAST_SRC := $(FAST_DIR)/src
FAST_STAMPS := $(FAST_DIR)/stamps
FAST_FLOW_DIR := $(FAST_DIR)/flow
FAST_PATCH_DIR ?= fast/rtl
FAST_PATCHES := $(sort $(wildcard $(FAST_PATCH_DIR)/*.patch))
FAST_SDC := constraints/fast/func.sdc constraints/fast/shift.sdc
FAST_FIT := flow/fast/settings/rc_fitted.tcl
FAST_RC := $(firstword $(wildcard $(FAST_FIT)) $(COMPACT_RC))
FAST_FILES := $(sort $(wildcard flow/compact/*.tcl flow/compact/settings/*.tcl flow/fast/*.tcl flow/fast/settings/*.tcl)) \
    $(FAST_SDC) $(FAST_RC)

$(FAST_STAMPS)/%.sum: FORCE
	@flow/stamp.sh $@ $(sort $(INPUTS_$*))

# The patched copy: the 1.2 copy with the retiming patches on top
INPUTS_fast_src := $(INPUTS_r12_src) $(FAST_PATCHES) fast/design_json.py eco/design_json.py

.PHONY: fast fast-src fast-rc-fit
fast-src: $(FAST_SRC)/design.json
$(FAST_SRC)/design.json: $(FAST_STAMPS)/fast_src.sum $(R12_SRC)/design.json
	@rm -rf $(FAST_SRC) && mkdir -p $(FAST_DIR)
	@cp -r $(R12_SRC) $(FAST_SRC) && rm -rf $(FAST_SRC)/model/__pycache__
	@cp design.json $(FAST_SRC)/design.json
	@for patch in $(FAST_PATCHES); do \
	    echo "[fast] applying $$patch"; \
	    patch -s -p1 --no-backup-if-mismatch -d $(FAST_SRC) < $$patch || exit 1; \
	done
	@python3 eco/design_json.py $(FAST_SRC)
	@python3 fast/design_json.py $(FAST_SRC)

fast_make = $(MAKE) --no-print-directory FAST=1 FLOW_DIR=$(FAST_FLOW_DIR) RC_FITTED=$(FAST_RC) \
    SDC_FILE=constraints/fast/func.sdc RTL_FILES="$$(LC_ALL=C ls $(FAST_SRC)/rtl/*.sv | tr '\n' ' ')"

fast: $(FAST_SRC)/design.json
	@$(fast_make) final

# The fit writes the speed grade's own file, never another release's.
fast-rc-fit: $(FAST_SRC)/design.json
	@$(fast_make) rc-fit RC_FIT_OUT=$(FAST_FIT)

fast-%: $(FAST_SRC)/design.json
	@$(fast_make) $*

ifeq ($(FAST),1)
fast_script = $(or $(wildcard $(patsubst flow/%,flow/fast/%,$(filter flow/%,$(1)))),$(call compact_script,$(1)))
compact_script = $(or $(wildcard $(patsubst flow/%,flow/compact/%,$(filter flow/%,$(1)))),$(1))
layout = FAST_STAGE=$(call fast_script,$(1)) FAST_RC=$(RC_FITTED) \
    $(PNR_TOOL) -threads $(PNR_THREADS) -no_splash -exit flow/fast/run.tcl > $(2) 2>&1
floorplan_check = CHECK_SETTINGS="flow/compact/settings flow/fast/settings" CHECK_DEF=$(1) CHECK_STAGE=$(2) \
    QT_QPA_PLATFORM=offscreen openroad -no_splash -exit checks/floorplan_check.tcl
STAGE_MARGINS := $(firstword $(wildcard flow/fast/settings/stage_margins.tcl) $(STAGE_MARGINS))
FAST_MODES := func constraints/fast/func.sdc shift constraints/fast/shift.sdc
clock_check = CHECK_MODES="$(FAST_MODES)" CHECK_DEF=$(1) $(call layout,checks/clock_tree_check.tcl,$(2))
sram_slew_check = CHECK_MODES="$(FAST_MODES)" CHECK_DEF=$(1) $(call layout,checks/sram_pin_slew.tcl,$(2))

$(foreach stage,floorplan scan power gpl stitch place cts repair grt route extract final,\
    $(eval INPUTS_$(stage) += $(FAST_FILES)))
endif

# Release 1.3's outline (flow/fast/settings/outline.tcl), written from its placed DEF. The check writes it
# again from the 1.3 layout of this build and compares it with the committed file.
FAST_OUTLINE := flow/fast/settings/outline.tcl
fast_outline_write = OUTLINE_DEF=$(COMPACT_FLOW_DIR)/place/$(DESIGN_TOP).def OUTLINE_FILE=$(1) SETUP_DIR=$(SETUP_DIR) \
    openroad -no_splash -exit flow/fast/outline_write.tcl > $(LOGS)/fast_outline.log 2>&1

.PHONY: fast-outline fast-outline-check
fast-outline: $(R12_SRC)/design.json
	@$(compact_make) place > /dev/null
	@mkdir -p $(LOGS)
	$(call run_stage,fast_outline,$(call fast_outline_write,$(FAST_OUTLINE)))

fast-outline-check: $(R12_SRC)/design.json
	@$(compact_make) place > /dev/null
	@mkdir -p $(LOGS) $(FAST_DIR)
	$(call run_stage,fast_outline,$(call fast_outline_write,$(FAST_DIR)/outline.tcl))
	@cmp $(FAST_DIR)/outline.tcl $(FAST_OUTLINE) && echo "outline: $(FAST_OUTLINE) is release 1.3's"

# Shift mode frees the scan flops' D pins from hold checks (constraints/fast/shift.sdc). The proof is that
# scan_en reaches every scan flop's SCE pin through buffers and inverter pairs alone, on the routed
# netlist; the bad case cuts one flop's SCE from the tree.
fast_scan_enable_check = CHECK_DEF=$(FAST_FLOW_DIR)/final/$(DESIGN_TOP).def SETUP_DIR=$(SETUP_DIR) CHECK_MUTATE=$(1) \
    openroad -no_splash -exit checks/scan_enable_check.tcl > $(2) 2>&1

.PHONY: fast-scan-enable-check fast-scan-enable-check-bad
fast-scan-enable-check: fast
	@mkdir -p $(LOGS)
	@if ! $(call fast_scan_enable_check,,$(LOGS)/fast_scan_enable.log); then \
	    grep -E "^(FAIL|scan enable check)" $(LOGS)/fast_scan_enable.log; exit 1; fi
	@grep "^scan enable check" $(LOGS)/fast_scan_enable.log

fast-scan-enable-check-bad: fast
	@mkdir -p $(LOGS)
	@if $(call fast_scan_enable_check,tests/cases/scan_enable_bad/mutate.tcl,$(LOGS)/fast_scan_enable_bad.log); then \
	    echo "scan enable check passed the bad case"; exit 1; fi
	@status=0; while read -r expected; do \
	    if grep -qF -- "$$expected" $(LOGS)/fast_scan_enable_bad.log; then echo "detected: $$expected"; \
	    else echo "missed: $$expected"; status=1; fi; \
	done < tests/cases/scan_enable_bad/expected.txt; exit $$status
