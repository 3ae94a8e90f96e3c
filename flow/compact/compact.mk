# Compact derivative (release 1.3): the 1.2 sources implemented again in a 3:2 outline at 60%
#
# make compact runs the base flow's rules once more in a make of its own (COMPACT=1), with the build in
# build/compact/flow, the 1.2 patched sources (build/eco12/src) as RTL, the derivative's wire values, and
# every stage script run by flow/compact/run.tcl, which reads flow/compact/settings/ after the shared
# set-up and takes the derivative's own floorplan, clock-tree and placement scripts in place of the
# base's. Every input of the base stages stays as it is. make compact-TARGET runs the base flow's
# TARGET on the derivative (compact-gpl, compact-clock-check, compact-correlation and so on).

COMPACT_DIR := $(BUILD)/compact
COMPACT_FLOW_DIR := $(COMPACT_DIR)/flow
COMPACT_FIT := flow/compact/settings/rc_fitted.tcl
# The derivative's own fit once it exists; the base's values serve the first routed trial, whose
# extraction the fit needs.
COMPACT_RC := $(firstword $(wildcard $(COMPACT_FIT)) flow/settings/rc_fitted.tcl)
COMPACT_FILES := $(sort $(wildcard flow/compact/*.tcl flow/compact/settings/*.tcl)) $(COMPACT_RC)

compact_make = $(MAKE) --no-print-directory COMPACT=1 FLOW_DIR=$(COMPACT_FLOW_DIR) RC_FITTED=$(COMPACT_RC) \
    RTL_FILES="$$(LC_ALL=C ls $(R12_SRC)/rtl/*.sv | tr '\n' ' ')"

.PHONY: compact compact-rc-fit
compact: $(R12_SRC)/design.json
	@$(compact_make) final

# The fit writes the derivative's own file, never the base's.
compact-rc-fit: $(R12_SRC)/design.json
	@$(compact_make) rc-fit RC_FIT_OUT=$(COMPACT_FIT)

compact-%: $(R12_SRC)/design.json
	@$(compact_make) $*

ifeq ($(COMPACT),1)
# Stage scripts that the derivative replaces
compact_script = $(or $(wildcard $(patsubst flow/%,flow/compact/%,$(filter flow/%,$(1)))),$(1))
layout = COMPACT_STAGE=$(call compact_script,$(1)) COMPACT_RC=$(RC_FITTED) \
    $(PNR_TOOL) -threads $(PNR_THREADS) -no_splash -exit flow/compact/run.tcl > $(2) 2>&1
floorplan_check = CHECK_SETTINGS=flow/compact/settings CHECK_DEF=$(1) CHECK_STAGE=$(2) QT_QPA_PLATFORM=offscreen \
    openroad -no_splash -exit checks/floorplan_check.tcl
STAGE_MARGINS := $(firstword $(wildcard flow/compact/settings/stage_margins.tcl) $(STAGE_MARGINS))

$(foreach stage,floorplan scan power gpl stitch place cts repair grt route extract final,\
    $(eval INPUTS_$(stage) += $(COMPACT_FILES)))
endif

ifeq ($(COMPACT),1)
# The derivative's floorplan check must fail on its own bad case, at the floorplan (a netlist grown after
# the outline was drawn) and on the placed design (a macro turned, a macro at the core edge, a pin on
# the wrong edge, a chain cut), with each expected finding.
FLOORPLAN_BAD_COMPACT := tests/cases/floorplan_bad_compact
floorplan-check-bad-compact: $(call stage_db,scan) $(call stage_db,$(CHECKED_STAGE))
	@mkdir -p $(LOGS)
	@if CHECK_MUTATE=$(FLOORPLAN_BAD_COMPACT)/floorplan.tcl $(call floorplan_check,$(FLOW_DIR)/scan/$(DESIGN_TOP).def,floorplan) \
	        > $(LOGS)/floorplan_check_bad_floorplan.log 2>&1; then \
	    echo "floorplan check passed the bad floorplan"; exit 1; \
	fi
	@if CHECK_MUTATE=$(FLOORPLAN_BAD_COMPACT)/placed.tcl $(call floorplan_check,$(CHECKED_DEF),placed) \
	        > $(LOGS)/floorplan_check_bad_placed.log 2>&1; then \
	    echo "floorplan check passed the bad placed design"; exit 1; \
	fi
	@status=0; while read -r expected; do \
	    if cat $(LOGS)/floorplan_check_bad_floorplan.log $(LOGS)/floorplan_check_bad_placed.log | grep -qF -- "$$expected"; then \
	        echo "detected: $$expected"; else echo "missed: $$expected"; status=1; fi; \
	done < $(FLOORPLAN_BAD_COMPACT)/expected.txt; exit $$status
endif

# Four-state reset check of the derivative's routed netlist, with the kit's cell models. scan_out is left
# unjudged there (tests/xcheck_tb.sv, +scan_out_free); the bad case is the RTL check's (a core reset of
# 40 ns), which must leave an output unknown.
COMPACT_XCHECK_DIR := $(COMPACT_DIR)/xcheck
compact_xcheck = RTL_FILES="$(CELL_REF)/verilog/primitives.v $(CELL_REF)/verilog/sky130_fd_sc_hd.v \
    $(COMPACT_FLOW_DIR)/final/$(DESIGN_TOP).v" tools/xcheck.sh $(1) +define+FUNCTIONAL "+define+UNIT_DELAY=\#1" \
    -nospecify +scan_out_free

.PHONY: compact-xcheck compact-xcheck-bad
compact-xcheck: compact
	@echo "[compact-xcheck] running"
	@$(call compact_xcheck,$(COMPACT_XCHECK_DIR)/xcheck.log)

compact-xcheck-bad: compact
	@echo "[compact-xcheck-bad] running"
	@if $(call compact_xcheck,$(COMPACT_XCHECK_DIR)/xcheck_bad.log) $$(grep -v '^#' tests/cases/xcheck_bad/plusargs.txt); then \
	    echo "four-state check passed the bad case"; exit 1; \
	fi
	@status=0; while read -r expected; do \
	    if grep -qF -- "$$expected" $(COMPACT_XCHECK_DIR)/xcheck_bad.log; then echo "detected: $$expected"; \
	    else echo "missed: $$expected"; status=1; fi; \
	done < tests/cases/xcheck_bad/expected.txt; exit $$status

# Pictures of the derivative: placed (the floorplan's judge) and routed
.PHONY: compact-picture
compact-picture: doc/images/placed_1_3.png doc/images/routed_1_3.png
doc/images/placed_1_3.png: $(COMPACT_FLOW_DIR)/place/$(DESIGN_TOP).def flow/picture.tcl
	PICTURE_DEF=$< PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl > $(LOGS)/compact_placed_picture.log 2>&1
doc/images/routed_1_3.png: $(COMPACT_FLOW_DIR)/final/$(DESIGN_TOP).def flow/routed_picture.tcl
	PICTURE_DEF=$< PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/routed_picture.tcl > $(LOGS)/compact_routed_picture.log 2>&1

ifeq ($(COMPACT),1)
# Bad cases of the clock-tree and SRAM pin slew checks drawn for the derivative's tree and drivers
# (tests/cases/clock_tree_bad_compact, tests/cases/sram_slew_bad_compact)
# $(call expect_findings,LOG,EXPECTED): each line of EXPECTED must be in LOG.
expect_findings = status=0; while read -r expected; do \
    if grep -qF -- "$$expected" $(1); then echo "detected: $$expected"; \
    else echo "missed: $$expected"; status=1; fi; \
    done < $(2); exit $$status

clock-check-bad-compact: $(call stage_db,final)
	@mkdir -p $(LOGS)
	@if CHECK_MUTATE=tests/cases/clock_tree_bad_compact/mutate.tcl $(call clock_check,$(FINAL_DEF),$(LOGS)/clock_check_bad.log); then \
	    echo "clock check passed the bad case"; exit 1; \
	fi
	@$(call expect_findings,$(LOGS)/clock_check_bad.log,tests/cases/clock_tree_bad_compact/expected.txt)

sram-slew-check-bad-compact: $(call stage_db,final)
	@mkdir -p $(LOGS)
	@if CHECK_MUTATE=tests/cases/sram_slew_bad_compact/mutate.tcl $(call sram_slew_check,$(FINAL_DEF),$(LOGS)/sram_slew_bad.log); then \
	    echo "SRAM pin slew check passed the bad case"; exit 1; \
	fi
	@$(call expect_findings,$(LOGS)/sram_slew_bad.log,tests/cases/sram_slew_bad_compact/expected.txt)
endif

# The committed feed points must be those of the derivative's routed DEF; the generator must refuse a DEF
# without met5 straps (the floorplan's).
.PHONY: compact-feed-points-check compact-feed-points-check-bad
compact-feed-points-check: compact
	@python3 flow/compact/feed_points.py $(COMPACT_FLOW_DIR)/final/$(DESIGN_TOP).def > $(COMPACT_DIR)/power.toml
	@cmp $(COMPACT_DIR)/power.toml signoff/himalia_scl_compact.power.toml && \
	    echo "feed points: signoff/himalia_scl_compact.power.toml matches the routed DEF"

compact-feed-points-check-bad: compact
	@if python3 flow/compact/feed_points.py $(COMPACT_FLOW_DIR)/floorplan/$(DESIGN_TOP).def > /dev/null 2> $(COMPACT_DIR)/power_bad.log; then \
	    echo "feed points written from a DEF without straps"; exit 1; \
	fi
	@cat $(COMPACT_DIR)/power_bad.log
