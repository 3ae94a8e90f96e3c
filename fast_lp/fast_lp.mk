# Power recovery (release 1.5): the speed grade's sources with clock gates in front of the SRAMs, in the
# same outline
#
# The patches in fast_lp/patches/ change a copy of the speed grade's patched sources (build/fast_lp/src).
# make fast-lp runs the speed grade's flow once more (FAST=1 FAST_LP=1) in build/fast_lp/flow: a stage
# script in flow/fast_lp/ comes before the speed grade's, and reads flow/fast_lp/settings/ itself, so
# that no input of 1.3 or 1.4 changes. make fast-lp-TARGET runs
# TARGET on it. LP_REGISTER_GATING=1 (with an LP_DIR of its own) is the register gating trial of
# runs/r27_power.rst: synthesis gates the register groups of flow/fast_lp/trials/register_gating.txt and
# their test enables are tied to scan_mode.

include tools/gating_trial.mk

LP_DIR ?= $(BUILD)/fast_lp
LP_SRC := $(LP_DIR)/src
LP_STAMPS := $(LP_DIR)/stamps
LP_FLOW_DIR := $(LP_DIR)/flow
LP_PATCHES := $(sort $(wildcard fast_lp/patches/*.patch))
LP_GATING := flow/fast_lp/trials/register_gating.txt
LP_FILES := $(sort $(wildcard flow/fast_lp/*.tcl flow/fast_lp/settings/*.tcl))

$(LP_STAMPS)/%.sum: FORCE
	@flow/stamp.sh $@ $(sort $(INPUTS_$*))

INPUTS_lp_src := $(INPUTS_fast_src) $(LP_PATCHES)

.PHONY: fast-lp fast-lp-src
fast-lp-src: $(LP_SRC)/design.json
$(LP_SRC)/design.json: $(LP_STAMPS)/lp_src.sum $(FAST_SRC)/design.json
	@rm -rf $(LP_SRC) && mkdir -p $(LP_DIR)
	@cp -r $(FAST_SRC) $(LP_SRC)
	@cp design.json $(LP_SRC)/design.json
	@for patch in $(LP_PATCHES); do \
	    echo "[fast-lp] applying $$patch"; \
	    patch -s -p1 --no-backup-if-mismatch -d $(LP_SRC) < $$patch || exit 1; \
	done
	@python3 eco/design_json.py $(LP_SRC)
	@python3 fast/design_json.py $(LP_SRC)

lp_make = $(MAKE) --no-print-directory FAST=1 FAST_LP=1 FLOW_DIR=$(LP_FLOW_DIR) \
    RC_FITTED=$(FAST_RC) SDC_FILE=constraints/fast/func.sdc \
    RTL_FILES="$$(LC_ALL=C ls $(LP_SRC)/rtl/*.sv | tr '\n' ' ')"

fast-lp: $(LP_SRC)/design.json
	@$(lp_make) final

fast-lp-%: $(LP_SRC)/design.json
	@$(lp_make) $*

ifeq ($(FAST_LP),1)
fast_script = $(or $(wildcard $(patsubst flow/%,flow/fast_lp/%,$(filter flow/%,$(1)))),$(wildcard $(patsubst flow/%,flow/fast/%,$(filter flow/%,$(1)))),$(call compact_script,$(1)))
ifeq ($(LP_REGISTER_GATING),1)
export CLOCK_GATING_GROUPS := $(LP_GATING)
SYNTH_SCRIPT := $(GATING_SYNTH_SCRIPT)
INPUTS_synth += $(LP_GATING) flow/fast_lp/gate_test_enable.py $(GATING_TOOL_FILES)
SYNTH_AFTER = python3 flow/fast_lp/gate_test_enable.py $(NETLIST)
endif
$(foreach stage,floorplan scan power gpl stitch place cts repair grt route extract final,\
    $(eval INPUTS_$(stage) += $(LP_FILES)))
endif

# Checks of the routed 1.5 layout that read it from outside the flow's make, as the speed grade's do
.PHONY: fast-lp-xcheck fast-lp-xcheck-routed fast-lp-xcheck-routed-bad fast-lp-scan-enable-check \
    fast-lp-scan-enable-check-bad fast-lp-feed-points-check fast-lp-lef-check fast-lp-picture
fast-lp-xcheck: $(LP_SRC)/design.json
	@echo "[fast-lp-xcheck] running"
	@RTL_FILES="$$(LC_ALL=C ls $(LP_SRC)/rtl/*.sv)" tools/xcheck.sh $(LP_DIR)/xcheck/xcheck.log

lp_xcheck_routed = RTL_FILES="$(CELL_REF)/verilog/primitives.v $(CELL_REF)/verilog/sky130_fd_sc_hd.v \
    $(LP_FLOW_DIR)/final/$(DESIGN_TOP).v" tools/xcheck.sh $(1) +define+FUNCTIONAL "+define+UNIT_DELAY=\#1" \
    -nospecify +scan_out_free

fast-lp-xcheck-routed: fast-lp
	@echo "[fast-lp-xcheck-routed] running"
	@$(call lp_xcheck_routed,$(LP_DIR)/xcheck/routed.log)

fast-lp-xcheck-routed-bad: fast-lp
	@echo "[fast-lp-xcheck-routed-bad] running"
	@if $(call lp_xcheck_routed,$(LP_DIR)/xcheck/routed_bad.log) $$(grep -v '^#' tests/cases/xcheck_bad/plusargs.txt); then \
	    echo "four-state check passed the bad case"; exit 1; \
	fi
	@$(call expect_lines,$(LP_DIR)/xcheck/routed_bad.log,tests/cases/xcheck_bad/expected.txt)

expect_lines = status=0; while read -r expected; do \
    if grep -qF -- "$$expected" $(1); then echo "detected: $$expected"; \
    else echo "missed: $$expected"; status=1; fi; \
    done < $(2); exit $$status

lp_scan_enable_check = CHECK_DEF=$(LP_FLOW_DIR)/final/$(DESIGN_TOP).def SETUP_DIR=$(LP_FLOW_DIR)/setup CHECK_MUTATE=$(1) \
    openroad -no_splash -exit checks/scan_enable_check.tcl > $(2) 2>&1

fast-lp-scan-enable-check: fast-lp
	@mkdir -p $(LP_DIR)/logs
	@if ! $(call lp_scan_enable_check,,$(LP_DIR)/logs/scan_enable.log); then \
	    grep -E "^(FAIL|scan enable check)" $(LP_DIR)/logs/scan_enable.log; exit 1; fi
	@grep "^scan enable check" $(LP_DIR)/logs/scan_enable.log

fast-lp-scan-enable-check-bad: fast-lp
	@mkdir -p $(LP_DIR)/logs
	@if $(call lp_scan_enable_check,tests/cases/scan_enable_bad/mutate.tcl,$(LP_DIR)/logs/scan_enable_bad.log); then \
	    echo "scan enable check passed the bad case"; exit 1; fi
	@$(call expect_lines,$(LP_DIR)/logs/scan_enable_bad.log,tests/cases/scan_enable_bad/expected.txt)

# 1.5 keeps 1.3's power grid, so the feed points of signoff/himalia_scl_compact.power.toml hold for it too.
fast-lp-feed-points-check: fast-lp
	@python3 flow/compact/feed_points.py $(LP_FLOW_DIR)/final/$(DESIGN_TOP).def > $(LP_DIR)/power.toml
	@cmp $(LP_DIR)/power.toml signoff/himalia_scl_compact.power.toml && \
	    echo "feed points: signoff/himalia_scl_compact.power.toml matches release 1.5's routed DEF"

# The 1.5 LEF view must have 1.3's size and pins; the bad case is the speed grade's (make fast-lef-check-bad).
fast-lp-lef-check:
	@$(MAKE) --no-print-directory handoff RELEASE=1.3 > /dev/null
	@$(MAKE) --no-print-directory handoff RELEASE=1.5 > /dev/null
	@python3 checks/lef_pins.py $(BUILD)/handoff_1.3/$(DESIGN_TOP).lef > $(LP_DIR)/lef_1_3.txt
	@python3 checks/lef_pins.py $(BUILD)/handoff_1.5/$(DESIGN_TOP).lef > $(LP_DIR)/lef_1_5.txt
	@diff $(LP_DIR)/lef_1_3.txt $(LP_DIR)/lef_1_5.txt && \
	    echo "LEF: release 1.5 has 1.3's size and $$(grep -c '^pin' $(LP_DIR)/lef_1_5.txt) pins"

fast-lp-picture: doc/images/routed_1_5.png
doc/images/routed_1_5.png: $(LP_FLOW_DIR)/final/$(DESIGN_TOP).def flow/routed_picture.tcl
	PICTURE_DEF=$< PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/routed_picture.tcl > $(LP_DIR)/routed_picture.log 2>&1

# Register gating trial: the share of workload cycles in which each candidate group loads
# (tests/gating_activity.sv bound into the units), and the test-enable rewrite's bad cases
.PHONY: fast-lp-gating-activity fast-lp-gate-test-enable-bad
fast-lp-gating-activity: $(LP_SRC)/design.json
	@mkdir -p $(LP_DIR)/gating
	@{ echo tests/gating_activity.sv; python3 -c 'import json, shlex, sys; d = json.load(open(sys.argv[1])); b = d["bench"]; \
	    print("\n".join(shlex.quote(x) for x in d["files"] + b["files"] + ["+incdir+" + i for i in b["inc"]] \
	    + ["+define+" + x for x in b["defines"]] + ["+period_ns=%s" % c["period_ns"] for c in d["clocks"] if c["port"] == "clk_core"]))' \
	    $(LP_SRC)/design.json; echo +test=workload; } > $(LP_DIR)/gating/files.f
	@$(call simulate_zero_start,$(LP_DIR)/gating/files.f,himalia_scl_tb,1,$(LP_DIR)/gating/activity.log) || \
	    { tail -n 20 $(LP_DIR)/gating/activity.log; exit 1; }
	@grep -c "^gating_activity:" $(LP_DIR)/gating/activity.log | grep -qv '^0$$' || { echo "no enable counts"; exit 1; }
	@grep "^gating_activity:" $(LP_DIR)/gating/activity.log

fast-lp-gate-test-enable-bad:
	@mkdir -p $(LP_DIR)/gating
	@status=0; for case in tests/cases/gate_test_enable_bad/*.v; do \
	    cp $$case $(LP_DIR)/gating/bad.v; \
	    if python3 flow/fast_lp/gate_test_enable.py $(LP_DIR)/gating/bad.v > $(LP_DIR)/gating/bad.log 2>&1; then \
	        echo "missed: $$case passed"; status=1; \
	    else echo "detected: $$case ($$(tail -n 1 $(LP_DIR)/gating/bad.log))"; fi; \
	done; exit $$status

# The 1.4 base: the views of the rebuilt speed grade must be release 1.4's (runs/r26_handoff.sha256),
# the GDS aside, as for 1.3
BASE_SUMS_1_4 := runs/r26_handoff.sha256
.PHONY: base-check-1.4 base-check-1.4-bad
base-check-1.4: $(FAST_SRC)/design.json
	@$(fast_make) final > /dev/null
	@$(MAKE) --no-print-directory handoff RELEASE=1.4
	@cd $(BUILD)/handoff_1.4 && sha256sum --strict -c $(CURDIR)/$(BASE_SUMS_1_4)

base-check-1.4-bad: $(FAST_SRC)/design.json
	@$(fast_make) final > /dev/null
	@$(MAKE) --no-print-directory handoff RELEASE=1.4 > /dev/null
	@mkdir -p $(LOGS)
	@sed '1s/^./0/' $(BASE_SUMS_1_4) > $(LOGS)/base_check_1_4_bad.sha256
	@if (cd $(BUILD)/handoff_1.4 && sha256sum --strict -c $(CURDIR)/$(LOGS)/base_check_1_4_bad.sha256) \
	        > $(LOGS)/base_check_1_4_bad.log 2>&1; then \
	    echo "base check passed the bad case"; exit 1; \
	fi
	@grep -F "FAILED" $(LOGS)/base_check_1_4_bad.log
