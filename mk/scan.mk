# Scan shift simulation of every chain, one level at a time, in build/h_scan/.
# NETLIST replaces the level's own netlist; at the top the partitions'
# netlists come from NETLIST_mce_slice and NETLIST_mce_combiner.

SCAN_LEVELS := mce_slice mce_combiner mce_top
SCAN_DIR ?= build/h_scan
SCAN_JOBS ?= 2
SCAN_FAULTS := $(wildcard tests/cases/scan_shift_*.json)
SCAN_PARTITIONS_mce_top := mce_slice mce_combiner
NETLIST_mce_slice ?= build/mce_slice/6_final.v
NETLIST_mce_combiner ?= build/mce_combiner/6_final.v
NETLIST_mce_top ?= build/mce_top/6_final.v

scan_partitions = $(foreach partition,$(SCAN_PARTITIONS_$(1)),--partition $(partition)=$(NETLIST_$(partition)))

.PHONY: scan-shift scan-shift-faults $(addprefix scan-shift-,$(SCAN_LEVELS))

scan-shift: $(addprefix scan-shift-,$(SCAN_LEVELS))

$(addprefix scan-shift-,$(SCAN_LEVELS)): scan-shift-%:
	@mkdir -p $(SCAN_DIR)/$*
	@set -o pipefail; python3 scripts/scan_shift.py $* --netlist $(or $(NETLIST),$(NETLIST_$*)) \
	  $(call scan_partitions,$*) --work $(SCAN_DIR)/$* --jobs $(SCAN_JOBS) 2>&1 | tee $(SCAN_DIR)/$*.log

# Each planted fault must make the run fail, for the reason its case names
scan_fault_level = $(shell python3 -c "import json; print(json.load(open('$(1)'))['level'])")

define scan_fault
	@set -o pipefail; python3 scripts/scan_shift.py $(2) --fault $(1) --netlist $(or $(NETLIST),$(NETLIST_$(2))) \
	  --work $(SCAN_DIR)/$(2) --jobs $(SCAN_JOBS) 2>&1 | tee $(SCAN_DIR)/$(basename $(notdir $(1))).log

endef

scan-shift-faults:
	@mkdir -p $(SCAN_DIR)
	$(foreach case,$(SCAN_FAULTS),$(call scan_fault,$(case),$(call scan_fault_level,$(case))))
