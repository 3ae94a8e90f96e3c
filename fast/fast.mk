# Speed grade (release 1.4): the 1.2 sources retimed for clk_core at 10.0 ns, in the compact outline
#
# The patches in fast/patches/ change a copy of the 1.2 patched sources (build/fast/src). make fast runs the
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
FAST_PATCH_DIR ?= fast/patches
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

ifeq ($(FAST),1)
# Bad cases of the clock-tree and SRAM pin slew checks: the compact derivative's, since the speed grade
# keeps its tree and drivers' structure (tests/cases/clock_tree_bad_compact, sram_slew_bad_compact)
expect_findings = status=0; while read -r expected; do \
    if grep -qF -- "$$expected" $(1); then echo "detected: $$expected"; \
    else echo "missed: $$expected"; status=1; fi; \
    done < $(2); exit $$status

clock-check-bad-fast: $(call stage_db,final)
	@mkdir -p $(LOGS)
	@if CHECK_MUTATE=tests/cases/clock_tree_bad_compact/mutate.tcl $(call clock_check,$(FINAL_DEF),$(LOGS)/clock_check_bad.log); then \
	    echo "clock check passed the bad case"; exit 1; \
	fi
	@$(call expect_findings,$(LOGS)/clock_check_bad.log,tests/cases/clock_tree_bad_compact/expected.txt)

sram-slew-check-bad-fast: $(call stage_db,final)
	@mkdir -p $(LOGS)
	@if CHECK_MUTATE=tests/cases/sram_slew_bad_compact/mutate.tcl $(call sram_slew_check,$(FINAL_DEF),$(LOGS)/sram_slew_bad.log); then \
	    echo "SRAM pin slew check passed the bad case"; exit 1; \
	fi
	@$(call expect_findings,$(LOGS)/sram_slew_bad.log,tests/cases/sram_slew_bad_compact/expected.txt)

# The drop-in's floorplan check must fail on its own bad case: the placed design with one pin moved.
floorplan-check-bad-fast: $(call stage_db,$(CHECKED_STAGE))
	@mkdir -p $(LOGS)
	@if CHECK_MUTATE=tests/cases/floorplan_bad_fast/mutate.tcl $(call floorplan_check,$(CHECKED_DEF),placed) \
	        > $(LOGS)/floorplan_check_bad_fast.log 2>&1; then \
	    echo "floorplan check passed the bad case"; exit 1; \
	fi
	@status=0; while read -r expected; do \
	    if grep -qF -- "$$expected" $(LOGS)/floorplan_check_bad_fast.log; then echo "detected: $$expected"; \
	    else echo "missed: $$expected"; status=1; fi; \
	done < tests/cases/floorplan_bad_fast/expected.txt; exit $$status
endif

# Four-state reset check of the retimed RTL
.PHONY: fast-xcheck
fast-xcheck: $(FAST_SRC)/design.json
	@echo "[fast-xcheck] running"
	@RTL_FILES="$$(LC_ALL=C ls $(FAST_SRC)/rtl/*.sv)" tools/xcheck.sh $(FAST_DIR)/xcheck/xcheck.log

# The 1.3 base: the views of the rebuilt compact layout must be release 1.3's (runs/r21_handoff.sha256),
# byte for byte, the GDS aside, whose records carry the time of writing
BASE_SUMS_1_3 := runs/r21_handoff.sha256
.PHONY: base-check-1.3 base-check-1.3-bad
base-check-1.3: $(R12_SRC)/design.json
	@$(compact_make) final > /dev/null
	@$(MAKE) --no-print-directory handoff RELEASE=1.3
	@cd $(BUILD)/handoff_1.3 && sha256sum --strict -c $(CURDIR)/$(BASE_SUMS_1_3)

# The bad case's list has one wrong checksum, which the check must find.
base-check-1.3-bad: $(R12_SRC)/design.json
	@$(compact_make) final > /dev/null
	@$(MAKE) --no-print-directory handoff RELEASE=1.3 > /dev/null
	@mkdir -p $(LOGS)
	@sed '1s/^./0/' $(BASE_SUMS_1_3) > $(LOGS)/base_check_1_3_bad.sha256
	@if (cd $(BUILD)/handoff_1.3 && sha256sum --strict -c $(CURDIR)/$(LOGS)/base_check_1_3_bad.sha256) \
	        > $(LOGS)/base_check_1_3_bad.log 2>&1; then \
	    echo "base check passed the bad case"; exit 1; \
	fi
	@grep -F "FAILED" $(LOGS)/base_check_1_3_bad.log

# Four-state reset check of the routed netlist, as for 1.3 (scan_out left unjudged, +scan_out_free)
FAST_XCHECK_DIR := $(FAST_DIR)/xcheck
fast_xcheck_routed = RTL_FILES="$(CELL_REF)/verilog/primitives.v $(CELL_REF)/verilog/sky130_fd_sc_hd.v \
    $(FAST_FLOW_DIR)/final/$(DESIGN_TOP).v" tools/xcheck.sh $(1) +define+FUNCTIONAL "+define+UNIT_DELAY=\#1" \
    -nospecify +scan_out_free

.PHONY: fast-xcheck-routed fast-xcheck-routed-bad
fast-xcheck-routed: fast
	@echo "[fast-xcheck-routed] running"
	@$(call fast_xcheck_routed,$(FAST_XCHECK_DIR)/routed.log)

fast-xcheck-routed-bad: fast
	@echo "[fast-xcheck-routed-bad] running"
	@if $(call fast_xcheck_routed,$(FAST_XCHECK_DIR)/routed_bad.log) $$(grep -v '^#' tests/cases/xcheck_bad/plusargs.txt); then \
	    echo "four-state check passed the bad case"; exit 1; \
	fi
	@status=0; while read -r expected; do \
	    if grep -qF -- "$$expected" $(FAST_XCHECK_DIR)/routed_bad.log; then echo "detected: $$expected"; \
	    else echo "missed: $$expected"; status=1; fi; \
	done < tests/cases/xcheck_bad/expected.txt; exit $$status

# The speed grade keeps 1.3's power grid, so the feed points of signoff/himalia_scl_compact.power.toml
# must be those of its routed DEF too.
.PHONY: fast-feed-points-check
fast-feed-points-check: fast
	@python3 flow/compact/feed_points.py $(FAST_FLOW_DIR)/final/$(DESIGN_TOP).def > $(FAST_DIR)/power.toml
	@cmp $(FAST_DIR)/power.toml signoff/himalia_scl_compact.power.toml && \
	    echo "feed points: signoff/himalia_scl_compact.power.toml matches the speed grade's routed DEF"

# Pictures of the speed grade: placed and routed
.PHONY: fast-picture
fast-picture: doc/images/placed_1_4.png doc/images/routed_1_4.png
doc/images/placed_1_4.png: $(FAST_FLOW_DIR)/place/$(DESIGN_TOP).def flow/picture.tcl
	PICTURE_DEF=$< PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl > $(LOGS)/fast_placed_picture.log 2>&1
doc/images/routed_1_4.png: $(FAST_FLOW_DIR)/final/$(DESIGN_TOP).def flow/routed_picture.tcl
	PICTURE_DEF=$< PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/routed_picture.tcl > $(LOGS)/fast_routed_picture.log 2>&1

# The speed grade's LEF view must have 1.3's size and pins (checks/lef_pins.py leaves out antenna
# figures and obstructions, which follow the routing). The bad case moves one pin of the 1.4 view.
.PHONY: fast-lef-check fast-lef-check-bad
fast_lef_compare = python3 checks/lef_pins.py $(BUILD)/handoff_1.3/$(DESIGN_TOP).lef > $(FAST_DIR)/lef_1_3.txt && \
    python3 checks/lef_pins.py $(1) > $(FAST_DIR)/lef_1_4.txt && \
    diff $(FAST_DIR)/lef_1_3.txt $(FAST_DIR)/lef_1_4.txt
fast-lef-check:
	@$(MAKE) --no-print-directory handoff RELEASE=1.3 > /dev/null
	@$(MAKE) --no-print-directory handoff RELEASE=1.4 > /dev/null
	@$(call fast_lef_compare,$(BUILD)/handoff_1.4/$(DESIGN_TOP).lef) && \
	    echo "LEF: release 1.4 has 1.3's size and $$(grep -c '^pin' $(FAST_DIR)/lef_1_4.txt) pins"

fast-lef-check-bad:
	@$(MAKE) --no-print-directory handoff RELEASE=1.3 > /dev/null
	@$(MAKE) --no-print-directory handoff RELEASE=1.4 > /dev/null
	@sed '0,/RECT  1556.8 1783.835/s//RECT  1566.8 1783.835/' $(BUILD)/handoff_1.4/$(DESIGN_TOP).lef > $(FAST_DIR)/bad.lef
	@if $(call fast_lef_compare,$(FAST_DIR)/bad.lef) > $(FAST_DIR)/lef_bad.log 2>&1; then \
	    echo "LEF check passed the bad case"; exit 1; fi
	@grep -q "pin ahb_haddr\[0\]" $(FAST_DIR)/lef_bad.log && echo "detected: pin ahb_haddr[0] differs"
