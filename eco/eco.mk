# Release 1.1: the image totals as a functional ECO on the routed 1.0 block
#
# The patches in eco/ change a copy of the sources (specification, model and vectors, RTL, bench).
# The copy is synthesized, eco/cones.py takes the new and changed registers' cones from that netlist,
# and eco/totals.tcl puts them and the spare cells into the 1.0 database that make final rebuilds.

.PHONY: eco eco-src eco-synth eco-clock-check eco-sram-slew-check eco-scan-check eco-scan-check-bad \
    eco-xcheck eco-picture

ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_STAMPS := $(ECO_DIR)/stamps
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_NETLIST := $(ECO_SYNTH_DIR)/$(DESIGN_TOP).v
ECO_PATCH := $(ECO_DIR)/patch.tcl
ECO_FLOW_DIR := $(ECO_DIR)/flow
ECO_FINAL_DIR := $(ECO_FLOW_DIR)/final
ECO_DB := $(ECO_FINAL_DIR)/$(DESIGN_TOP).odb
ECO_DEF := $(ECO_FINAL_DIR)/$(DESIGN_TOP).def
ECO_GDS := $(ECO_FINAL_DIR)/$(DESIGN_TOP).gds
ECO_CHAINS := $(ECO_FLOW_DIR)/reports/stitch.chains.tsv
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

$(ECO_STAMPS)/%.sum: FORCE
	@flow/stamp.sh $@ $(sort $(INPUTS_$*))

# The patched copy of the sources
ECO_COPIED := design.json $(wildcard rtl/*.sv tb/*.sv tb/*.svh tb/models/*.v model/*.py doc/*.rst) \
    $(shell find tests/cases -type f 2>/dev/null)
INPUTS_eco_src := $(ECO_COPIED) $(ECO_PATCHES) eco/design_json.py

eco-src: $(ECO_SRC)/design.json
$(ECO_SRC)/design.json: $(ECO_STAMPS)/eco_src.sum
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)/tests
	@cp -r rtl tb model doc design.json $(ECO_SRC)/ && rm -rf $(ECO_SRC)/model/__pycache__
	@cp -r tests/cases $(ECO_SRC)/tests/
	@for patch in $(ECO_PATCHES); do \
	    echo "[eco] applying $$patch"; \
	    patch -s -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	@python3 eco/design_json.py $(ECO_SRC)

# Synthesis of the patched RTL, with the flow's own script
eco_rtl = $$(LC_ALL=C ls $(ECO_SRC)/rtl/*.sv)
# The copy is made from these files alone, so their content stands for the patched RTL's.
INPUTS_eco_synth := $(INPUTS_eco_src) $(SETUP_VIEWS) $(SDC_FILE) $(TOOL_FILES) $(wildcard $(RC_FITTED))
$(ECO_STAMPS)/eco_synth.sum: $(ECO_SRC)/design.json $(SETUP_OUT)

eco-synth: $(ECO_NETLIST)
$(ECO_NETLIST): $(ECO_STAMPS)/eco_synth.sum
	$(call run_stage,eco_synth,RTL_FILES="$(eco_rtl)" SYNTH_DIR=$(ECO_SYNTH_DIR) $(call synthesize,$(LOGS)/eco_synth.log))
	@grep -h "^cells\|^registers" $(ECO_SYNTH_DIR)/results.txt

# The patch: the new and changed registers' cones of the patched netlist
INPUTS_eco_patch := eco/cones.py eco/changed_registers.txt $(NETLIST) $(ECO_NETLIST) \
    $(CELL_REF)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(foreach macro,$(SRAM_MACROS),$(SETUP_DIR)/$(macro).lib)
$(ECO_STAMPS)/eco_patch.sum: $(NETLIST) $(ECO_NETLIST)

$(ECO_PATCH): $(ECO_STAMPS)/eco_patch.sum
	$(call run_stage,eco_cones,python3 eco/cones.py --changed eco/changed_registers.txt --frozen $(NETLIST) \
	    --patched $(ECO_NETLIST) --liberty $(CELL_REF)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
	    $(foreach macro,$(SRAM_MACROS),$(SETUP_DIR)/$(macro).lib) --tcl $@ --report $(ECO_DIR)/patch.rpt \
	    > $(LOGS)/eco_cones.log 2>&1)
	@head -n 5 $(ECO_DIR)/patch.rpt

# The ECO stage on the 1.0 database, and its GDS
INPUTS_eco_final := $(BACKEND_COMMON) eco/totals.tcl eco/settings.tcl $(ECO_PATCH) $(call stage_db,final) \
    $(foreach corner,ss tt ff,$(FINAL_DIR)/$(DESIGN_TOP).$(corner).spef) $(FLOW_DIR)/reports/stitch.chains.tsv \
    $(foreach corner,min nom max,$(KIT)/libs.tech/openlane/rules.openrcx.sky130A.$(corner).calibre)
$(ECO_STAMPS)/eco_final.sum: $(ECO_PATCH) $(call stage_db,final)

$(ECO_DB): $(ECO_STAMPS)/eco_final.sum
	$(call run_stage,eco_totals,FLOW_DIR=$(ECO_FLOW_DIR) BASE_FLOW_DIR=$(FLOW_DIR) PATCH_TCL=$(ECO_PATCH) \
	    BASE_CHAINS=$(FLOW_DIR)/reports/stitch.chains.tsv $(call layout,eco/totals.tcl,$(LOGS)/eco_totals.log))
	$(call run_stage,eco_names,python3 checks/netlist_names.py $(ECO_FINAL_DIR)/$(DESIGN_TOP).v > $(LOGS)/eco_names.log 2>&1)

INPUTS_eco_gds := flow/merge_gds.py $(ECO_DEF) $(GDS_LEFS) $(GDS_LAYOUTS) $(LAYER_MAP)
$(ECO_STAMPS)/eco_gds.sum: $(ECO_DB)
$(ECO_GDS): $(ECO_STAMPS)/eco_gds.sum
	$(call run_stage,eco_gds,klayout -zz -r flow/merge_gds.py -rd design_def=$(ECO_DEF) -rd output_gds=$@ -rd top=$(DESIGN_TOP) \
	    -rd lefs="$(GDS_LEFS)" -rd layouts="$(GDS_LAYOUTS)" -rd layer_map=$(LAYER_MAP) > $(LOGS)/eco_gds.log 2>&1)

eco: $(ECO_GDS)
	@grep "^eco:" $(LOGS)/eco_totals.log | sed 's/^eco: //'
	@cat $(ECO_FLOW_DIR)/reports/final.scenes.rpt

#
# Checks of the ECO layout
#
eco-clock-check: $(ECO_DB)
	@mkdir -p $(LOGS)
	@status=0; $(call clock_check,$(ECO_DEF),$(LOGS)/eco_clock_check.log) || status=$$?; \
	grep -E "^(tree|sinks|scene|func|shift|FAIL|clock tree check)" $(LOGS)/eco_clock_check.log; \
	if [ $$status -ne 0 ]; then echo "clock check failed, see $(LOGS)/eco_clock_check.log"; exit 1; fi

eco-sram-slew-check: $(ECO_DB)
	@mkdir -p $(LOGS)
	@status=0; $(call sram_slew_check,$(ECO_DEF),$(LOGS)/eco_sram_slew.log) || status=$$?; \
	grep -E "^(pins|scene|func|shift|FAIL|SRAM pin slew check)" $(LOGS)/eco_sram_slew.log; \
	if [ $$status -ne 0 ]; then echo "SRAM pin slew check failed, see $(LOGS)/eco_sram_slew.log"; exit 1; fi

# Scan shift through the ECO layout's chains, against the chain record that the ECO stage wrote
ECO_SCAN_DIR := $(BUILD)/eco_scan_check
eco_scan_trace = CHECK_DEF=$(ECO_DEF) CHECK_OUT=$(1) CHECK_RECORD=$(ECO_CHAINS) \
    CHECK_MUTATE=$(2) $(call layout,checks/scan_chains.tcl,$(1)/trace.log)

define eco_scan_shift
	@rm -rf $(1) && mkdir -p $(1)
	@if ! $(call eco_scan_trace,$(1),$(2)); then grep -E "^(chain|FAIL)" $(1)/trace.log; echo "scan trace failed, see $(1)/trace.log"; exit 1; fi
	@grep -E "^(chain|scan chains)" $(1)/trace.log
	@{ echo "+define+FUNCTIONAL"; echo "+define+UNIT_DELAY=#1"; \
	   for file in $(SCAN_MODELS) $(1)/$(DESIGN_TOP).v checks/scan_shift_tb.sv; do echo "$$file"; done; \
	   cat $(1)/chains.args; } > $(1)/files.f
	@$(call simulate_netlist,$(1)/files.f,scan_shift_tb,$(1)/shift.log)
endef

eco-scan-check: $(ECO_DB)
	$(call eco_scan_shift,$(ECO_SCAN_DIR),)
	@grep -E "^(scan shift|chain)" $(ECO_SCAN_DIR)/shift.log

eco-scan-check-bad: $(ECO_DB)
	@if $(MAKE) --no-print-directory eco-scan-shift-bad-run > /dev/null 2>&1; then \
	    echo "scan check passed the bad case"; exit 1; \
	fi
	@status=0; while read -r expected; do \
	    if grep -qF -- "$$expected" $(ECO_SCAN_DIR)_bad/shift.log; then echo "detected: $$expected"; \
	    else echo "missed: $$expected"; status=1; fi; \
	done < tests/cases/scan_shift_bad/expected.txt; exit $$status

.PHONY: eco-scan-shift-bad-run
eco-scan-shift-bad-run:
	$(call eco_scan_shift,$(ECO_SCAN_DIR)_bad,tests/cases/scan_shift_bad/mutate.tcl)

# Four-state reset check of the patched RTL
eco-xcheck: $(ECO_SRC)/design.json
	@echo "[eco-xcheck] running"
	@RTL_FILES="$(eco_rtl)" tools/xcheck.sh $(ECO_DIR)/xcheck/xcheck.log

# Picture of the ECO layout
eco-picture: doc/images/routed_1_1.png
doc/images/routed_1_1.png: $(ECO_DB) flow/routed_picture.tcl
	@mkdir -p $(LOGS)
	PICTURE_DEF=$(ECO_DEF) PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/routed_picture.tcl > $(LOGS)/eco_picture.log 2>&1

# The 1.0 base: the views that the unchanged files rebuild must be release 1.0's, byte for byte
# (the GDS aside, whose records carry the time of writing)
BASE_SUMS := runs/r13_handoff.sha256
.PHONY: base-check base-check-bad
base-check:
	@$(MAKE) --no-print-directory handoff RELEASE=1.0
	@cd $(BUILD)/handoff_1.0 && sha256sum --strict -c $(CURDIR)/$(BASE_SUMS)

# The bad case's list has one wrong checksum, which the check must find.
base-check-bad:
	@$(MAKE) --no-print-directory handoff RELEASE=1.0 > /dev/null
	@if (cd $(BUILD)/handoff_1.0 && sha256sum --strict -c $(CURDIR)/tests/cases/base_check_bad/handoff.sha256) \
	        > $(LOGS)/base_check_bad.log 2>&1; then \
	    echo "base check passed the bad case"; exit 1; \
	fi
	@status=0; while read -r expected; do \
	    if grep -qF -- "$$expected" $(LOGS)/base_check_bad.log; then echo "detected: $$expected"; \
	    else echo "missed: $$expected"; status=1; fi; \
	done < tests/cases/base_check_bad/expected.txt; exit $$status
