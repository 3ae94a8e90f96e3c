# Release 1.2: the ID revision and STATUS.valley_busy as a metal-only ECO on the routed 1.1 block
#
# The patches here change a copy of the 1.1 patched sources. The copy is synthesized, and
# eco/release_1_2/difference.py builds the changed registers' difference from the two netlists.
# eco/release_1_2/rewire.tcl maps it onto the 1.1 spare cells, held_route.tcl routes only the
# changed and tie nets, splice.py puts their wiring into the rewired DEF, and finish.tcl extracts
# and times the result. Cells, places and every other wire stay as 1.1 left them.

.PHONY: eco12 eco12-src eco12-synth eco12-clock-check eco12-sram-slew-check eco12-scan-check \
    eco12-xcheck eco12-picture base-check-1.1 base-check-1.1-bad

R12_DIR := $(BUILD)/eco12
R12_SRC := $(R12_DIR)/src
R12_STAMPS := $(R12_DIR)/stamps
R12_SYNTH_DIR := $(R12_DIR)/synth
R12_NETLIST := $(R12_SYNTH_DIR)/$(DESIGN_TOP).v
R12_FLOW_DIR := $(R12_DIR)/flow
R12_FINAL_DIR := $(R12_FLOW_DIR)/final
R12_DEF := $(R12_FINAL_DIR)/$(DESIGN_TOP).def
R12_DB := $(R12_FINAL_DIR)/$(DESIGN_TOP).odb
R12_GDS := $(R12_FINAL_DIR)/$(DESIGN_TOP).gds
R12_PATCHES := $(sort $(wildcard eco/release_1_2/*.patch))

$(R12_STAMPS)/%.sum: FORCE
	@flow/stamp.sh $@ $(sort $(INPUTS_$*))

# The patched copy: the 1.1 copy with the 1.2 patches on top
INPUTS_r12_src := $(INPUTS_eco_src) $(R12_PATCHES)

eco12-src: $(R12_SRC)/design.json
$(R12_SRC)/design.json: $(R12_STAMPS)/r12_src.sum $(ECO_SRC)/design.json
	@rm -rf $(R12_SRC) && mkdir -p $(R12_DIR)
	@cp -r $(ECO_SRC) $(R12_SRC) && rm -rf $(R12_SRC)/model/__pycache__
	@cp design.json $(R12_SRC)/design.json
	@for patch in $(R12_PATCHES); do \
	    echo "[eco12] applying $$patch"; \
	    patch -s -p1 --no-backup-if-mismatch -d $(R12_SRC) < $$patch || exit 1; \
	done
	@python3 eco/design_json.py $(R12_SRC)

# Synthesis of the patched RTL, with the flow's own script
r12_rtl = $$(LC_ALL=C ls $(R12_SRC)/rtl/*.sv)
INPUTS_r12_synth := $(INPUTS_r12_src) $(SETUP_VIEWS) $(SDC_FILE) $(TOOL_FILES) $(wildcard $(RC_FITTED))
$(R12_STAMPS)/r12_synth.sum: $(R12_SRC)/design.json $(SETUP_OUT)

eco12-synth: $(R12_NETLIST)
$(R12_NETLIST): $(R12_STAMPS)/r12_synth.sum
	$(call run_stage,eco12_synth,RTL_FILES="$(r12_rtl)" SYNTH_DIR=$(R12_SYNTH_DIR) $(call synthesize,$(LOGS)/eco12_synth.log))
	@grep -h "^cells\|^registers" $(R12_SYNTH_DIR)/results.txt

# Four-state reset check of the patched RTL
eco12-xcheck: $(R12_SRC)/design.json
	@echo "[eco12-xcheck] running"
	@RTL_FILES="$(r12_rtl)" tools/xcheck.sh $(R12_DIR)/xcheck/xcheck.log

# The plan: which spare cells compute the difference, and the nets whose connections change
R12_PLAN := $(R12_DIR)/plan.tcl
R12_NETS := $(R12_DIR)/nets.txt
R12_LIBERTY := $(CELL_REF)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(foreach macro,$(SRAM_MACROS),$(SETUP_DIR)/$(macro).lib)
INPUTS_r12_plan := eco/release_1_2/difference.py eco/cones.py eco/release_1_2/changed_registers.txt \
    $(ECO_FINAL_DIR)/$(DESIGN_TOP).v $(ECO_DEF) $(ECO_FINAL_DIR)/$(DESIGN_TOP).ss.spef $(R12_NETLIST) $(R12_LIBERTY)
$(R12_STAMPS)/r12_plan.sum: $(ECO_DB) $(R12_NETLIST)

$(R12_PLAN): $(R12_STAMPS)/r12_plan.sum
	$(call run_stage,eco12_plan,python3 eco/release_1_2/difference.py --base $(ECO_FINAL_DIR)/$(DESIGN_TOP).v \
	    --base-def $(ECO_DEF) --spef $(ECO_FINAL_DIR)/$(DESIGN_TOP).ss.spef --patched $(R12_NETLIST) --liberty $(R12_LIBERTY) \
	    --changed eco/release_1_2/changed_registers.txt --tcl $@ --nets $(R12_NETS) --report $(R12_DIR)/plan.rpt \
	    > $(LOGS)/eco12_plan.log 2>&1)
	@grep "^spare cells used\|^nets whose" $(R12_DIR)/plan.rpt

# Rewiring of the 1.1 database, routing of the changed nets with the rest held, and the splice
R12_REWIRED := $(R12_FLOW_DIR)/rewire/$(DESIGN_TOP).def
R12_ROUTED := $(R12_FLOW_DIR)/route/$(DESIGN_TOP).def
INPUTS_r12_layout := $(LAYOUT_COMMON) flow/settings/route.tcl eco/release_1_2/rewire.tcl eco/release_1_2/held_route.tcl \
    eco/release_1_2/splice.py eco/release_1_2/import.tcl $(R12_PLAN) $(R12_NETS) $(ECO_DB)
$(R12_STAMPS)/r12_layout.sum: $(R12_PLAN) $(ECO_DB)

$(R12_DEF): $(R12_STAMPS)/r12_layout.sum
	@rm -rf $(R12_FLOW_DIR) && mkdir -p $(R12_FINAL_DIR)
	$(call run_stage,eco12_rewire,FLOW_DIR=$(R12_FLOW_DIR) BASE_DB=$(ECO_DB) PLAN_TCL=$(R12_PLAN) ROUTE_NETS=$(R12_NETS) \
	    ROUTE_LIST=$(R12_DIR)/route.txt KEEP_WIRES=1 PATCHED_DEF=$(R12_REWIRED) \
	    $(call layout,eco/release_1_2/rewire.tcl,$(LOGS)/eco12_rewire.log))
	$(call run_stage,eco12_route,FLOW_DIR=$(R12_FLOW_DIR) PATCHED_DEF=$(R12_REWIRED) ROUTE_NETS=$(R12_DIR)/route.txt \
	    KEEP_WIRES=1 ROUTED_DEF=$(R12_ROUTED) ROUTE_TOP_LAYER=met4 ROUTE_THREADS=4 \
	    $(call layout,eco/release_1_2/held_route.tcl,$(LOGS)/eco12_route.log))
	@grep "^held" $(LOGS)/eco12_route.log
	$(call run_stage,eco12_splice,python3 eco/release_1_2/splice.py --patched $(R12_REWIRED) --routed $(R12_ROUTED) \
	    --nets $(R12_DIR)/route.txt --out $@.tmp --report $(R12_DIR)/splice.rpt > $(LOGS)/eco12_splice.log 2>&1)
	$(call run_stage,eco12_import,FLOW_DIR=$(R12_FLOW_DIR) FINAL_DEF=$@.tmp \
	    $(call layout,eco/release_1_2/import.tcl,$(LOGS)/eco12_import.log))
	@mv $@.tmp $@

# Extraction, timing and the limits, then the GDS
$(R12_STAMPS)/r12_finish.sum: $(R12_DEF)
INPUTS_r12_finish := $(LAYOUT_COMMON) flow/scenes.tcl flow/settings/route.tcl eco/release_1_2/finish.tcl $(R12_DEF) \
    $(foreach corner,min nom max,$(KIT)/libs.tech/openlane/rules.openrcx.sky130A.$(corner).calibre)
R12_SPEF := $(R12_FINAL_DIR)/$(DESIGN_TOP).ss.spef
$(R12_SPEF): $(R12_STAMPS)/r12_finish.sum
	$(call run_stage,eco12_finish,FLOW_DIR=$(R12_FLOW_DIR) REPORT=$(R12_DIR)/finish.rpt \
	    $(call layout,eco/release_1_2/finish.tcl,$(LOGS)/eco12_finish.log))

INPUTS_r12_gds := flow/merge_gds.py $(R12_DEF) $(GDS_LEFS) $(GDS_LAYOUTS) $(LAYER_MAP)
$(R12_STAMPS)/r12_gds.sum: $(R12_DEF)
$(R12_GDS): $(R12_STAMPS)/r12_gds.sum $(R12_SPEF)
	$(call run_stage,eco12_gds,klayout -zz -r flow/merge_gds.py -rd design_def=$(R12_DEF) -rd output_gds=$@ -rd top=$(DESIGN_TOP) \
	    -rd lefs="$(GDS_LEFS)" -rd layouts="$(GDS_LAYOUTS)" -rd layer_map=$(LAYER_MAP) > $(LOGS)/eco12_gds.log 2>&1)

eco12: $(R12_GDS)
	@cat $(R12_DIR)/finish.rpt | head -n 6

#
# Checks of the 1.2 layout, which keeps the 1.1 clock tree and scan chains
#
eco12-clock-check: $(R12_SPEF)
	@mkdir -p $(LOGS)
	@status=0; $(call clock_check,$(R12_DEF),$(LOGS)/eco12_clock_check.log) || status=$$?; \
	grep -E "^(tree|sinks|scene|func|shift|FAIL|clock tree check)" $(LOGS)/eco12_clock_check.log; \
	if [ $$status -ne 0 ]; then echo "clock check failed, see $(LOGS)/eco12_clock_check.log"; exit 1; fi

eco12-sram-slew-check: $(R12_SPEF)
	@mkdir -p $(LOGS)
	@status=0; $(call sram_slew_check,$(R12_DEF),$(LOGS)/eco12_sram_slew.log) || status=$$?; \
	grep -E "^(pins|scene|func|shift|FAIL|SRAM pin slew check)" $(LOGS)/eco12_sram_slew.log; \
	if [ $$status -ne 0 ]; then echo "SRAM pin slew check failed, see $(LOGS)/eco12_sram_slew.log"; exit 1; fi

# Scan shift through the 1.2 layout's chains, against the chain record of the 1.1 stage
R12_SCAN_DIR := $(BUILD)/eco12_scan_check
eco12_scan_trace = CHECK_DEF=$(R12_DEF) CHECK_OUT=$(1) CHECK_RECORD=$(ECO_CHAINS) \
    CHECK_MUTATE= $(call layout,checks/scan_chains.tcl,$(1)/trace.log)

eco12-scan-check: $(R12_SPEF)
	@rm -rf $(R12_SCAN_DIR) && mkdir -p $(R12_SCAN_DIR)
	@if ! $(call eco12_scan_trace,$(R12_SCAN_DIR)); then grep -E "^(chain|FAIL)" $(R12_SCAN_DIR)/trace.log; \
	    echo "scan trace failed, see $(R12_SCAN_DIR)/trace.log"; exit 1; fi
	@grep -E "^(chain|scan chains)" $(R12_SCAN_DIR)/trace.log
	@{ echo "+define+FUNCTIONAL"; echo "+define+UNIT_DELAY=#1"; \
	   for file in $(SCAN_MODELS) $(R12_SCAN_DIR)/$(DESIGN_TOP).v checks/scan_shift_tb.sv; do echo "$$file"; done; \
	   cat $(R12_SCAN_DIR)/chains.args; } > $(R12_SCAN_DIR)/files.f
	@$(call simulate_netlist,$(R12_SCAN_DIR)/files.f,scan_shift_tb,$(R12_SCAN_DIR)/shift.log)
	@grep -E "^(scan shift|chain)" $(R12_SCAN_DIR)/shift.log

# Picture of the 1.2 layout
eco12-picture: doc/images/routed_1_2.png
doc/images/routed_1_2.png: $(R12_SPEF) flow/routed_picture.tcl
	@mkdir -p $(LOGS)
	PICTURE_DEF=$(R12_DEF) PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/routed_picture.tcl > $(LOGS)/eco12_picture.log 2>&1

# The 1.1 base: the views that make eco rebuilds must be release 1.1's, byte for byte (the GDS aside,
# whose records carry the time of writing)
BASE_SUMS_1_1 := runs/r15_handoff.sha256
base-check-1.1:
	@$(MAKE) --no-print-directory handoff RELEASE=1.1
	@cd $(BUILD)/handoff_1.1 && sha256sum --strict -c $(CURDIR)/$(BASE_SUMS_1_1)

# The bad case's list has one wrong checksum, which the check must find.
base-check-1.1-bad:
	@$(MAKE) --no-print-directory handoff RELEASE=1.1 > /dev/null
	@mkdir -p $(LOGS)
	@sed '1s/^./0/' $(BASE_SUMS_1_1) > $(LOGS)/base_check_1_1_bad.sha256
	@if (cd $(BUILD)/handoff_1.1 && sha256sum --strict -c $(CURDIR)/$(LOGS)/base_check_1_1_bad.sha256) \
	        > $(LOGS)/base_check_1_1_bad.log 2>&1; then \
	    echo "base check passed the bad case"; exit 1; \
	fi
	@grep -F "FAILED" $(LOGS)/base_check_1_1_bad.log

# The 1.2 base: the views of the rebuilt 1.2 layout must be release 1.2's (runs/r18_handoff.sha256), byte
# for byte, the GDS aside as for 1.1
BASE_SUMS_1_2 := runs/r18_handoff.sha256
.PHONY: base-check-1.2 base-check-1.2-bad
base-check-1.2:
	@$(MAKE) --no-print-directory handoff RELEASE=1.2
	@cd $(BUILD)/handoff && sha256sum --strict -c $(CURDIR)/$(BASE_SUMS_1_2)

# The bad case's list has one wrong checksum, which the check must find.
base-check-1.2-bad:
	@$(MAKE) --no-print-directory handoff RELEASE=1.2 > /dev/null
	@mkdir -p $(LOGS)
	@sed '1s/^./0/' $(BASE_SUMS_1_2) > $(LOGS)/base_check_1_2_bad.sha256
	@if (cd $(BUILD)/handoff && sha256sum --strict -c $(CURDIR)/$(LOGS)/base_check_1_2_bad.sha256) \
	        > $(LOGS)/base_check_1_2_bad.log 2>&1; then \
	    echo "base check passed the bad case"; exit 1; \
	fi
	@grep -F "FAILED" $(LOGS)/base_check_1_2_bad.log

# Sign-off of the earlier releases on their own
.PHONY: signoff-1.0 signoff-1.1
signoff-1.0: signoff-full

signoff-1.1: $(ECO_GDS)
	signoff run signoff/himalia_scl_eco.toml --out $(BUILD)/signoff_eco
