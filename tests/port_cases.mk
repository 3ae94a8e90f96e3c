# Port cases at chip level (tests/port_cases_tb.sv) on release 1.6's sources, and on the RTL before the mend as its bad case

PORT_CASES_DIR := $(BUILD)/port_cases
PORT_CASES_SEED ?= 1
PORT_CASES_NAMES := core_reset ahb_reset image_bursts

# RTL folder of port-cases-test, to try another copy (make port-cases-test PORT_CASES_RTL=DIR)
PORT_CASES_RTL ?= $(BLP_SRC)/rtl

# This file may be read before the Makefile's first target, so the default goal is kept as it was.
port_cases_default_goal := $(.DEFAULT_GOAL)

.PHONY: port-cases-test port-cases-test-bad

# $(call port_cases_sim,NAME,RTL_DIR,LOG): the bench on every source in RTL_DIR, with the macro models
port_cases_sim = rm -rf $(PORT_CASES_DIR)/$(1) && mkdir -p $(PORT_CASES_DIR)/$(1) && \
    { echo tests/port_cases_tb.sv; LC_ALL=C ls $(2)/*.sv; LC_ALL=C ls tb/models/*.v; } > $(PORT_CASES_DIR)/$(1)/files.f && \
    timeout 600 $(call simulate,$(PORT_CASES_DIR)/$(1)/files.f,port_cases_tb,$(PORT_CASES_SEED),$(3))

# $(call port_cases_lines,LOG): the result line of each case
port_cases_lines = grep -h -E '^port_cases: [a-z_]+, .*, (PASS|FAIL)$$' $(1) 2>/dev/null

# The bench must exit 0 and end on its PASS line.
port-cases-test: $(BLP_SRC)/design.json
	@echo "[port-cases-test] running on $(PORT_CASES_RTL)"
	@log=$(PORT_CASES_DIR)/test/sim.log; start=$$(date +%s); \
	$(call port_cases_sim,test,$(PORT_CASES_RTL),$$log); result=$$?; \
	$(call port_cases_lines,$$log); \
	echo "[port-cases-test] simulation took $$(( $$(date +%s) - start )) s"; \
	if [ $$result -eq 0 ] && [ "$$(tail -n 1 $$log 2>/dev/null)" = "port_cases: PASS" ]; then \
	    echo "[port-cases-test] passed"; \
	else \
	    echo "[port-cases-test] failed (exit $$result), see $$log"; exit 1; \
	fi

# The RTL before the mend must fail each case on its own check, and the run must reach its end.
port-cases-test-bad: $(LP_SRC)/design.json
	@echo "[port-cases-test-bad] running on $(LP_SRC)/rtl"
	@log=$(PORT_CASES_DIR)/bad/sim.log; start=$$(date +%s); \
	$(call port_cases_sim,bad,$(LP_SRC)/rtl,$$log); result=$$?; \
	$(call port_cases_lines,$$log); \
	echo "[port-cases-test-bad] simulation took $$(( $$(date +%s) - start )) s"; \
	if [ $$result -eq 0 ] || grep -q '^port_cases: PASS$$' $$log; then \
	    echo "missed: the bench passed on the RTL before the mend"; exit 1; \
	fi; \
	if [ "$$(tail -n 1 $$log 2>/dev/null)" != "port_cases: FAIL" ]; then \
	    echo "missed: the bench did not reach its end (exit $$result), see $$log"; exit 1; \
	fi; \
	status=0; \
	for name in $(PORT_CASES_NAMES); do \
	    if grep -q "^port_cases: $$name, .*, FAIL$$" $$log; then \
	        echo "detected: $$name"; \
	    else \
	        echo "missed: $$name did not fail, see $$log"; status=1; \
	    fi; \
	done; exit $$status

.DEFAULT_GOAL := $(port_cases_default_goal)
