# Combiner unit benches: make -C tests/unit/combiner [sim | adder | timing | synth]
REPO := $(abspath ../../..)
BUILD ?= $(REPO)/build/unit/combiner
THREADS ?= 4
SEEDS ?= 1 2 3
HERE := $(REPO)/tests/unit/combiner

RTL := $(REPO)/rtl/common/mce_pkg.sv $(REPO)/rtl/common/mce_clock_gate.sv \
  $(REPO)/rtl/common/mce_reset_retime.sv $(wildcard $(REPO)/rtl/combiner/*.sv)
SIM_MODELS := $(REPO)/tb/cells/ICGx1_ASAP7_75t_L.sv $(REPO)/rtl/macros/fakeregfile_128x64.sv
ADDER_RTL := $(REPO)/rtl/combiner/mce_bf16_align.sv $(REPO)/rtl/combiner/mce_bf16_adder.sv
VERILATOR := verilator --binary --timing --timescale 1ns/1ps -j $(THREADS) -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL \
  -Wno-UNUSEDPARAM -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC

.PHONY: all sim sim16 sim8 adder timing synth clean
all: adder sim timing

sim: sim16 sim8

# Whole combiner, for each lane count and seed
sim16 sim8: sim%:
	mkdir -p $(BUILD)/lanes$*
	$(VERILATOR) -GLANES=$* --top-module tb_mce_combiner -Mdir $(BUILD)/lanes$*/obj \
	  $(RTL) $(SIM_MODELS) $(HERE)/combiner_reference_pkg.sv $(HERE)/tb_mce_combiner.sv > $(BUILD)/lanes$*/build.log
	for seed in $(SEEDS); do \
	  $(BUILD)/lanes$*/obj/Vtb_mce_combiner +seed=$$seed > $(BUILD)/lanes$*/seed$$seed.log; \
	  grep -q "^PASS" $(BUILD)/lanes$*/seed$$seed.log || { cat $(BUILD)/lanes$*/seed$$seed.log; exit 1; }; \
	  grep -E "^PASS|accepted" $(BUILD)/lanes$*/seed$$seed.log; \
	done

# Lane adder alone against the reference and the model's vectors; SWEEP=1 adds every
# first operand against exponent gaps -1 to 12
SWEEP ?= 0
adder:
	mkdir -p $(BUILD)/adder
	$(VERILATOR) --top-module tb_bf16_adder -Mdir $(BUILD)/adder/obj \
	  $(HERE)/combiner_reference_pkg.sv $(ADDER_RTL) $(HERE)/tb_bf16_adder.sv > $(BUILD)/adder/build.log
	$(BUILD)/adder/obj/Vtb_bf16_adder +sweep=$(SWEEP) +vectors=$(REPO)/tests/cases/bf16_add_vectors.txt | tee $(BUILD)/adder/run.log | grep -E "adder:|ERROR"
	grep -q "^PASS" $(BUILD)/adder/run.log

# Sum loop of one lane between registers, synthesized and timed at SS
timing:
	mkdir -p $(BUILD)/loop
	TOP=adder_loop_timing OUT_DIR=$(BUILD)/loop RTL_FILES="$(ADDER_RTL) $(HERE)/adder_loop_timing.sv" \
	  yosys -q -l $(BUILD)/loop/yosys.log -c $(HERE)/quick_synth.tcl
	TOP=adder_loop_timing OUT_DIR=$(BUILD)/loop sta -no_init -exit $(HERE)/quick_sta.tcl > $(BUILD)/loop/sta.log
	grep -E "^ +[0-9]+ .* cells$$" $(BUILD)/loop/stat.txt
	grep -E "data arrival time|worst slack" $(BUILD)/loop/sta.log | head -n 2

# Whole combiner at its default of 8 lanes, or LANES=16, for its cell count and
# register-to-register slack
synth:
	mkdir -p $(BUILD)/synth
	TOP=mce_combiner OUT_DIR=$(BUILD)/synth RTL_FILES="$(RTL)" $(if $(LANES),LANES=$(LANES)) \
	  yosys -q -l $(BUILD)/synth/yosys.log -c $(HERE)/quick_synth.tcl
	grep -E "cells$$|DFF|ICG|fakeregfile" $(BUILD)/synth/stat.txt
	TOP=mce_combiner OUT_DIR=$(BUILD)/synth sta -no_init -exit $(HERE)/quick_sta.tcl > $(BUILD)/synth/sta.log
	grep -E "worst slack" $(BUILD)/synth/sta.log

clean:
	rm -rf $(BUILD)
