# Clock tree to GDS, and the checks of the routed block

.PHONY: cts route final clock-check clock-check-bad scan-check scan-check-bad signoff-full routed-picture

SRAM_MACROS := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
FINAL_DIR := $(FLOW_DIR)/final
FINAL_DEF := $(FINAL_DIR)/$(DESIGN_TOP).def
FINAL_GDS := $(FINAL_DIR)/$(DESIGN_TOP).gds
CELL_REF := $(KIT)/libs.ref/sky130_fd_sc_hd

#
# Layout after placement: clock tree, timing repair, global route, detailed route, fill and extraction
#
BACKEND_COMMON := $(LAYOUT_COMMON) flow/scenes.tcl flow/settings/floorplan.tcl flow/settings/clock.tcl \
    flow/settings/timing.tcl flow/settings/route.tcl constraints/func.sdc constraints/shift.sdc \
    $(CELL_REF)/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib

INPUTS_cts := $(BACKEND_COMMON) flow/clock_tree.tcl $(call stage_db,place)
INPUTS_repair := $(BACKEND_COMMON) flow/timing_repair.tcl $(call stage_db,cts)
INPUTS_grt := $(BACKEND_COMMON) flow/global_route.tcl $(call stage_db,repair)
INPUTS_route := $(BACKEND_COMMON) flow/detail_route.tcl $(call stage_db,grt)
INPUTS_final := $(BACKEND_COMMON) flow/finish.tcl $(call stage_db,route) \
    $(foreach corner,min nom max,$(KIT)/libs.tech/openlane/rules.openrcx.sky130A.$(corner).calibre)

$(STAMPS)/cts.sum: $(call stage_db,place)
$(STAMPS)/repair.sum: $(call stage_db,cts)
$(STAMPS)/grt.sum: $(call stage_db,repair)
$(STAMPS)/route.sum: $(call stage_db,grt)
$(STAMPS)/final.sum: $(call stage_db,route)

$(call stage_db,cts): $(STAMPS)/cts.sum
	$(call run_stage,cts,$(call layout,flow/clock_tree.tcl,$(LOGS)/cts.log))
$(call stage_db,repair): $(STAMPS)/repair.sum
	$(call run_stage,repair,$(call layout,flow/timing_repair.tcl,$(LOGS)/repair.log))
$(call stage_db,grt): $(STAMPS)/grt.sum
	$(call run_stage,grt,$(call layout,flow/global_route.tcl,$(LOGS)/grt.log))
$(call stage_db,route): $(STAMPS)/route.sum
	$(call run_stage,route,$(call layout,flow/detail_route.tcl,$(LOGS)/route.log))
$(call stage_db,final): $(STAMPS)/final.sum
	$(call run_stage,final,$(call layout,flow/finish.tcl,$(LOGS)/final.log))

cts: $(call stage_db,repair)
	@cat $(FLOW_DIR)/reports/repair.scenes.rpt
route: $(call stage_db,route)
	@cat $(FLOW_DIR)/reports/grt_repair.scenes.rpt

#
# GDS: the final DEF with the kit's cell layouts and the SRAM layouts, merged by KLayout
#
GDS_LEFS := $(CELL_REF)/techlef/sky130_fd_sc_hd__nom.tlef $(CELL_REF)/lef/sky130_fd_sc_hd.lef \
    $(foreach macro,$(SRAM_MACROS),$(SETUP_DIR)/$(macro).lef)
GDS_LAYOUTS := $(CELL_REF)/gds/sky130_fd_sc_hd.gds \
    $(foreach macro,$(SRAM_MACROS),$(KIT)/libs.ref/sky130_sram_macros/gds/$(macro).gds)
LAYER_MAP := $(KIT)/libs.tech/klayout/tech/sky130A.map
INPUTS_gds := flow/merge_gds.py $(FINAL_DEF) $(GDS_LEFS) $(GDS_LAYOUTS) $(LAYER_MAP)

$(STAMPS)/gds.sum: $(call stage_db,final)
$(FINAL_GDS): $(STAMPS)/gds.sum
	$(call run_stage,gds,klayout -zz -r flow/merge_gds.py -rd design_def=$(FINAL_DEF) -rd output_gds=$@ -rd top=$(DESIGN_TOP) \
	    -rd lefs="$(GDS_LEFS)" -rd layouts="$(GDS_LAYOUTS)" -rd layer_map=$(LAYER_MAP) > $(LOGS)/gds.log 2>&1)

final: $(FINAL_GDS)
	@cat $(FLOW_DIR)/reports/final.scenes.rpt

#
# Checks of the routed block
#
clock_check = CHECK_DEF=$(1) $(call layout,checks/clock_tree_check.tcl,$(2))

clock-check: $(call stage_db,final)
	@mkdir -p $(LOGS)
	@status=0; $(call clock_check,$(FINAL_DEF),$(LOGS)/clock_check.log) || status=$$?; \
	grep -E "^(tree|sinks|scene|func|shift|FAIL|clock tree check)" $(LOGS)/clock_check.log; \
	if [ $$status -ne 0 ]; then echo "clock check failed, see $(LOGS)/clock_check.log"; exit 1; fi

# The check must fail on the committed bad case, with each expected finding.
clock-check-bad: $(call stage_db,final)
	@mkdir -p $(LOGS)
	@if CHECK_MUTATE=tests/cases/clock_tree_bad/mutate.tcl $(call clock_check,$(FINAL_DEF),$(LOGS)/clock_check_bad.log); then \
	    echo "clock check passed the bad case"; exit 1; \
	fi
	@status=0; while read -r expected; do \
	    if grep -qF -- "$$expected" $(LOGS)/clock_check_bad.log; then echo "detected: $$expected"; \
	    else echo "missed: $$expected"; status=1; fi; \
	done < tests/cases/clock_tree_bad/expected.txt; exit $$status

# Scan shift: the chains are traced on the final DEF, and the netlist written from it shifts a random
# pattern through all of them in the simulator.
SCAN_DIR := $(BUILD)/scan_check
SCAN_MODELS := $(CELL_REF)/verilog/primitives.v $(CELL_REF)/verilog/sky130_fd_sc_hd.v \
    $(foreach macro,$(SRAM_MACROS),tb/models/$(macro).v)
scan_trace = CHECK_DEF=$(FINAL_DEF) CHECK_OUT=$(1) CHECK_RECORD=$(FLOW_DIR)/reports/stitch.chains.tsv \
    CHECK_MUTATE=$(2) $(call layout,checks/scan_chains.tcl,$(1)/trace.log)

# $(call scan_shift,DIR,MUTATION): trace, then simulate; the log of each step stays in DIR.
define scan_shift
	@rm -rf $(1) && mkdir -p $(1)
	@if ! $(call scan_trace,$(1),$(2)); then grep -E "^(chain|FAIL)" $(1)/trace.log; echo "scan trace failed, see $(1)/trace.log"; exit 1; fi
	@grep -E "^(chain|scan chains)" $(1)/trace.log
	@{ echo "+define+FUNCTIONAL"; echo "+define+UNIT_DELAY=#1"; \
	   for file in $(SCAN_MODELS) $(1)/$(DESIGN_TOP).v checks/scan_shift_tb.sv; do echo "$$file"; done; \
	   cat $(1)/chains.args; } > $(1)/files.f
	@$(call simulate_netlist,$(1)/files.f,scan_shift_tb,$(1)/shift.log)
endef

scan-check: $(call stage_db,final)
	$(call scan_shift,$(SCAN_DIR),)
	@grep -E "^(scan shift|chain)" $(SCAN_DIR)/shift.log

# The bad case turns one bit of chain 5 over on its way; the shift must see every such bit.
scan-check-bad: $(call stage_db,final)
	@if $(MAKE) --no-print-directory scan-shift-bad-run > /dev/null 2>&1; then \
	    echo "scan check passed the bad case"; exit 1; \
	fi
	@status=0; while read -r expected; do \
	    if grep -qF -- "$$expected" $(SCAN_DIR)_bad/shift.log; then echo "detected: $$expected"; \
	    else echo "missed: $$expected"; status=1; fi; \
	done < tests/cases/scan_shift_bad/expected.txt; exit $$status

.PHONY: scan-shift-bad-run
scan-shift-bad-run:
	$(call scan_shift,$(SCAN_DIR)_bad,tests/cases/scan_shift_bad/mutate.tcl)

#
# Sign-off of the whole block, and the layout picture
#
signoff-full: $(FINAL_GDS)
	signoff run signoff/$(DESIGN_TOP).toml --out $(BUILD)/signoff

routed-picture: doc/images/routed.png
doc/images/routed.png: $(call stage_db,final) flow/routed_picture.tcl
	@mkdir -p $(LOGS)
	PICTURE_DEF=$(FINAL_DEF) PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/routed_picture.tcl > $(LOGS)/routed_picture.log 2>&1
