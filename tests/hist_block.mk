# Histogram same-site block test (tests/hist_block_tb.sv) on the RTL and the speed grade's sources, and its bad case

HIST_BLOCK_DIR := $(BUILD)/hist_block
HIST_BLOCK_SEED ?= 1
HIST_BLOCK_BAD := tests/cases/hist_block_bad/no_block.patch

# This file may be read before the Makefile's first target, so the default goal is kept as it was.
hist_block_default_goal := $(.DEFAULT_GOAL)

.PHONY: hist-block-test hist-block-test-bad

# $(call hist_block_sim,NAME,RTL_DIR,LOG): the bench on every source in RTL_DIR, with the macro models
hist_block_sim = mkdir -p $(HIST_BLOCK_DIR)/$(1) && \
    { echo tests/hist_block_tb.sv; LC_ALL=C ls $(2)/*.sv; LC_ALL=C ls tb/models/*.v; } > $(HIST_BLOCK_DIR)/$(1)/files.f && \
    timeout 120 $(call simulate,$(HIST_BLOCK_DIR)/$(1)/files.f,hist_block_tb,$(HIST_BLOCK_SEED),$(3))

# Both sources run, and each must end on its PASS line.
hist-block-test: $(FAST_SRC)/design.json
	@echo "[hist-block-test] running"
	@status=0; set -- rtl rtl fast $(FAST_SRC)/rtl; \
	while [ $$# -gt 0 ]; do \
	    name=$$1; sources=$$2; shift 2; log=$(HIST_BLOCK_DIR)/$$name/sim.log; \
	    $(call hist_block_sim,$$name,$$sources,$$log); result=$$?; \
	    echo "$$name: $$(grep -h '^hist_block: .* compared' $$log)"; \
	    if [ $$result -eq 0 ] && grep -q '^hist_block: .* compared.*, PASS$$' $$log; then \
	        echo "[hist-block-test] $$name passed"; \
	    else \
	        echo "[hist-block-test] $$name failed (exit $$result), see $$log"; status=1; \
	    fi; \
	done; exit $$status

# The RTL with the block tied off must fail the bench on a read-back mismatch, not on anything else.
hist-block-test-bad:
	@echo "[hist-block-test-bad] running"
	@rm -rf $(HIST_BLOCK_DIR)/bad && mkdir -p $(HIST_BLOCK_DIR)/bad && cp -r rtl $(HIST_BLOCK_DIR)/bad/
	@patch -s -p1 --no-backup-if-mismatch -d $(HIST_BLOCK_DIR)/bad < $(HIST_BLOCK_BAD)
	@log=$(HIST_BLOCK_DIR)/bad/sim.log; \
	$(call hist_block_sim,bad,$(HIST_BLOCK_DIR)/bad/rtl,$$log); result=$$?; \
	echo "bad: $$(grep -h '^hist_block: .* compared' $$log)"; \
	if [ $$result -eq 0 ]; then echo "missed: the bench passed without the block"; exit 1; fi; \
	if ! grep -q '^hist_block: mismatch ' $$log; then \
	    echo "missed: the bench failed (exit $$result) with no mismatch, see $$log"; exit 1; \
	fi; \
	echo "detected: $$(grep -m 1 '^hist_block: mismatch ' $$log)"

.DEFAULT_GOAL := $(hist_block_default_goal)
