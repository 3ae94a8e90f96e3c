# Release 1.6: release 1.5's design in 1.2's outline at 12.0 ns, a drop-in for 1.2
#
# The sources are a copy of release 1.5's (build/fast_lp/src) with the patches in base_lp/patches/ on
# top, which change the specification alone; base_lp/design_json.py sets the design description to
# 12.0 ns with the bench at 11.95 ns. The RTL is 1.5's, byte for byte. make base-lp runs the base
# flow's rules once more in a make of its own (BASE_LP=1), with the build in build/base_lp/flow, 1.2's
# constraints (constraints/func.sdc, constraints/shift.sdc), and every stage script run by
# flow/base_lp/run.tcl, which reads the base settings and then flow/base_lp/settings/. A stage script
# is taken from flow/base_lp/ where one stands there, else the base's. make base-lp-TARGET runs the
# base flow's TARGET on release 1.6. No input of releases 1.0 to 1.5 changes.

BLP_DIR ?= $(BUILD)/base_lp
BLP_SRC := $(BLP_DIR)/src
BLP_STAMPS := $(BLP_DIR)/stamps
BLP_FLOW_DIR := $(BLP_DIR)/flow
BLP_PATCHES := $(sort $(wildcard base_lp/patches/*.patch))

$(BLP_STAMPS)/%.sum: FORCE
	@flow/stamp.sh $@ $(sort $(INPUTS_$*))

# The sources: 1.5's copy with the specification patch on top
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
	@diff -r $(LP_SRC)/rtl $(BLP_SRC)/rtl > /dev/null || { echo "[base-lp] the RTL differs from 1.5's"; exit 1; }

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

blp_make = $(MAKE) --no-print-directory BASE_LP=1 FLOW_DIR=$(BLP_FLOW_DIR) RC_FITTED=$(BLP_RC) \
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

endif
