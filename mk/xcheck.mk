# Four-state check (Icarus) of the gate-level netlists after reset, in
# build/h_xcheck/. make xcheck reads the final netlists of the three levels;
# XCHECK_STAGE=3_place writes netlists from the placed databases instead.

XCHECK_DIR := build/h_xcheck
XCHECK_STAGE ?= 6_final
XCHECK_SECONDS ?= 900
XCHECK_FAULT ?=
XCHECK_FAULT_CASE := tests/cases/xcheck_pslverr_held.txt
XCHECK_LEVELS := mce_top mce_slice mce_combiner
XCHECK_CELLS := $(XCHECK_DIR)/cells/asap7_cells.v
XCHECK_MODELS := $(XCHECK_CELLS) $(sort $(wildcard tb/cells/ICG*.sv)) $(sort $(wildcard rtl/macros/*.sv))
XCHECK_RUN = $(XCHECK_DIR)/run_$(XCHECK_STAGE)$(if $(XCHECK_FAULT),_$(basename $(notdir $(XCHECK_FAULT))))

xcheck_netlist = $(if $(filter 6_final,$(XCHECK_STAGE)),build/$(1)/6_final.v,$(XCHECK_DIR)/$(XCHECK_STAGE)/$(1).v)

# Fails with exit 124 when the command runs past XCHECK_SECONDS
define xcheck_timed
	start=$$(date +%s); \
	timeout $(XCHECK_SECONDS) $(2) > $(3) 2>&1; rc=$$?; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(XCHECK_RUN)/times; \
	if [ $$rc -eq 124 ]; then echo "xcheck: $(1) ran past $(XCHECK_SECONDS) s"; exit 1; fi
endef

.PHONY: xcheck xcheck-cells xcheck-fault

$(XCHECK_CELLS): scripts/xcheck/cell_models.tcl
	@mkdir -p $(dir $@)
	@command -v yosys > /dev/null || { echo "xcheck: yosys not found"; exit 1; }
	XCHECK_CELLS=$@ yosys -q -l $(XCHECK_DIR)/cells/cell_models.log -c scripts/xcheck/cell_models.tcl

# Netlists of the placed databases, for runs before the final netlists
# exist. The databases are read only and are never make prerequisites,
# because their rules belong to the flow and would rebuild whole levels.
define xcheck_place_netlists
	@mkdir -p $(XCHECK_DIR)/3_place
	@for level in $(XCHECK_LEVELS); do \
	  odb=build/$$level/3_place.odb; \
	  [ -f $$odb ] || { echo "xcheck: $$odb missing"; exit 1; }; \
	  XCHECK_ODB=$$odb XCHECK_NETLIST=$(XCHECK_DIR)/3_place/$$level.v \
	    openroad -no_init -exit scripts/xcheck/write_netlist.tcl > $(XCHECK_DIR)/3_place/$$level.log 2>&1 \
	    || { tail -20 $(XCHECK_DIR)/3_place/$$level.log; exit 1; }; \
	done
endef

# The models' own four-state behaviour
xcheck-cells: $(XCHECK_CELLS)
	@command -v iverilog > /dev/null && command -v vvp > /dev/null || { echo "xcheck: iverilog or vvp not found"; exit 1; }
	@iverilog -g2012 -o $(XCHECK_DIR)/cells/cell_model.vvp -s cell_model_xcheck_tb $(XCHECK_MODELS) \
	  tb/xcheck/cell_model_xcheck_tb.sv > $(XCHECK_DIR)/cells/compile.log 2>&1 \
	  || { cat $(XCHECK_DIR)/cells/compile.log; exit 1; }
	@vvp -n $(XCHECK_DIR)/cells/cell_model.vvp > $(XCHECK_DIR)/cells/run.log 2>&1 || true
	@grep -E "^CELLS (FAIL|note)" $(XCHECK_DIR)/cells/run.log || true
	@grep -q "^CELLS PASS" $(XCHECK_DIR)/cells/run.log && echo "xcheck: cell models PASS" \
	  || { echo "xcheck: cell models FAIL, see $(XCHECK_DIR)/cells/run.log"; exit 1; }

xcheck: xcheck-cells
	$(if $(filter 3_place,$(XCHECK_STAGE)),$(xcheck_place_netlists))
	@rm -rf $(XCHECK_RUN)
	@mkdir -p $(XCHECK_RUN)
	@python3 scripts/xcheck/prepare.py --cells $(XCHECK_CELLS) --out $(XCHECK_RUN) \
	  $(foreach level,$(XCHECK_LEVELS),--netlist $(level)=$(call xcheck_netlist,$(level))) \
	  $(if $(XCHECK_FAULT),--fault $(XCHECK_FAULT))
	@{ echo "commit $$(git rev-parse HEAD)$$(git diff --quiet HEAD -- tb/xcheck scripts/xcheck mk/xcheck.mk \
	    || echo ' with local changes')"; \
	  for netlist in $$(cat $(XCHECK_RUN)/netlists.f); do \
	    echo "netlist $$netlist $$(date -r $$netlist +%FT%T) $$(sha256sum < $$netlist | cut -c1-16)"; \
	  done; } > $(XCHECK_RUN)/inputs
	@cat $(XCHECK_RUN)/inputs
	@$(call xcheck_timed,compile,iverilog -g2012 -o $(XCHECK_RUN)/xcheck.vvp -s mce_top_xcheck_tb -I $(XCHECK_RUN) \
	  $(XCHECK_MODELS) $$(cat $(XCHECK_RUN)/netlists.f) tb/xcheck/mce_top_xcheck_tb.sv,$(XCHECK_RUN)/compile.log); \
	  if [ $$rc -ne 0 ]; then grep -m 20 -i error $(XCHECK_RUN)/compile.log; echo "xcheck: compile FAILED"; exit 1; fi
	@$(call xcheck_timed,simulation,vvp -n $(XCHECK_RUN)/xcheck.vvp,$(XCHECK_RUN)/run.log)
	@grep -E "^XCHECK (FAIL|SUMMARY)" $(XCHECK_RUN)/run.log || true
	@grep -E "^XCHECK INTERNAL" $(XCHECK_RUN)/run.log | head -8 || true
	@grep -E "^XCHECK NOTE .*(samples|first all known)" $(XCHECK_RUN)/run.log || true
	@cat $(XCHECK_RUN)/times
	@grep -q "^XCHECK PASS" $(XCHECK_RUN)/run.log && echo "xcheck: PASS ($(XCHECK_STAGE))" \
	  || { echo "xcheck: FAIL ($(XCHECK_STAGE)), see $(XCHECK_RUN)/run.log"; exit 1; }

# The fault case must make the check fail on apb_pslverr
xcheck-fault:
	@if $(MAKE) --no-print-directory xcheck XCHECK_FAULT=$(XCHECK_FAULT_CASE); then \
	  echo "xcheck-fault: the check passed with $(XCHECK_FAULT_CASE)"; exit 1; fi
	@grep -q "^XCHECK FAIL control apb_pslverr" \
	  $(XCHECK_DIR)/run_$(XCHECK_STAGE)_$(basename $(notdir $(XCHECK_FAULT_CASE)))/run.log \
	  && echo "xcheck-fault: apb_pslverr reported unknown, as expected" \
	  || { echo "xcheck-fault: apb_pslverr not reported"; exit 1; }
