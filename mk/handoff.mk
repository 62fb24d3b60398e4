# Hand-off views of every level, in build/handoff/LEVEL/

HANDOFF_DIR ?= build/handoff
# Folder of the levels' final databases, or a copy of it
HANDOFF_BUILD ?= build
HANDOFF_LEVELS := mce_slice mce_combiner mce_top
HANDOFF_MODES := func shift

handoff_files = $(foreach suffix,.gds .lef .v .spef $(HANDOFF_MODES:%=.%.sdc) $(SIGNOFF_VIEW_CORNERS:%=_%.lib),\
  $(HANDOFF_DIR)/$(1)/$(1)$(suffix))

# The top reads its partitions through the views that its sign-off reads
handoff_partition_views = $(patsubst build/%,$(HANDOFF_BUILD)/%,$(call signoff_views,$(1)))

# Layout, netlist, parasitics and constraints of level $(1)
define handoff_level
$(HANDOFF_DIR)/$(1)/$(1).gds $(HANDOFF_DIR)/$(1)/$(1).v $(HANDOFF_DIR)/$(1)/$(1).spef: $(HANDOFF_BUILD)/$(1)/6_final.odb
	@mkdir -p $$(@D)
	cp $(HANDOFF_BUILD)/$(1)/6_final$$(suffix $$@) $$@

$(HANDOFF_DIR)/$(1)/$(1).%.sdc: constraints/$(1).%.sdc
	@mkdir -p $$(@D)
	cp $$< $$@

# The abstract comes from the slow corner's session
$(HANDOFF_DIR)/$(1)/$(1).lef: $(HANDOFF_DIR)/$(1)/$(1)_ss.lib
	@test -s $$@ || { echo "$$@ is missing: delete $$< and make it again"; exit 1; }

.PHONY: handoff-$(1)
handoff-$(1): $(call handoff_files,$(1))
	@ls -l $$^
endef

HANDOFF_VIEW_INPUTS = flow/scripts/partition_views.tcl $(call FLOW_COMMON,$(1)) constraints/$(1).func.sdc \
  $(HANDOFF_BUILD)/$(1)/6_final.odb $(HANDOFF_BUILD)/$(1)/6_final.spef $(call handoff_partition_views,$(1))

# Timing view of level $(1) at corner $(2), in a session of its own, rerun
# on a change of its inputs' content as in flow.mk. The constraints that the
# view was written under go to logs/, since they leave out the port drivers
# and are no mode's constraints.
define handoff_view
$(HANDOFF_DIR)/$(1)/.$(1)_$(2).hash: $(HANDOFF_BUILD)/$(1)/6_final.odb $(call handoff_partition_views,$(1)) FORCE
	$$(call flow_hash,$$@,$$(call HANDOFF_VIEW_INPUTS,$(1)),$(OPENROAD) -version)

$(HANDOFF_DIR)/$(1)/$(1)_$(2).lib: $(HANDOFF_DIR)/$(1)/.$(1)_$(2).hash
	@mkdir -p $$(@D)/logs
	PARTITION=$(1) CORNER=$(2) SOURCE=$(HANDOFF_BUILD)/$(1)/6_final.odb SPEF=$(HANDOFF_BUILD)/$(1)/6_final.spef \
	  VIEWS=$$(@D) LEF=$(if $(filter ss,$(2)),$$(@D)/$(1).lef) PARTITION_VIEWS=$(HANDOFF_BUILD)/$(1)/signoff_views \
	  $(OPENROAD) -threads $(call level_threads,$(1)) -no_init -exit flow/scripts/partition_views.tcl > $$(@D)/logs/view_$(2).log 2>&1 \
	  || { rm -f $$@; tail -20 $$(@D)/logs/view_$(2).log; exit 1; }
	@mv $$(@D)/$(1)_$(2).sdc $$(@D)/logs/
	@grep -E '^(Timing view|Abstract) of' $$(@D)/logs/view_$(2).log

.PRECIOUS: $(HANDOFF_DIR)/$(1)/.$(1)_$(2).hash
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))
$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(SIGNOFF_VIEW_CORNERS),$(eval $(call handoff_view,$(level),$(corner)))))

.PHONY: handoff
handoff: $(addprefix handoff-,$(HANDOFF_LEVELS))
