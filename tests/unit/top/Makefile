# Top unit bench: make -C tests/unit/top [BUILD=dir] [SEEDS="1 2"]
ROOT  := $(abspath ../../..)
BUILD ?= $(ROOT)/build/unit_top
SEEDS ?= 1 2 3
TESTS ?= registers table busy apb_reset core_reset short_reset first_cycle status

SOURCES := \
	$(ROOT)/tb/cells/ICGx1_ASAP7_75t_L.sv \
	$(ROOT)/rtl/common/mce_sync.sv \
	$(ROOT)/rtl/common/mce_reset_sync.sv \
	$(ROOT)/rtl/common/mce_reset_retime.sv \
	$(ROOT)/rtl/common/mce_clock_gate.sv \
	$(wildcard $(ROOT)/rtl/top/*.sv) \
	top_unit_pkg.sv \
	stub/mce_slice.sv \
	stub/mce_combiner.sv \
	top_unit_tb.sv

.PHONY: run build
run: build
	@set -e; for t in $(TESTS); do for s in $(SEEDS); do \
	  $(BUILD)/obj/Vtop_unit_tb +verilator+quiet +test=$$t +seed=$$s > $(BUILD)/$$t.$$s.log; \
	  ! grep -q "BENCH FAIL" $(BUILD)/$$t.$$s.log && grep -q "^BENCH PASS" $(BUILD)/$$t.$$s.log || { echo "FAIL $$t seed $$s"; tail -n 20 $(BUILD)/$$t.$$s.log; exit 1; }; \
	  echo "pass $$t seed $$s"; done; done

build: $(BUILD)/obj/Vtop_unit_tb

$(BUILD)/obj/Vtop_unit_tb: $(SOURCES)
	mkdir -p $(BUILD)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/100fs --top-module top_unit_tb \
	  -Mdir $(BUILD)/obj $(SOURCES) > $(BUILD)/build.log 2>&1 || { tail -n 40 $(BUILD)/build.log; exit 1; }
