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
    $(ECO_FINAL_DIR)/$(DESIGN_TOP).v $(ECO_DEF) $(R12_NETLIST) $(R12_LIBERTY)
$(R12_STAMPS)/r12_plan.sum: $(ECO_DB) $(R12_NETLIST)

$(R12_PLAN): $(R12_STAMPS)/r12_plan.sum
	$(call run_stage,eco12_plan,python3 eco/release_1_2/difference.py --base $(ECO_FINAL_DIR)/$(DESIGN_TOP).v \
	    --base-def $(ECO_DEF) --patched $(R12_NETLIST) --liberty $(R12_LIBERTY) \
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
	    PATCHED_DEF=$(R12_REWIRED) $(call layout,eco/release_1_2/rewire.tcl,$(LOGS)/eco12_rewire.log))
	$(call run_stage,eco12_route,FLOW_DIR=$(R12_FLOW_DIR) PATCHED_DEF=$(R12_REWIRED) ROUTE_NETS=$(R12_NETS) \
	    ROUTED_DEF=$(R12_ROUTED) ROUTE_TOP_LAYER=met4 ROUTE_THREADS=4 \
	    $(call layout,eco/release_1_2/held_route.tcl,$(LOGS)/eco12_route.log))
	@grep "^held" $(LOGS)/eco12_route.log
	$(call run_stage,eco12_splice,python3 eco/release_1_2/splice.py --patched $(R12_REWIRED) --routed $(R12_ROUTED) \
	    --nets $(R12_NETS) --out $@.tmp --report $(R12_DIR)/splice.rpt > $(LOGS)/eco12_splice.log 2>&1)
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
