# Tool commands of release 1.5's register gating trial (fast_lp/fast_lp.mk), apart from tools.mk so
# that no input of the released layouts changes

GATING_SYNTH_SCRIPT := tools/synth_gating.tcl
GATING_TOOL_FILES := tools/gating_trial.mk $(GATING_SYNTH_SCRIPT)

# $(call simulate_zero_start,FILELIST,TOP,SEED,LOG): as simulate, with every register starting at 0, for
# activity counts on a bench whose memory models hold X until written
simulate_zero_start = $(SIM_TOOL) sim -f $(1) --top $(2) --seed $(3) --x-initial 0 > $(4) 2>&1
