# Proof that LAST_TOTALS follows every completed image at any IMAGE_COUNT, and its bad case

LAST_TOTALS_PROOF_DIR := $(BUILD)/last_totals_proof
LAST_TOTALS_RTL ?= $(BUILD)/eco12/src/rtl

# This file may be read before the Makefile's first target, so the default goal is kept as it was.
last_totals_proof_default_goal := $(.DEFAULT_GOAL)

.PHONY: last-totals-proof last-totals-proof-bad

# Each line of $(1)/expected.txt must be in the log $(2).
define last_totals_proof_expect
	status=0; while read -r expected; do \
	    if grep -qF -- "$$expected" $(2); then echo "detected: $$expected"; \
	    else echo "missed: $$expected"; status=1; fi; \
	done < $(1)/expected.txt; exit $$status
endef

# The register file as built must be proved.
last-totals-proof: $(if $(filter $(BUILD)/eco12/src/rtl,$(LAST_TOTALS_RTL)),$(R12_SRC)/design.json)
	@echo "[last-totals-proof] running on $(LAST_TOTALS_RTL)"
	@mkdir -p $(LAST_TOTALS_PROOF_DIR)
	@python3 checks/last_totals_proof.py $(LAST_TOTALS_RTL) $(LAST_TOTALS_PROOF_DIR)/good \
	    > $(LAST_TOTALS_PROOF_DIR)/good.log 2>&1; status=$$?; cat $(LAST_TOTALS_PROOF_DIR)/good.log; \
	if [ $$status -ne 0 ]; then echo "[last-totals-proof] failed (exit $$status)"; exit 1; fi; \
	$(call last_totals_proof_expect,tests/cases/last_totals_proof,$(LAST_TOTALS_PROOF_DIR)/good.log)

# The bad case must end with a counterexample: a proof or no verdict fails the target.
last-totals-proof-bad: $(if $(filter $(BUILD)/eco12/src/rtl,$(LAST_TOTALS_RTL)),$(R12_SRC)/design.json)
	@echo "[last-totals-proof-bad] running on $(LAST_TOTALS_RTL)"
	@mkdir -p $(LAST_TOTALS_PROOF_DIR)
	@python3 checks/last_totals_proof.py --mutation tests/cases/last_totals_proof_bad/mutation.sed \
	    $(LAST_TOTALS_RTL) $(LAST_TOTALS_PROOF_DIR)/bad > $(LAST_TOTALS_PROOF_DIR)/bad.log 2>&1; status=$$?; \
	cat $(LAST_TOTALS_PROOF_DIR)/bad.log; \
	if [ $$status -eq 0 ]; then echo "missed: the bad case was proved"; exit 1; fi; \
	if [ $$status -ne 1 ]; then echo "missed: no counterexample (exit $$status)"; exit 1; fi; \
	$(call last_totals_proof_expect,tests/cases/last_totals_proof_bad,$(LAST_TOTALS_PROOF_DIR)/bad.log)

.DEFAULT_GOAL := $(last_totals_proof_default_goal)
