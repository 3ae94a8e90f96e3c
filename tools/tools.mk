# Synthesis and layout tools
# Everything that names the synthesis or layout tool lives here; the Makefile calls these.

SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
PNR_THREADS ?= 8

SYNTH_SCRIPT := tools/synth.tcl
TOOL_FILES := tools/tools.mk $(SYNTH_SCRIPT)

# $(call synthesize,LOG)
synthesize = $(SYNTH_TOOL) $(SYNTH_SCRIPT) > $(1) 2>&1

# $(call layout,SCRIPT,LOG): one stage script, pinned to PNR_THREADS threads
layout = $(PNR_TOOL) -threads $(PNR_THREADS) -no_splash -exit $(1) > $(2) 2>&1

TOOL_VERSIONS = $(SYNTH_TOOL) --version; $(PNR_TOOL) -version; $(SIM_TOOL) --version

SIM_TOOL := poppy

# $(call simulate_netlist,FILELIST,TOP,LOG): a gate-level netlist with the kit's cell models, timing checks
# off; exits non-zero on $error or $fatal
simulate_netlist = $(SIM_TOOL) sim -f $(1) --top $(2) -nospecify > $(3) 2>&1

# $(call simulate,FILELIST,TOP,SEED,LOG): an RTL bench in four states; exits non-zero on $error or $fatal
simulate = $(SIM_TOOL) sim -f $(1) --top $(2) --seed $(3) > $(4) 2>&1

# Options of the tree builder's own for flow/clock_tree.tcl: no skew on purpose, so that timing repair
# keeps the tree, and no tree held back to spare hold buffers.
export CLOCK_TREE_OPTIONS := -max_skew 0 -no_tree_balance

# Option of the layout tool's own for the hold repair of the stages that ::timing(hold_padding_off)
# lists: endpoints that meet the hold margin get no padding.
export HOLD_REPAIR_MISSED_ONLY := -hold_missed_only
