# Hand-off views of the top for chip integration, in build/handoff/: GDS,
# netlist, parasitics, constraints by mode, an abstract LEF and a timing view
# at each corner, written from the final database one corner a session.

HANDOFF_DIR := build/handoff
HANDOFF_LEVEL := mce_top

.PHONY: handoff
handoff: final-$(HANDOFF_LEVEL) signoff-views-$(HANDOFF_LEVEL)
	@mkdir -p $(HANDOFF_DIR)/logs
	cp build/$(HANDOFF_LEVEL)/6_final.gds $(HANDOFF_DIR)/$(HANDOFF_LEVEL).gds
	cp build/$(HANDOFF_LEVEL)/6_final.v $(HANDOFF_DIR)/$(HANDOFF_LEVEL).v
	cp build/$(HANDOFF_LEVEL)/6_final.spef $(HANDOFF_DIR)/$(HANDOFF_LEVEL).spef
	cp constraints/$(HANDOFF_LEVEL).func.sdc constraints/$(HANDOFF_LEVEL).shift.sdc $(HANDOFF_DIR)/
	@for corner in $(SIGNOFF_VIEW_CORNERS); do \
	  lef=$$([ $$corner = $(firstword $(SIGNOFF_VIEW_CORNERS)) ] && echo $(HANDOFF_DIR)/$(HANDOFF_LEVEL).lef); \
	  PARTITION=$(HANDOFF_LEVEL) CORNER=$$corner SOURCE=build/$(HANDOFF_LEVEL)/6_final.odb \
	    SPEF=build/$(HANDOFF_LEVEL)/6_final.spef VIEWS=$(HANDOFF_DIR) LEF=$$lef \
	    PARTITION_VIEWS=build/$(HANDOFF_LEVEL)/signoff_views \
	    $(OPENROAD) -no_init -exit flow/scripts/partition_views.tcl > $(HANDOFF_DIR)/logs/view_$$corner.log 2>&1 \
	    || { tail -20 $(HANDOFF_DIR)/logs/view_$$corner.log; exit 1; }; \
	  grep -E '^(Timing view|Abstract) of' $(HANDOFF_DIR)/logs/view_$$corner.log; \
	done
	@ls $(HANDOFF_DIR)
