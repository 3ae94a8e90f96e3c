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
    $(eval INPUTS_$(stage) += $(COMPACT_FILES) flow/compact/compact.mk))
endif
