# Himalia-SCL

DESIGN_TOP := himalia_scl
BUILD := build
FLOW_DIR := $(BUILD)/flow
SETUP_DIR := $(FLOW_DIR)/setup
SYNTH_DIR := $(FLOW_DIR)/synth
STAMPS := $(FLOW_DIR)/stamps
LOGS := $(FLOW_DIR)/logs

RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
SDC_FILE := constraints/func.sdc
NETLIST := $(SYNTH_DIR)/$(DESIGN_TOP).v
RC_FITTED := flow/settings/rc_fitted.tcl
KIT := $(PDK_ROOT)/sky130A

export DESIGN_TOP FLOW_DIR SETUP_DIR SYNTH_DIR RTL_FILES SDC_FILE NETLIST RC_FITTED PDK_ROOT

include tools/tools.mk
include tools/eqcheck.mk

.PHONY: all setup synth floorplan gpl place early picture floorplan-check floorplan-check-bad flow-check-bad clean-flow FORCE
all: place

# A stage runs with its log in $(LOGS) and reports its time; a failed stage shows the end of its log.
define run_stage
	@mkdir -p $(LOGS)
	@echo "[$(1)] running"
	@start=$$(date +%s); \
	if $(2); then \
	    echo "[$(1)] done in $$(( $$(date +%s) - start )) s"; \
	else \
	    tail -n 25 $(LOGS)/$(1).log; echo "[$(1)] failed after $$(( $$(date +%s) - start )) s, see $(LOGS)/$(1).log"; exit 1; \
	fi
endef

# Content stamps: $(STAMPS)/STAGE.sum changes only when the stage's inputs do (flow/stamp.sh).
$(STAMPS)/%.sum: FORCE
	@flow/stamp.sh $@ $(sort $(INPUTS_$*))

#
# Technology set-up
#
SETUP_OUT := $(SETUP_DIR)/cells.tcl
SETUP_VIEWS := $(SETUP_DIR)/cells.tcl $(SETUP_DIR)/layer_rc.tcl \
    $(foreach macro,sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8,$(SETUP_DIR)/$(macro).lib $(SETUP_DIR)/$(macro).lef)
INPUTS_setup := flow/setup.tcl flow/settings/sram_pins.tcl \
    $(KIT)/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
    $(KIT)/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef \
    $(KIT)/libs.tech/openlane/rules.openrcx.sky130A.max.calibre \
    $(wildcard $(KIT)/libs.ref/sky130_sram_macros/lib/sky130_sram_*kbyte_1rw1r_32x*_8_TT_1p8V_25C.lib) \
    $(wildcard $(KIT)/libs.ref/sky130_sram_macros/lef/sky130_sram_*kbyte_1rw1r_32x*_8.lef)

setup: $(SETUP_OUT)
$(SETUP_OUT): $(STAMPS)/setup.sum
	$(call run_stage,setup,tclsh flow/setup.tcl $(SETUP_DIR) > $(LOGS)/setup.log 2>&1)

#
# Synthesis
#
INPUTS_synth := $(SETUP_VIEWS) $(RTL_FILES) $(SDC_FILE) $(TOOL_FILES) $(wildcard $(RC_FITTED))
$(STAMPS)/synth.sum: $(SETUP_OUT)

# A release may rewrite the netlist after synthesis (SYNTH_AFTER). A failed rewrite removes the netlist,
# so that the next make synthesizes again.
synth: $(NETLIST)
$(NETLIST): $(STAMPS)/synth.sum
	@test -n "$(RTL_FILES)" || { echo "no RTL in rtl/"; exit 1; }
	$(call run_stage,synth,$(call synthesize,$(LOGS)/synth.log))
	$(if $(SYNTH_AFTER),@$(SYNTH_AFTER) || { rm -f $@; exit 1; })
	@grep -h "^cells\|^area\|^registers" $(SYNTH_DIR)/results.txt

#
# Layout: floorplan, scan flops, power grid, global placement, scan chains, detailed placement
#
LAYOUT_COMMON := flow/common.tcl flow/settings/place.tcl $(SDC_FILE) $(SETUP_VIEWS) $(TOOL_FILES) $(wildcard $(RC_FITTED))
stage_db = $(FLOW_DIR)/$(1)/$(DESIGN_TOP).odb

INPUTS_floorplan := $(LAYOUT_COMMON) flow/floorplan.tcl flow/settings/floorplan.tcl $(NETLIST)
INPUTS_scan := $(LAYOUT_COMMON) flow/scan_replace.tcl flow/settings/scan.tcl flow/settings/floorplan.tcl $(call stage_db,floorplan)
INPUTS_power := $(LAYOUT_COMMON) flow/power_grid.tcl flow/settings/power.tcl $(call stage_db,scan)
INPUTS_gpl := $(LAYOUT_COMMON) flow/global_place.tcl flow/settings/floorplan.tcl $(call stage_db,power)
INPUTS_stitch := $(LAYOUT_COMMON) flow/scan_stitch.tcl flow/settings/scan.tcl $(call stage_db,gpl)
INPUTS_place := $(LAYOUT_COMMON) flow/detail_place.tcl flow/report_timing.tcl $(call stage_db,stitch)

$(STAMPS)/floorplan.sum: $(NETLIST)
$(STAMPS)/scan.sum: $(call stage_db,floorplan)
$(STAMPS)/power.sum: $(call stage_db,scan)
$(STAMPS)/gpl.sum: $(call stage_db,power)
$(STAMPS)/stitch.sum: $(call stage_db,gpl)
$(STAMPS)/place.sum: $(call stage_db,stitch)

$(call stage_db,floorplan): $(STAMPS)/floorplan.sum
	$(call run_stage,floorplan,$(call layout,flow/floorplan.tcl,$(LOGS)/floorplan.log))
$(call stage_db,scan): $(STAMPS)/scan.sum
	$(call run_stage,scan,$(call layout,flow/scan_replace.tcl,$(LOGS)/scan.log))
$(call stage_db,power): $(STAMPS)/power.sum
	$(call run_stage,power,$(call layout,flow/power_grid.tcl,$(LOGS)/power.log))
$(call stage_db,gpl): $(STAMPS)/gpl.sum
	$(call run_stage,gpl,$(call layout,flow/global_place.tcl,$(LOGS)/gpl.log))
$(call stage_db,stitch): $(STAMPS)/stitch.sum
	$(call run_stage,stitch,$(call layout,flow/scan_stitch.tcl,$(LOGS)/stitch.log))
$(call stage_db,place): $(STAMPS)/place.sum
	$(call run_stage,place,$(call layout,flow/detail_place.tcl,$(LOGS)/place.log))
	$(call run_stage,place_timing,REPORT_STAGE=place $(call layout,flow/report_timing.tcl,$(LOGS)/place_timing.log))

floorplan: $(call stage_db,scan)
gpl: $(call stage_db,stitch)
place: $(call stage_db,place)
	@head -2 $(FLOW_DIR)/reports/place.timing.summary

#
# Checks
#
# The checks read the placed design; CHECKED_STAGE=stitch reads the design of the gpl target instead.
CHECKED_STAGE ?= place
CHECKED_DEF := $(FLOW_DIR)/$(CHECKED_STAGE)/$(DESIGN_TOP).def
PLACED_DEF := $(FLOW_DIR)/place/$(DESIGN_TOP).def
floorplan_check = CHECK_DEF=$(1) CHECK_STAGE=$(2) QT_QPA_PLATFORM=offscreen openroad -no_splash -exit checks/floorplan_check.tcl

# The floorplan and scan targets, on the scan netlist at the floorplan and on the placed design
floorplan-check: $(call stage_db,scan) $(call stage_db,$(CHECKED_STAGE))
	$(call floorplan_check,$(FLOW_DIR)/scan/$(DESIGN_TOP).def,floorplan)
	$(call floorplan_check,$(CHECKED_DEF),placed)

# The check must fail on the committed bad case, with each expected finding.
floorplan-check-bad: $(call stage_db,$(CHECKED_STAGE))
	@mkdir -p $(LOGS)
	@if CHECK_MUTATE=tests/cases/floorplan_bad/mutate.tcl $(call floorplan_check,$(CHECKED_DEF),placed) \
	        > $(LOGS)/floorplan_check_bad.log 2>&1; then \
	    echo "floorplan check passed the bad case"; exit 1; \
	fi
	@status=0; while read -r expected; do \
	    if grep -qF -- "$$expected" $(LOGS)/floorplan_check_bad.log; then echo "detected: $$expected"; \
	    else echo "missed: $$expected"; status=1; fi; \
	done < tests/cases/floorplan_bad/expected.txt; exit $$status

# The flow's own checks must stop on each committed bad case with the expected message.
flow-check-bad: $(call stage_db,$(CHECKED_STAGE))
	@mkdir -p $(LOGS)
	@status=0; while read -r name sdc edit expected; do \
	    [ "$$edit" = "-" ] && edit=""; \
	    log=$(LOGS)/flow_bad_$$name.log; \
	    if SDC_FILE=$$sdc BAD_STAGE=$(CHECKED_STAGE) BAD_EDIT=$$edit $(call layout,tests/cases/flow_bad/run.tcl,$$log); then \
	        echo "missed: $$name passed"; status=1; \
	    elif grep -q "FLOW-ERROR: .*$$expected" $$log; then echo "detected: $$name ($$expected)"; \
	    else echo "missed: $$name failed otherwise, see $$log"; status=1; fi; \
	done < tests/cases/flow_bad/cases.txt; exit $$status

# Sign-off's early checks on the placed DEF
early: $(call stage_db,$(CHECKED_STAGE))
	signoff run signoff/$(DESIGN_TOP).toml --early $(CHECKED_DEF) --out $(BUILD)/signoff_early

#
# Pictures
#
picture: doc/images/placed.png
doc/images/placed.png: $(call stage_db,place) flow/picture.tcl
	PICTURE_DEF=$(PLACED_DEF) PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl > $(LOGS)/picture.log 2>&1

clean-flow:
	rm -rf $(FLOW_DIR)

#
# Landing checks (the test command)
#
.PHONY: ci
ci:
	bash checks/ci.sh
include flow/backend.mk
include eco/eco.mk
include eco/release_1_2/release.mk
include flow/compact/compact.mk
include fast/fast.mk
include fast_lp/fast_lp.mk
include base_lp/base_lp.mk
include flow/handoff.mk
include checks/mutant_proof.mk
include checks/last_totals_proof.mk
include tests/hist_block.mk
include tests/valley_stop.mk
include tests/port_cases.mk
include tests/sram_duty.mk
include flow/capture_hold.mk
include flow/gate_enable.mk

#
# Sign-off (outside CI): the flow to GDS, the sign-off run and the project's own checks
#
.PHONY: signoff signoff-1.2 signoff-1.3
signoff:
	bash checks/signoff.sh

# Releases 1.2 and 1.3 signed off alone; make signoff holds their views to their release records
signoff-1.2: eco12
	signoff run signoff/himalia_scl_1_2.toml --out $(BUILD)/signoff_eco12

signoff-1.3: compact
	signoff run signoff/himalia_scl_compact.toml --out $(BUILD)/signoff_compact
