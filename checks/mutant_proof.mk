# Proof that the weight-store survivor of the mutant check changes no output, and its bad case

MUTANT_PROOF_DIR := $(BUILD)/mutant_proof

# This file may be read before the Makefile's first target, so the default goal is kept as it was.
mutant_proof_default_goal := $(.DEFAULT_GOAL)

.PHONY: mutant-proof mutant-proof-bad

# Each line of $(1)/expected.txt must be in the log $(2).
define mutant_proof_expect
	status=0; while read -r expected; do \
	    if grep -qF -- "$$expected" $(2); then echo "detected: $$expected"; \
	    else echo "missed: $$expected"; status=1; fi; \
	done < $(1)/expected.txt; exit $$status
endef

# The survivor must be proved equivalent.
mutant-proof:
	@echo "[mutant-proof] running"
	@mkdir -p $(MUTANT_PROOF_DIR)
	@python3 checks/mutant_proof.py tests/cases/mutant_proof/mutation.sed $(MUTANT_PROOF_DIR)/survivor \
	    > $(MUTANT_PROOF_DIR)/survivor.log 2>&1; status=$$?; cat $(MUTANT_PROOF_DIR)/survivor.log; \
	if [ $$status -ne 0 ]; then echo "[mutant-proof] failed (exit $$status)"; exit 1; fi; \
	$(call mutant_proof_expect,tests/cases/mutant_proof,$(MUTANT_PROOF_DIR)/survivor.log)

# The bad case must end with a counterexample: a proof or no verdict fails the target.
mutant-proof-bad:
	@echo "[mutant-proof-bad] running"
	@mkdir -p $(MUTANT_PROOF_DIR)
	@python3 checks/mutant_proof.py tests/cases/mutant_proof_bad/mutation.sed $(MUTANT_PROOF_DIR)/bad \
	    > $(MUTANT_PROOF_DIR)/bad.log 2>&1; status=$$?; cat $(MUTANT_PROOF_DIR)/bad.log; \
	if [ $$status -eq 0 ]; then echo "missed: the bad case was proved equivalent"; exit 1; fi; \
	if [ $$status -ne 1 ]; then echo "missed: no counterexample (exit $$status)"; exit 1; fi; \
	$(call mutant_proof_expect,tests/cases/mutant_proof_bad,$(MUTANT_PROOF_DIR)/bad.log)

.DEFAULT_GOAL := $(mutant_proof_default_goal)
