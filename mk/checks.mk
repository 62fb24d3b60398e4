# Checks of our own beside the sign-off command: flat timing of the whole
# hierarchy, and the targets that the command does not measure. Both read
# the levels' sign-off runs in SIGNOFF_DIR/LEVEL.

SIGNOFF_DIR ?= build/signoff
FLAT_DIR ?= build/flat_timing
FLAT_THREADS ?= 2
STA ?= sta
CHECK_LEVELS := mce_slice mce_combiner mce_top

# One sta session for each mode and corner, then a line each. $(1) is the
# report folder, $(2) the session's environment.
define flat_sessions
	@mkdir -p $(1)
	@rm -f $(1)/summary.txt
	@status=0; \
	for mode in func shift; do \
	  for corner in SS FF; do \
	    log=$(1)/$${mode}_$$corner.log; \
	    $(2) MODE=$$mode CORNER=$$corner REPORT=$(1)/$${mode}_$$corner.rpt \
	      $(STA) -no_init -no_splash -threads $(FLAT_THREADS) -exit scripts/flat_timing.tcl > $$log 2>&1 || status=1; \
	    grep -h "^flat_timing $$mode $$corner:" $$log >> $(1)/summary.txt \
	      || { echo "flat_timing $$mode $$corner: no summary line, see $$log: ERROR" >> $(1)/summary.txt; status=1; }; \
	  done; \
	done; \
	cat $(1)/summary.txt; \
	exit $$status
endef

.PHONY: flat-timing flat-timing-placed measure

flat-timing:
	$(call flat_sessions,$(FLAT_DIR),$(foreach level,$(CHECK_LEVELS),OUT_$(level)=$(SIGNOFF_DIR)/$(level)))

# Development only, never a check: netlists of the placed databases with
# wire parasitics estimated from placement, in FLAT_DIR/placed/
PLACED_DATABASES ?= build/%/3_place.odb
PLACED_NOTE := placed databases with parasitics estimated from placement

flat-timing-placed:
	@mkdir -p $(FLAT_DIR)/placed
	@for level in $(CHECK_LEVELS); do \
	  DATABASE=$(subst %,$$level,$(PLACED_DATABASES)) OUT=$(FLAT_DIR)/placed/$$level \
	    $(OPENROAD) -no_init -threads $(FLAT_THREADS) -exit scripts/placed_views.tcl > $(FLAT_DIR)/placed/$$level.log 2>&1 \
	    || { tail -5 $(FLAT_DIR)/placed/$$level.log; exit 1; }; \
	done
	$(call flat_sessions,$(FLAT_DIR)/placed,DEVELOPMENT="$(PLACED_NOTE)" \
	  $(foreach level,$(CHECK_LEVELS),OUT_$(level)=$(FLAT_DIR)/placed/$(level)))

# MEASURE_ARGS="--databases build/{level}/3_place.odb" measures placed levels
measure:
	$(OPENROAD) -no_init -exit -python scripts/measure.py --signoff $(SIGNOFF_DIR) --flat-timing $(FLAT_DIR) $(MEASURE_ARGS)
