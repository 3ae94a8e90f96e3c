# Clock tree to GDS, and the checks of the routed block

.PHONY: cts route final clock-check clock-check-bad sram-slew-check sram-slew-check-bad scan-check scan-check-bad names-check-bad signoff-full routed-picture

SRAM_MACROS := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
FINAL_DIR := $(FLOW_DIR)/final
FINAL_DEF := $(FINAL_DIR)/$(DESIGN_TOP).def
FINAL_GDS := $(FINAL_DIR)/$(DESIGN_TOP).gds
CELL_REF := $(KIT)/libs.ref/sky130_fd_sc_hd

#
# Layout after placement: clock tree, timing repair, global route, detailed route, fill and extraction,
# and the ECO round on the extracted block
#
BACKEND_COMMON := $(LAYOUT_COMMON) flow/scenes.tcl flow/settings/floorplan.tcl flow/settings/clock.tcl \
    flow/settings/timing.tcl flow/settings/route.tcl constraints/func.sdc constraints/shift.sdc \
    $(CELL_REF)/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib

# The floorplan reads the set-up's copy of the cell LEF, and every later database carries it.
INPUTS_floorplan += $(SETUP_DIR)/cells/sky130_fd_sc_hd.lef

# The final stage repairs timing on the extracted block by ECO. Margins given in the environment
# (ECO_SETUP_MARGIN, ECO_HOLD_MARGIN) are kept in a file, so that a new value reruns that stage.
export ECO_SETUP_MARGIN ECO_HOLD_MARGIN
ECO_MARGINS := $(STAMPS)/eco.margins
$(ECO_MARGINS): FORCE
	@mkdir -p $(@D)
	@echo "setup $(ECO_SETUP_MARGIN) hold $(ECO_HOLD_MARGIN)" > $@.new; \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

INPUTS_cts := $(BACKEND_COMMON) flow/clock_tree.tcl $(call stage_db,place)
INPUTS_repair := $(BACKEND_COMMON) flow/timing_repair.tcl $(call stage_db,cts)
INPUTS_grt := $(BACKEND_COMMON) flow/global_route.tcl $(call stage_db,repair)
INPUTS_route := $(BACKEND_COMMON) flow/detail_route.tcl $(call stage_db,grt)
INPUTS_extract := $(BACKEND_COMMON) flow/finish.tcl $(call stage_db,route) \
    $(foreach corner,min nom max,$(KIT)/libs.tech/openlane/rules.openrcx.sky130A.$(corner).calibre)
INPUTS_final := $(BACKEND_COMMON) flow/eco.tcl $(call stage_db,extract) $(ECO_MARGINS) \
    $(foreach suffix,def v ss.spef tt.spef ff.spef,$(FLOW_DIR)/extract/$(DESIGN_TOP).$(suffix))

$(STAMPS)/cts.sum: $(call stage_db,place)
$(STAMPS)/repair.sum: $(call stage_db,cts)
$(STAMPS)/grt.sum: $(call stage_db,repair)
$(STAMPS)/route.sum: $(call stage_db,grt)
$(STAMPS)/extract.sum: $(call stage_db,route)
$(STAMPS)/final.sum: $(call stage_db,extract) $(ECO_MARGINS)

$(call stage_db,cts): $(STAMPS)/cts.sum
	$(call run_stage,cts,$(call layout,flow/clock_tree.tcl,$(LOGS)/cts.log))
$(call stage_db,repair): $(STAMPS)/repair.sum
	$(call run_stage,repair,$(call layout,flow/timing_repair.tcl,$(LOGS)/repair.log))
$(call stage_db,grt): $(STAMPS)/grt.sum
	$(call run_stage,grt,$(call layout,flow/global_route.tcl,$(LOGS)/grt.log))
$(call stage_db,route): $(STAMPS)/route.sum
	$(call run_stage,route,$(call layout,flow/detail_route.tcl,$(LOGS)/route.log))
$(call stage_db,extract): $(STAMPS)/extract.sum
	$(call run_stage,extract,$(call layout,flow/finish.tcl,$(LOGS)/extract.log))
$(call stage_db,final): $(STAMPS)/final.sum
	$(call run_stage,final,$(call layout,flow/eco.tcl,$(LOGS)/final.log))
	$(call run_stage,names,python3 checks/netlist_names.py $(FINAL_DIR)/$(DESIGN_TOP).v > $(LOGS)/names.log 2>&1)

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

# Slew at the SRAM input pins, at ss in both modes, against flow/settings/sram_pins.tcl
sram_slew_check = CHECK_DEF=$(1) $(call layout,checks/sram_pin_slew.tcl,$(2))

sram-slew-check: $(call stage_db,final)
	@mkdir -p $(LOGS)
	@status=0; $(call sram_slew_check,$(FINAL_DEF),$(LOGS)/sram_slew.log) || status=$$?; \
	grep -E "^(pins|scene|func|shift|FAIL|SRAM pin slew check)" $(LOGS)/sram_slew.log; \
	if [ $$status -ne 0 ]; then echo "SRAM pin slew check failed, see $(LOGS)/sram_slew.log"; exit 1; fi

# The check must fail on the committed bad case, with each expected finding.
sram-slew-check-bad: $(call stage_db,final)
	@mkdir -p $(LOGS)
	@if CHECK_MUTATE=tests/cases/sram_slew_bad/mutate.tcl $(call sram_slew_check,$(FINAL_DEF),$(LOGS)/sram_slew_bad.log); then \
	    echo "SRAM pin slew check passed the bad case"; exit 1; \
	fi
	@status=0; while read -r expected; do \
	    if grep -qF -- "$$expected" $(LOGS)/sram_slew_bad.log; then echo "detected: $$expected"; \
	    else echo "missed: $$expected"; status=1; fi; \
	done < tests/cases/sram_slew_bad/expected.txt; exit $$status

# Netlist names: a net and an instance that share a name are refused by netlist readers. The bad case
# is a two-buffer netlist whose first buffer drives a net of its own name.
NAMES_BAD := $(LOGS)/names_bad.v
names-check-bad:
	@mkdir -p $(LOGS)
	@printf '%s\n' 'module bad (a, y);' '  input a;' '  output y;' '  wire feed_0;' \
	    '  sky130_fd_sc_hd__buf_1 feed_0 (.A(a), .X(feed_0));' '  sky130_fd_sc_hd__buf_1 out (.A(feed_0), .X(y));' \
	    'endmodule' > $(NAMES_BAD)
	@if python3 checks/netlist_names.py $(NAMES_BAD) > $(LOGS)/names_bad.log 2>&1; then \
	    echo "name check passed the bad case"; exit 1; \
	fi
	@if grep -qF "clash: feed_0 is a net and an instance" $(LOGS)/names_bad.log; then echo "detected: feed_0"; \
	else echo "missed: feed_0, see $(LOGS)/names_bad.log"; exit 1; fi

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

#
# Pre-route wire values fitted to the extraction, and their correlation on the routed block
#
SLOW_SPEF := $(FINAL_DIR)/$(DESIGN_TOP).ss.spef
RC_FIT_DIR := $(FLOW_DIR)/rc_fit
CORRELATION_DIR := $(FLOW_DIR)/correlation
STAGE_MARGINS := flow/settings/stage_margins.tcl
# The fit's output; a derivative writes its own file (flow/compact/compact.mk).
RC_FIT_OUT ?= $(RC_FITTED)

.PHONY: rc-fit correlation correlation-bad

rc-fit: $(call stage_db,final)
	@mkdir -p $(RC_FIT_DIR)
	$(call run_stage,rc_sample,RC_SAMPLE_OUT=$(RC_FIT_DIR)/nets.tsv RC_SAMPLE_SPEF=$(SLOW_SPEF) \
	    $(call layout,flow/rc_sample.tcl,$(LOGS)/rc_sample.log))
	@python3 flow/fit_rc.py $(RC_FIT_DIR)/nets.tsv $(SLOW_SPEF) $(SETUP_DIR)/layer_rc.tcl $(RC_FIT_OUT) \
	    "$$(git describe --always --dirty 2>/dev/null || echo unknown)"

# $(call correlate,DIR,MUTATION): the extracted and estimated tables of the routed block, each stage's
# table on the same endpoints, then the comparison. The logs stay in DIR.
define correlate
	@rm -rf $(1) && mkdir -p $(1)
	@for stage in final grt repair place; do \
	    if ! CORRELATION_STAGE=$$stage CORRELATION_OUT=$(1)/$$stage.tsv CORRELATION_ENDPOINTS=$(1)/final.tsv \
	        CORRELATION_SPEF=$(SLOW_SPEF) CORRELATION_MUTATE=$(2) \
	        $(call layout,checks/correlation_stage.tcl,$(1)/$$stage.log); then \
	        tail -n 5 $(1)/$$stage.log; echo "correlation: $$stage failed, see $(1)/$$stage.log"; exit 1; \
	    fi; \
	done
	@python3 checks/correlation.py $(1) $(STAGE_MARGINS) > $(1)/result.log 2>&1; status=$$?; \
	grep -v "^FAIL:" $(1)/result.log; grep "^FAIL:" $(1)/result.log | head -n 10; exit $$status
endef

correlation: $(call stage_db,final)
	$(call correlate,$(CORRELATION_DIR),)

# The bad case raises every fitted wire value by half, and then judges the stages against margins far below
# what they achieve; the check must fail with each expected finding.
correlation-bad: $(call stage_db,final)
	@if $(MAKE) --no-print-directory correlation-bad-run > /dev/null 2>&1; then \
	    echo "correlation check passed the bad case"; exit 1; \
	fi
	@status=0; while read -r expected; do \
	    if grep -qF -- "$$expected" $(CORRELATION_DIR)_bad/result.log; then echo "detected: $$expected"; \
	    else echo "missed: $$expected"; status=1; fi; \
	done < tests/cases/correlation_bad/expected.txt; \
	python3 checks/correlation.py $(CORRELATION_DIR)_bad tests/cases/correlation_bad/stage_margins_tight.tcl \
	    > $(CORRELATION_DIR)_bad/tight.log 2>&1 && { echo "correlation check passed the tight margins"; status=1; }; \
	while read -r expected; do \
	    if grep -qF -- "$$expected" $(CORRELATION_DIR)_bad/tight.log; then echo "detected: $$expected"; \
	    else echo "missed: $$expected"; status=1; fi; \
	done < tests/cases/correlation_bad/expected_stages.txt; exit $$status

.PHONY: correlation-bad-run
correlation-bad-run:
	$(call correlate,$(CORRELATION_DIR)_bad,tests/cases/correlation_bad/scale_rc.tcl)
