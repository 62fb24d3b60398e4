# Unit testbench of the slice's completion side: make -C tests/unit/slice_track [SEED=n]
ROOT := ../../..
BUILD ?= $(ROOT)/build/h_strk/sim
SEED ?= 1
THREADS ?= 4

RTL := $(ROOT)/rtl/common/mce_pkg.sv $(ROOT)/rtl/common/mce_clock_gate.sv $(ROOT)/tb/cells/ICGx1_ASAP7_75t_L.sv \
       $(addprefix $(ROOT)/rtl/slice/mce_slice_,count.sv alloc.sv entry_queue.sv result_queue.sv rsp.sv track.sv)

.PHONY: run clean
run: $(BUILD)/Vtb_slice_track
	$(BUILD)/Vtb_slice_track +seed=$(SEED) +verilator+seed+$(SEED)

$(BUILD)/Vtb_slice_track: $(RTL) tb_slice_track.sv
	mkdir -p $(BUILD)
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style --top-module tb_slice_track \
	  -Mdir $(BUILD) $(RTL) tb_slice_track.sv

clean:
	rm -rf $(BUILD)
