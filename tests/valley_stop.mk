# Valley search stop test (tests/valley_stop_tb.sv) on the 1.2 sources and the speed grade's, and its bad case

VALLEY_STOP_DIR := $(BUILD)/valley_stop
VALLEY_STOP_SEED ?= 1

# This file may be read before the Makefile's first target, so the default goal is kept as it was.
valley_stop_default_goal := $(.DEFAULT_GOAL)

.PHONY: valley-stop-test valley-stop-test-bad

# $(call valley_stop_sim,NAME,RTL_DIR,LOG): the bench on every source in RTL_DIR, with the macro models
valley_stop_sim = mkdir -p $(VALLEY_STOP_DIR)/$(1) && \
    { echo tests/valley_stop_tb.sv; LC_ALL=C ls $(2)/*.sv; LC_ALL=C ls tb/models/*.v; } > $(VALLEY_STOP_DIR)/$(1)/files.f && \
    timeout 120 $(call simulate,$(VALLEY_STOP_DIR)/$(1)/files.f,valley_stop_tb,$(VALLEY_STOP_SEED),$(3))

# Both sources run, and each must end on its PASS line.
valley-stop-test: $(R12_SRC)/design.json $(FAST_SRC)/design.json
	@echo "[valley-stop-test] running"
	@status=0; set -- eco12 $(R12_SRC)/rtl fast $(FAST_SRC)/rtl; \
	while [ $$# -gt 0 ]; do \
	    name=$$1; sources=$$2; shift 2; log=$(VALLEY_STOP_DIR)/$$name/sim.log; \
	    $(call valley_stop_sim,$$name,$$sources,$$log); result=$$?; \
	    grep -h '^valley_stop: [a-z ]*, .*\(PASS\|FAIL\)$$' $$log | sed "s/^/$$name: /"; \
	    if [ $$result -eq 0 ] && grep -q '^valley_stop: PASS$$' $$log; then \
	        echo "[valley-stop-test] $$name passed"; \
	    else \
	        echo "[valley-stop-test] $$name failed (exit $$result), see $$log"; status=1; \
	    fi; \
	done; exit $$status

# Each bad copy of the 1.2 sources must fail the bench on its own busy check, not on anything else:
# valley_busy tied to 0, and valley_busy falling with valley_enable before the search has stopped.
VALLEY_STOP_BAD_CASES := busy_stuck:busy-low-while-valley_enable-is-set busy_early:busy-low-before-the-search-stopped

valley-stop-test-bad: $(R12_SRC)/design.json
	@echo "[valley-stop-test-bad] running"
	@for entry in $(VALLEY_STOP_BAD_CASES); do \
	    name=$${entry%%:*}; message=$$(echo $${entry#*:} | tr '-' ' '); dir=$(VALLEY_STOP_DIR)/bad_$$name; \
	    rm -rf $$dir && mkdir -p $$dir && cp -r $(R12_SRC)/rtl $$dir/ || exit 1; \
	    patch -s -p1 --no-backup-if-mismatch -d $$dir < tests/cases/valley_stop_bad/$$name.patch || exit 1; \
	    log=$$dir/sim.log; \
	    $(call valley_stop_sim,bad_$$name,$$dir/rtl,$$log); result=$$?; \
	    grep -h '^valley_stop: busy, ' $$log | sed "s/^/$$name: /"; \
	    if [ $$result -eq 0 ]; then echo "missed: the bench passed with $$name"; exit 1; fi; \
	    if ! grep -q "^valley_stop: $$message" $$log; then \
	        echo "missed: the bench failed (exit $$result) on $$name without the busy check, see $$log"; exit 1; \
	    fi; \
	    echo "detected: $$(grep -m 1 "^valley_stop: $$message" $$log)"; \
	done

.DEFAULT_GOAL := $(valley_stop_default_goal)
