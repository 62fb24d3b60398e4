# Unit testbench of the slice's completion side: make -C tests/unit/slice_track [SEED=n] [LINK_BEATS=1|2]
ROOT := ../../..
BUILD ?= $(ROOT)/build/h_strk/sim
SEED ?= 1
THREADS ?= 4
LINK_BEATS ?= 2

RTL := $(ROOT)/rtl/common/mce_pkg.sv $(ROOT)/rtl/common/mce_clock_gate.sv $(ROOT)/tb/cells/ICGx1_ASAP7_75t_L.sv \
       $(addprefix $(ROOT)/rtl/slice/mce_slice_,count.sv alloc.sv entry_queue.sv result_queue.sv rsp.sv track.sv)
BIN := $(BUILD)/beats$(LINK_BEATS)/Vtb_slice_track

.PHONY: run clean
run: $(BIN)
	$(BIN) +seed=$(SEED) +verilator+seed+$(SEED)

$(BIN): $(RTL) tb_slice_track.sv
	mkdir -p $(BUILD)/beats$(LINK_BEATS)
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style --top-module tb_slice_track \
	  -GLINK_BEATS=$(LINK_BEATS) -Mdir $(BUILD)/beats$(LINK_BEATS) $(RTL) tb_slice_track.sv

clean:
	rm -rf $(BUILD)
