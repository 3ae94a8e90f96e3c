# Release 1.6: release 1.5's design with two mends at the ports, in 1.2's outline at 12.0 ns, a drop-in
# for 1.2
#
# The sources are a copy of release 1.5's (build/fast_lp/src) with the patches in base_lp/patches/ on
# top: the specification, and the mends of the AHB handshake after a reset and of images behind short
# closed images, which base_lp/patches/02_port_mends.patch alone brings to the RTL.
# base_lp/design_json.py sets the design description to 12.0 ns with the bench at 11.95 ns. make
# base-lp runs the base flow's rules once more in a make of its own (BASE_LP=1), with the build in
# build/base_lp/flow, 1.2's constraints (constraints/func.sdc, constraints/shift.sdc), and every stage
# script run by flow/base_lp/run.tcl, which reads the base settings and then flow/base_lp/settings/. A stage script
# is taken from flow/base_lp/ where one stands there, else the base's. make base-lp-TARGET runs the
# base flow's TARGET on release 1.6. No input of releases 1.0 to 1.5 changes.

BLP_DIR ?= $(BUILD)/base_lp
BLP_SRC := $(BLP_DIR)/src
BLP_STAMPS := $(BLP_DIR)/stamps
BLP_FLOW_DIR := $(BLP_DIR)/flow
BLP_PATCHES := $(sort $(wildcard base_lp/patches/*.patch))

$(BLP_STAMPS)/%.sum: FORCE
	@flow/stamp.sh $@ $(sort $(INPUTS_$*))

# The sources: 1.5's copy with the patches on top
BLP_RTL_PATCH := base_lp/patches/02_port_mends.patch
INPUTS_blp_src := $(INPUTS_lp_src) $(BLP_PATCHES) base_lp/design_json.py eco/design_json.py

.PHONY: base-lp-src
base-lp-src: $(BLP_SRC)/design.json
$(BLP_SRC)/design.json: $(BLP_STAMPS)/blp_src.sum $(LP_SRC)/design.json
	@rm -rf $(BLP_SRC) && mkdir -p $(BLP_DIR)
	@cp -r $(LP_SRC) $(BLP_SRC) && rm -rf $(BLP_SRC)/model/__pycache__
	@cp design.json $(BLP_SRC)/design.json
	@for patch in $(BLP_PATCHES); do \
	    echo "[base-lp] applying $$patch"; \
	    patch -s -p1 --no-backup-if-mismatch -d $(BLP_SRC) < $$patch || exit 1; \
	done
	@python3 eco/design_json.py $(BLP_SRC)
	@python3 base_lp/design_json.py $(BLP_SRC)
	@rm -rf $(BLP_DIR)/rtl_check && mkdir -p $(BLP_DIR)/rtl_check && cp -r $(LP_SRC)/rtl $(BLP_DIR)/rtl_check/
	@patch -s -p1 --no-backup-if-mismatch -d $(BLP_DIR)/rtl_check < $(BLP_RTL_PATCH)
	@diff -r $(BLP_DIR)/rtl_check/rtl $(BLP_SRC)/rtl > /dev/null \
	    || { echo "[base-lp] the RTL is not 1.5's with $(BLP_RTL_PATCH) alone"; exit 1; }

# Release 1.2's outline (flow/base_lp/settings/outline.tcl), written from its routed DEF. The check writes
# it again from the 1.2 layout of this build and compares it with the committed file.
BLP_OUTLINE := flow/base_lp/settings/outline.tcl
blp_outline_write = OUTLINE_DEF=$(R12_DEF) OUTLINE_FILE=$(1) SETUP_DIR=$(SETUP_DIR) \
    openroad -no_splash -exit flow/base_lp/outline_write.tcl > $(LOGS)/base_lp_outline.log 2>&1

.PHONY: base-lp-outline base-lp-outline-check
base-lp-outline: $(R12_GDS)
	@mkdir -p $(LOGS)
	$(call run_stage,base_lp_outline,$(call blp_outline_write,$(BLP_OUTLINE)))

base-lp-outline-check: $(R12_GDS)
	@mkdir -p $(LOGS) $(BLP_DIR)
	$(call run_stage,base_lp_outline,$(call blp_outline_write,$(BLP_DIR)/outline.tcl))
	@cmp $(BLP_DIR)/outline.tcl $(BLP_OUTLINE) && echo "outline: $(BLP_OUTLINE) is release 1.2's"

# The flow: the base flow's rules in a make of their own
BLP_FIT := flow/base_lp/settings/rc_fitted.tcl
BLP_RC := $(firstword $(wildcard $(BLP_FIT)) flow/settings/rc_fitted.tcl)
# Stage scripts of the compact derivative that release 1.6 takes as they are: the spare clusters at
# detailed placement, on the grid of flow/compact/spare_grid.tcl
BLP_COMPACT_STAGES := flow/detail_place.tcl
BLP_FILES := $(sort $(wildcard flow/base_lp/*.tcl flow/base_lp/settings/*.tcl)) flow/compact/detail_place.tcl \
    flow/compact/spare_grid.tcl $(BLP_RC)

blp_make = $(MAKE) --no-print-directory BASE_LP=1 FLOW_DIR=$(BLP_FLOW_DIR) RC_FITTED=$(BLP_RC) EQ_DIR=$(BLP_DIR)/eqcheck \
    SCAN_DIR=$(BLP_DIR)/scan_check RTL_FILES="$$(LC_ALL=C ls $(BLP_SRC)/rtl/*.sv | tr '\n' ' ')"

.PHONY: base-lp base-lp-rc-fit base-lp-tree
base-lp: $(BLP_SRC)/design.json
	@$(blp_make) final

# The layout to the clock tree stage, for trials
base-lp-tree: $(BLP_SRC)/design.json
	@$(blp_make) $(BLP_FLOW_DIR)/cts/$(DESIGN_TOP).odb

# The fit writes release 1.6's own file, never another release's.
base-lp-rc-fit: $(BLP_SRC)/design.json
	@$(blp_make) rc-fit RC_FIT_OUT=$(BLP_FIT)

base-lp-%: $(BLP_SRC)/design.json
	@$(blp_make) $*

ifeq ($(BASE_LP),1)
blp_script = $(or $(wildcard $(patsubst flow/%,flow/base_lp/%,$(filter flow/%,$(1)))),$(if $(filter $(BLP_COMPACT_STAGES),$(1)),$(patsubst flow/%,flow/compact/%,$(1))),$(1))
layout = BLP_STAGE=$(call blp_script,$(1)) BLP_RC=$(RC_FITTED) \
    $(PNR_TOOL) -threads $(PNR_THREADS) -no_splash -exit flow/base_lp/run.tcl > $(2) 2>&1
floorplan_check = CHECK_SETTINGS="flow/base_lp/settings" CHECK_DEF=$(1) CHECK_STAGE=$(2) \
    QT_QPA_PLATFORM=offscreen openroad -no_splash -exit checks/floorplan_check.tcl

$(foreach stage,floorplan scan power gpl stitch place cts repair grt route extract final,\
    $(eval INPUTS_$(stage) += $(BLP_FILES)))

STAGE_MARGINS := flow/base_lp/settings/stage_margins.tcl

endif

# The drop-in's floorplan check must fail on the speed grade's bad case: the placed design with one pin
# moved. Its clock-tree check takes the compact derivative's bad case (the second trunk inverter and the
# first gate feed cut to drive 1), since 1.6's tree has the same trunk and gate feeds.
ifeq ($(BASE_LP),1)
clock-check-bad-blp: $(call stage_db,final)
	@mkdir -p $(LOGS)
	@if CHECK_MUTATE=tests/cases/clock_tree_bad_compact/mutate.tcl $(call clock_check,$(FINAL_DEF),$(LOGS)/clock_check_bad.log); then \
	    echo "clock check passed the bad case"; exit 1; \
	fi
	@$(call expect_lines,$(LOGS)/clock_check_bad.log,tests/cases/clock_tree_bad_compact/expected.txt)

floorplan-check-bad-blp: $(call stage_db,$(CHECKED_STAGE))
	@mkdir -p $(LOGS)
	@if CHECK_MUTATE=tests/cases/floorplan_bad_fast/mutate.tcl $(call floorplan_check,$(CHECKED_DEF),placed) \
	        > $(LOGS)/floorplan_check_bad_blp.log 2>&1; then \
	    echo "floorplan check passed the bad case"; exit 1; \
	fi
	@$(call expect_lines,$(LOGS)/floorplan_check_bad_blp.log,tests/cases/floorplan_bad_fast/expected.txt)
endif

#
# Checks of the routed 1.6 layout that read it from outside the flow's make
#
.PHONY: base-lp-xcheck base-lp-xcheck-routed base-lp-xcheck-routed-bad base-lp-scan-enable-check \
    base-lp-scan-enable-check-bad base-lp-lef-check base-lp-picture base-lp-gate-enables base-lp-capture-hold \
    base-lp-sram-duty base-lp-power-breakdown
base-lp-xcheck: $(BLP_SRC)/design.json
	@echo "[base-lp-xcheck] running"
	@RTL_FILES="$$(LC_ALL=C ls $(BLP_SRC)/rtl/*.sv)" tools/xcheck.sh $(BLP_DIR)/xcheck/xcheck.log

blp_xcheck_routed = RTL_FILES="$(CELL_REF)/verilog/primitives.v $(CELL_REF)/verilog/sky130_fd_sc_hd.v \
    $(BLP_FLOW_DIR)/final/$(DESIGN_TOP).v" tools/xcheck.sh $(1) +define+FUNCTIONAL "+define+UNIT_DELAY=\#1" \
    -nospecify +scan_out_free

base-lp-xcheck-routed: base-lp
	@echo "[base-lp-xcheck-routed] running"
	@$(call blp_xcheck_routed,$(BLP_DIR)/xcheck/routed.log)

base-lp-xcheck-routed-bad: base-lp
	@echo "[base-lp-xcheck-routed-bad] running"
	@if $(call blp_xcheck_routed,$(BLP_DIR)/xcheck/routed_bad.log) $$(grep -v '^#' tests/cases/xcheck_bad_blp/plusargs.txt); then \
	    echo "four-state check passed the bad case"; exit 1; \
	fi
	@$(call expect_lines,$(BLP_DIR)/xcheck/routed_bad.log,tests/cases/xcheck_bad_blp/expected.txt)

blp_scan_enable_check = CHECK_DEF=$(BLP_FLOW_DIR)/final/$(DESIGN_TOP).def SETUP_DIR=$(BLP_FLOW_DIR)/setup CHECK_MUTATE=$(1) \
    openroad -no_splash -exit checks/scan_enable_check.tcl > $(2) 2>&1

base-lp-scan-enable-check: base-lp
	@mkdir -p $(BLP_DIR)/logs
	@if ! $(call blp_scan_enable_check,,$(BLP_DIR)/logs/scan_enable.log); then \
	    grep -E "^(FAIL|scan enable check)" $(BLP_DIR)/logs/scan_enable.log; exit 1; fi
	@grep "^scan enable check" $(BLP_DIR)/logs/scan_enable.log

base-lp-scan-enable-check-bad: base-lp
	@mkdir -p $(BLP_DIR)/logs
	@if $(call blp_scan_enable_check,tests/cases/scan_enable_bad/mutate.tcl,$(BLP_DIR)/logs/scan_enable_bad.log); then \
	    echo "scan enable check passed the bad case"; exit 1; fi
	@$(call expect_lines,$(BLP_DIR)/logs/scan_enable_bad.log,tests/cases/scan_enable_bad/expected.txt)

# The 1.6 LEF view must have 1.2's size and pins; the bad case is the speed grade's (make fast-lef-check-bad).
base-lp-lef-check:
	@$(MAKE) --no-print-directory handoff RELEASE=1.2 > /dev/null
	@$(MAKE) --no-print-directory handoff RELEASE=1.6 > /dev/null
	@python3 checks/lef_pins.py $(BUILD)/handoff/$(DESIGN_TOP).lef > $(BLP_DIR)/lef_1_2.txt
	@python3 checks/lef_pins.py $(BUILD)/handoff_1.6/$(DESIGN_TOP).lef > $(BLP_DIR)/lef_1_6.txt
	@diff $(BLP_DIR)/lef_1_2.txt $(BLP_DIR)/lef_1_6.txt && \
	    echo "LEF: release 1.6 has 1.2's size and $$(grep -c '^pin' $(BLP_DIR)/lef_1_6.txt) pins"

base-lp-picture: doc/images/routed_1_6.png
doc/images/routed_1_6.png: $(BLP_FLOW_DIR)/final/$(DESIGN_TOP).def flow/routed_picture.tcl
	PICTURE_DEF=$< PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/routed_picture.tcl > $(BLP_DIR)/routed_picture.log 2>&1

# Gate enables at placement and on the routed layout, and hold in a capture cycle, with 1.6's settings
blp_gate_enable = GATE_FLOW_DIR=$(BLP_FLOW_DIR) GATE_STAGE=$(1) GATE_RC=$(BLP_RC) GATE_SETTINGS=flow/base_lp/settings \
    GATE_REPORT=$(GATE_ENABLE_DIR)/base_lp_$(1).rpt $(call layout,flow/gate_enable_report.tcl,$(GATE_ENABLE_DIR)/base_lp_$(1).log)

base-lp-gate-enables:
	@mkdir -p $(GATE_ENABLE_DIR)
	@for stage in place final; do \
	    echo "[gate-enables] $(BLP_FLOW_DIR), $$stage"; \
	    if ! $(call blp_gate_enable,$$stage); then \
	        grep -h "FAIL" $(GATE_ENABLE_DIR)/base_lp_$$stage.log || tail -n 20 $(GATE_ENABLE_DIR)/base_lp_$$stage.log; exit 1; \
	    fi; \
	    awk '/^== Gates by group/ { shown = 1 } /^== Enables/ { shown = 0 } /^== Flag port budget/ { shown = 1 } \
	        /^== Worst path/ { shown = 0 } shown' $(GATE_ENABLE_DIR)/base_lp_$$stage.rpt; \
	done

base-lp-capture-hold:
	@mkdir -p $(CAPTURE_HOLD_DIR)
	@echo "[capture-hold] $(BLP_FLOW_DIR), $(CAPTURE_CORNER)"
	@if ! CAPTURE_SETTINGS=flow/base_lp/settings $(call capture_hold,$(BLP_FLOW_DIR),base_lp_$(CAPTURE_CORNER)); then \
	    grep -h "FAIL" $(CAPTURE_HOLD_DIR)/base_lp_$(CAPTURE_CORNER).log || tail -n 20 $(CAPTURE_HOLD_DIR)/base_lp_$(CAPTURE_CORNER).log; \
	    exit 1; \
	fi
	@awk '/^== Hold by clock pair/ { shown = 1 } /^== Endpoints below 0/ { shown = 0 } shown' $(CAPTURE_HOLD_DIR)/base_lp_$(CAPTURE_CORNER).rpt

# Power by class, unit and SRAM from 1.6's sign-off run, and the SRAM duty on 1.6's workload run
BLP_POWER_RUN ?= $(BUILD)/signoff_base_lp
base-lp-power-breakdown:
	@$(MAKE) --no-print-directory power-breakdown POWER_RUN=$(BLP_POWER_RUN) POWER_CONFIG=signoff/himalia_scl_base_lp.toml

base-lp-sram-duty: $(BLP_SRC)/design.json
	@$(MAKE) --no-print-directory sram-duty-run-blp POWER_RUN=$(BLP_POWER_RUN) POWER_CONFIG=signoff/himalia_scl_base_lp.toml

.PHONY: sram-duty-run-blp
sram-duty-run-blp:
	$(call sram_duty_run,base_lp,$(BLP_SRC))

# The 1.5 base: the views of the rebuilt 1.5 layout must be release 1.5's (runs/r29_handoff.sha256), the
# GDS aside, as for 1.4
BASE_SUMS_1_5 := runs/r29_handoff.sha256
.PHONY: base-check-1.5 base-check-1.5-bad
base-check-1.5: $(LP_SRC)/design.json
	@$(lp_make) final > /dev/null
	@$(MAKE) --no-print-directory handoff RELEASE=1.5
	@cd $(BUILD)/handoff_1.5 && sha256sum --strict -c $(CURDIR)/$(BASE_SUMS_1_5)

base-check-1.5-bad: $(LP_SRC)/design.json
	@$(lp_make) final > /dev/null
	@$(MAKE) --no-print-directory handoff RELEASE=1.5 > /dev/null
	@mkdir -p $(LOGS)
	@sed '1s/^./0/' $(BASE_SUMS_1_5) > $(LOGS)/base_check_1_5_bad.sha256
	@if (cd $(BUILD)/handoff_1.5 && sha256sum --strict -c $(CURDIR)/$(LOGS)/base_check_1_5_bad.sha256) \
	        > $(LOGS)/base_check_1_5_bad.log 2>&1; then \
	    echo "base check passed the bad case"; exit 1; \
	fi
	@grep -F "FAILED" $(LOGS)/base_check_1_5_bad.log
