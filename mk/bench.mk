# Top-level testbench of mce_top: Verilator build and every run that
# designs/mce_top.json lists, in build/h_tb/. Each run gets +period_ns last,
# as the sign-off adds it.

BENCH_DIR := build/h_tb
BENCH_JSON := designs/mce_top.json
BENCH_JOBS ?= 4
BENCH_PERIOD_NS := 0.943
VERILATOR ?= verilator

# The partition links inside the engine are checked by name, which the
# sign-off's own build of the bench leaves out
BENCH_DEFINES ?= +define+MCE_LINK_MONITOR
BENCH_MAKEFILE := $(lastword $(MAKEFILE_LIST))

bench_json = $(shell python3 -c "import json; d = json.load(open('$(BENCH_JSON)')); print($(1))")
BENCH_TOP = $(call bench_json,d['bench']['top'])
BENCH_FILES = $(call bench_json,' '.join(d['files'] + d['bench']['files']))
BENCH_BINARY = $(BENCH_DIR)/obj/V$(BENCH_TOP)

.PHONY: bench bench-build bench-run

bench-build: $(BENCH_BINARY)

$(BENCH_BINARY): $(BENCH_JSON) $(BENCH_FILES) $(BENCH_MAKEFILE)
	@mkdir -p $(BENCH_DIR)/logs
	@echo "verilator: building $(BENCH_BINARY)"
	@$(VERILATOR) --binary --timing -Wno-fatal -j $(BENCH_JOBS) --timescale 1ns/1ps $(BENCH_DEFINES) \
	  --top-module $(BENCH_TOP) -Mdir $(BENCH_DIR)/obj $(BENCH_FILES) > $(BENCH_DIR)/logs/build.log 2>&1 \
	  || { grep -m 20 "%Error" $(BENCH_DIR)/logs/build.log; exit 1; }

# Every run, BENCH_JOBS at a time; a summary line each, then the figures
bench: $(BENCH_BINARY)
	@rm -f $(BENCH_DIR)/logs/*.run
	@python3 -c "import json; print('\n'.join(json.load(open('$(BENCH_JSON)'))['bench']['plusargs']))" | \
	  xargs -d '\n' -P $(BENCH_JOBS) -I ARGS sh -c ' \
	    name=$$(echo "ARGS" | sed "s/^+//; s/ +/,/g"); \
	    start=$$(date +%s.%N); \
	    $(BENCH_BINARY) ARGS +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/logs/$$name.log 2>&1; \
	    end=$$(date +%s.%N); \
	    verdict=$$(grep -q "BENCH FAIL" $(BENCH_DIR)/logs/$$name.log && echo FAIL || \
	      (grep -q "^BENCH PASS" $(BENCH_DIR)/logs/$$name.log && echo PASS || echo FAIL)); \
	    printf "%-34s %s %6.2f s  %s\n" "$$name" "$$verdict" $$(echo "$$end - $$start" | bc) \
	      "$$(grep "^FIGURE" $(BENCH_DIR)/logs/$$name.log | cut -d" " -f2- | tr "\n" " ")" \
	      > $(BENCH_DIR)/logs/$$name.run'
	@cat $(BENCH_DIR)/logs/*.run
	@! grep -q " FAIL " $(BENCH_DIR)/logs/*.run

# One run: make bench-run ARGS="+test=errors +seed=4"
bench-run: $(BENCH_BINARY)
	$(BENCH_BINARY) $(ARGS) +period_ns=$(BENCH_PERIOD_NS)
