# Power of a sign-off run by unit, and SRAM duty on the bench's workload run (tests/sram_duty_monitor.sv)

SRAM_DUTY_DIR := $(BUILD)/sram_duty
SRAM_DUTY_SEED ?= 1
# The sign-off run to read: make signoff's run of the speed grade unless POWER_RUN names another
POWER_RUN ?= $(BUILD)/signoff_fast
POWER_CONFIG ?= signoff/himalia_scl_fast.toml
SRAM_DUTY_COMPARE ?= $(POWER_RUN)
POWER_BAD := tests/cases/power_breakdown_bad

# This file may be read before the Makefile's first target, so the default goal is kept as it was.
sram_duty_default_goal := $(.DEFAULT_GOAL)

.PHONY: power-breakdown power-breakdown-bad sram-duty fast-lp-sram-duty sram-duty-bad

power-breakdown:
	@mkdir -p $(SRAM_DUTY_DIR)
	python3 checks/power_breakdown.py $(POWER_RUN) --config $(POWER_CONFIG) --tsv $(SRAM_DUTY_DIR)/power_breakdown.tsv

# $(call power_bad_cases,MODE,COMMAND): COMMAND must fail on each bad case of MODE with its expected message
power_bad_cases = status=0; grep '^$(1) ' $(POWER_BAD)/expected.txt > $(SRAM_DUTY_DIR)/bad/$(1).txt; \
    while read -r mode name expected; do \
        log=$(SRAM_DUTY_DIR)/bad/$(1)/$$name.out; \
        if $(2) > $$log 2>&1; then echo "missed: $$name passed"; status=1; \
        elif grep -qF -- "$$expected" $$log; then echo "detected: $$name ($$expected)"; \
        else echo "missed: $$name failed otherwise, see $$log"; status=1; fi; \
    done < $(SRAM_DUTY_DIR)/bad/$(1).txt; exit $$status

power-breakdown-bad:
	@rm -rf $(SRAM_DUTY_DIR)/bad/table* && mkdir -p $(SRAM_DUTY_DIR)/bad/table
	@python3 $(POWER_BAD)/make_cases.py table $(POWER_RUN) $(SRAM_DUTY_DIR)/bad/table
	@$(call power_bad_cases,table,python3 checks/power_breakdown.py $(SRAM_DUTY_DIR)/bad/table/$$name --config $(POWER_CONFIG))

# $(call sram_duty_files,DESIGN_JSON): the bench's file list, with the sources, defines and clk_core period
sram_duty_files = python3 -c 'import json, shlex, sys; d = json.load(open(sys.argv[1])); b = d["bench"]; \
    print("\n".join(shlex.quote(x) for x in d["files"] + b["files"] + ["+incdir+" + i for i in b["inc"]] \
    + ["+define+" + x for x in b["defines"]] + ["+period_ns=%s" % c["period_ns"] for c in d["clocks"] if c["port"] == "clk_core"]))' $(1)

# $(call sram_duty_run,NAME,SRC): the workload run of SRC's bench on SRC's sources, with the monitors bound in
define sram_duty_run
	@echo "[sram-duty] $(1): workload run on $(2)"
	@rm -rf $(SRAM_DUTY_DIR)/$(1) && mkdir -p $(SRAM_DUTY_DIR)/$(1)
	@{ $(call sram_duty_files,$(2)/design.json) && echo tests/sram_duty_monitor.sv && echo +test=workload; } \
	    > $(SRAM_DUTY_DIR)/$(1)/files.f
	@start=$$(date +%s); \
	if timeout 600 $(call simulate,$(SRAM_DUTY_DIR)/$(1)/files.f,himalia_scl_tb,$(SRAM_DUTY_SEED),$(SRAM_DUTY_DIR)/$(1)/sim.log); then \
	    echo "[sram-duty] $(1): run done in $$(( $$(date +%s) - start )) s"; \
	else \
	    tail -n 20 $(SRAM_DUTY_DIR)/$(1)/sim.log; echo "[sram-duty] $(1): the run failed, see $(SRAM_DUTY_DIR)/$(1)/sim.log"; exit 1; \
	fi
	@python3 checks/power_breakdown.py --sram-duty $(SRAM_DUTY_DIR)/$(1)/sim.log --compare $(SRAM_DUTY_COMPARE) \
	    --config $(POWER_CONFIG) > $(SRAM_DUTY_DIR)/$(1)/sram_duty.txt 2>&1; \
	status=$$?; cat $(SRAM_DUTY_DIR)/$(1)/sram_duty.txt; exit $$status
endef

sram-duty: $(FAST_SRC)/design.json
	$(call sram_duty_run,fast,$(FAST_SRC))

fast-lp-sram-duty: $(LP_SRC)/design.json
	$(call sram_duty_run,fast_lp,$(LP_SRC))

# Bad copies of the last release 1.4 log must each fail the duty check.
sram-duty-bad:
	@test -f $(SRAM_DUTY_DIR)/fast/sim.log || { echo "no $(SRAM_DUTY_DIR)/fast/sim.log, run make sram-duty first"; exit 1; }
	@rm -rf $(SRAM_DUTY_DIR)/bad/duty* && mkdir -p $(SRAM_DUTY_DIR)/bad/duty
	@python3 $(POWER_BAD)/make_cases.py duty $(SRAM_DUTY_DIR)/fast/sim.log $(SRAM_DUTY_DIR)/bad/duty
	@$(call power_bad_cases,duty,python3 checks/power_breakdown.py --sram-duty $(SRAM_DUTY_DIR)/bad/duty/$$name.log)

.DEFAULT_GOAL := $(sram_duty_default_goal)
