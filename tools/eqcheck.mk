# Equivalence and four-state checks
# Everything that names the equivalence checker or the simulator lives here and in the scripts it calls.

EQ_DIR := $(BUILD)/eqcheck
EQ_THREADS ?= 8
EQ_BUDGET_S ?= 1800
XCHECK_DIR := $(BUILD)/xcheck
STITCH_DB := $(FLOW_DIR)/stitch/$(DESIGN_TOP).odb
export EQ_THREADS EQ_BUDGET_S

# This file is read before the Makefile's first target, so the default goal is kept as it was.
eqcheck_default_goal := $(.DEFAULT_GOAL)

.PHONY: eqcheck eqcheck-bad xcheck xcheck-bad

# Stitched netlist of the gpl target against the RTL
eqcheck: $(STITCH_DB)
	@echo "[eqcheck] running"
	@tools/eqcheck.sh $(EQ_DIR)/stitch $(STITCH_DB)

# The bad case must end as a difference, at each expected point.
eqcheck-bad: $(STITCH_DB)
	@echo "[eqcheck-bad] running"
	@tools/eqcheck.sh $(EQ_DIR)/bad $(STITCH_DB) tests/cases/equivalence_bad/invert_gate.tcl; status=$$?; \
	if [ $$status -ne 1 ]; then echo "missed: exit $$status, not a difference"; exit 1; fi; \
	status=0; while read -r expected; do \
	    if grep -qxF -- "$$expected" $(EQ_DIR)/bad/differences.txt; then echo "detected: $$expected"; \
	    else echo "missed: $$expected"; status=1; fi; \
	done < tests/cases/equivalence_bad/expected.txt; exit $$status

# Four-state simulation of the RTL through the minimum resets
xcheck:
	@echo "[xcheck] running"
	@tools/xcheck.sh $(XCHECK_DIR)/xcheck.log

# The bad case must fail, with each expected message in the log.
xcheck-bad:
	@echo "[xcheck-bad] running"
	@if tools/xcheck.sh $(XCHECK_DIR)/xcheck_bad.log $$(grep -v '^#' tests/cases/xcheck_bad/plusargs.txt); then \
	    echo "missed: the bad case passed"; exit 1; \
	fi; status=0; \
	while read -r expected; do \
	    if grep -qF -- "$$expected" $(XCHECK_DIR)/xcheck_bad.log; then echo "detected: $$expected"; \
	    else echo "missed: $$expected"; status=1; fi; \
	done < tests/cases/xcheck_bad/expected.txt; exit $$status

.DEFAULT_GOAL := $(eqcheck_default_goal)
