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

TOOL_VERSIONS = $(SYNTH_TOOL) --version; $(PNR_TOOL) -version
