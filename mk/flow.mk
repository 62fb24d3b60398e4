# Implementation flow: Yosys synthesis, then OpenROAD floorplan and placement,
# one script and one database for each stage, in build/LEVEL/.
#
# A stage reruns when the content of its inputs changes. Each stage has a
# hash file that is rewritten only when the sha256 of its inputs changes,
# so a fresh checkout with new file dates rebuilds nothing.

FLOW_LEVELS := mce_slice mce_combiner mce_top
# Threads of each level's OpenROAD stages, pinned, since placement and
# routing results depend on the thread count
LEVEL_THREADS_mce_slice := 8
LEVEL_THREADS_mce_combiner := 6
LEVEL_THREADS_mce_top := 6
level_threads = $(or $(LEVEL_THREADS_$(1)),8)
FLOW_HOME ?= /opt/orfs/flow
YOSYS ?= yosys
OPENROAD ?= openroad
SIGNOFF ?= signoff
export FLOW_HOME

# Synthesis reads the design's own RTL; the macros' simulation models stay out
flow_rtl = $(shell python3 -c "import json; print(' '.join(f for f in json.load(open('designs/$(1).json'))['files'] if not f.startswith('rtl/macros/')))" 2>/dev/null)

# The top has a floorplan script of its own and reads its partitions as
# views written into build/mce_top/views/: an abstract LEF, and a timing
# view at each corner, each in a session of its own. The top is built on
# views of the partitions' global-route databases with wire parasitics
# estimated from placement (VIEW_STAGE), so that it does not wait for their
# detailed route; sign-off times it on views of their final databases and
# extracted parasitics, in build/mce_top/signoff_views/.
FLOORPLAN_SCRIPT_mce_top := floorplan_top
PARTITIONS_mce_top := mce_slice mce_combiner
VIEW_CORNERS := ss ff
VIEW_STAGE := 5_1_global_route
floorplan_script = $(or $(FLOORPLAN_SCRIPT_$(1)),floorplan)
level_views = $(foreach partition,$(PARTITIONS_$(1)),build/$(1)/views/$(partition).lef \
  $(foreach corner,$(VIEW_CORNERS),build/$(1)/views/$(partition)_$(corner).lib))
# VIEWS_PREBUILT=1: the views are built from the partitions' databases as
# they stand, without asking make to bring those up to date first (for a
# top run while the partitions' own later stages are running)
view_source = $(if $(VIEWS_PREBUILT),,build/$(1)/$(VIEW_STAGE).odb)
# Sign-off also reads a typical view, for power
SIGNOFF_VIEW_CORNERS := ss tt ff
signoff_views = $(foreach partition,$(PARTITIONS_$(1)),\
  $(foreach corner,$(SIGNOFF_VIEW_CORNERS),build/$(1)/signoff_views/$(partition)_$(corner).lib))

FLOW_COMMON = flow/platform.tcl flow/$(1).tcl
SYNTH_INPUTS = flow/scripts/synth.tcl $(call FLOW_COMMON,$(1)) designs/$(1).json $(call flow_rtl,$(1))
FLOORPLAN_INPUTS = flow/scripts/setup.tcl flow/scripts/$(call floorplan_script,$(1)).tcl $(call FLOW_COMMON,$(1)) \
  flow/floorplan/$(1).tcl $(wildcard flow/floorplan/$(1).pins.tcl flow/floorplan/$(1).pins_frozen.tcl) constraints/$(1).func.sdc build/$(1)/1_synth.v \
  $(call level_views,$(1))
ABSTRACT_INPUTS = flow/scripts/partition_abstract.tcl build/$(1)/$(VIEW_STAGE).odb
VIEW_INPUTS = flow/scripts/partition_views.tcl $(call FLOW_COMMON,$(1)) constraints/$(1).func.sdc \
  build/$(1)/$(VIEW_STAGE).odb
SIGNOFF_VIEW_INPUTS = flow/scripts/partition_views.tcl $(call FLOW_COMMON,$(1)) constraints/$(1).func.sdc \
  build/$(1)/6_final.odb build/$(1)/6_final.spef
GPLACE_INPUTS = flow/scripts/setup.tcl flow/scripts/global_place.tcl $(call FLOW_COMMON,$(1)) \
  $(wildcard flow/floorplan/$(1).pins.tcl flow/floorplan/$(1).pins_frozen.tcl) constraints/$(1).func.sdc build/$(1)/2_floorplan.odb $(call level_views,$(1))
PLACE_INPUTS = flow/scripts/setup.tcl flow/scripts/place.tcl $(call FLOW_COMMON,$(1)) \
  constraints/$(1).func.sdc build/$(1)/3_1_global_place.odb $(call level_views,$(1))

# Hash file: inputs' sha256 and the tool's version, replaced only on a change
define flow_hash
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2) && $(3); } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "$(1): inputs changed"; fi
endef

define flow_openroad
	@mkdir -p build/$(1)/logs
	@echo "$(1) $(3): started $$(date +%T)"
	LEVEL=$(1) BUILD_DIR=build/$(1) FLOW_THREADS=$(call level_threads,$(1)) $(4) \
	  $(OPENROAD) -no_init -exit flow/scripts/$(2).tcl > build/$(1)/logs/$(3).log 2>&1 \
	  || { tail -20 build/$(1)/logs/$(3).log; exit 1; }
	@echo "$(1) $(3): finished $$(date +%T)"
	@cat build/$(1)/reports/$(3).summary 2>/dev/null || true
endef

.PHONY: FORCE
FORCE:

# Every rule of one level
define flow_stages
build/$(1)/.1_synth.hash: FORCE
	$$(call flow_hash,$$@,$$(call SYNTH_INPUTS,$(1)),$(YOSYS) -V)

build/$(1)/.2_floorplan.hash: build/$(1)/1_synth.v $(call level_views,$(1)) FORCE
	$$(call flow_hash,$$@,$$(call FLOORPLAN_INPUTS,$(1)),$(OPENROAD) -version)

build/$(1)/.3_1_global_place.hash: build/$(1)/2_floorplan.odb FORCE
	$$(call flow_hash,$$@,$$(call GPLACE_INPUTS,$(1)),$(OPENROAD) -version)

build/$(1)/.3_place.hash: build/$(1)/3_1_global_place.odb FORCE
	$$(call flow_hash,$$@,$$(call PLACE_INPUTS,$(1)),$(OPENROAD) -version)

build/$(1)/1_synth.v: build/$(1)/.1_synth.hash
	@mkdir -p build/$(1)/logs
	LEVEL=$(1) OUT_DIR=build/$(1) RTL_FILES="$$(call flow_rtl,$(1))" \
	  $(YOSYS) -q -l build/$(1)/logs/1_synth.log -c flow/scripts/synth.tcl \
	  || { tail -20 build/$(1)/logs/1_synth.log; exit 1; }
	@cat build/$(1)/reports/1_synth.summary

build/$(1)/2_floorplan.odb: build/$(1)/.2_floorplan.hash
	$$(call flow_openroad,$(1),$(call floorplan_script,$(1)),2_floorplan)

build/$(1)/3_1_global_place.odb: build/$(1)/.3_1_global_place.hash
	$$(call flow_openroad,$(1),global_place,3_1_global_place)

build/$(1)/3_place.odb: build/$(1)/.3_place.hash
	$$(call flow_openroad,$(1),place,3_place)

.PRECIOUS: build/$(1)/.1_synth.hash build/$(1)/.2_floorplan.hash build/$(1)/.3_1_global_place.hash build/$(1)/.3_place.hash
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_stages,$(level))))

# Abstract of partition $(2) for level $(1), from the partition's view stage
define flow_abstract
build/$(1)/views/.$(2).hash: $(call view_source,$(2)) FORCE
	$$(call flow_hash,$$@,$$(call ABSTRACT_INPUTS,$(2)),$(OPENROAD) -version)

build/$(1)/views/$(2).lef: build/$(1)/views/.$(2).hash
	@mkdir -p build/$(1)/logs
	PARTITION=$(2) SOURCE=build/$(2)/$(VIEW_STAGE).odb VIEWS=build/$(1)/views \
	  $(OPENROAD) -no_init -exit flow/scripts/partition_abstract.tcl > build/$(1)/logs/2_abstract_$(2).log 2>&1 \
	  || { tail -20 build/$(1)/logs/2_abstract_$(2).log; exit 1; }
	@grep '^Abstract of' build/$(1)/logs/2_abstract_$(2).log

.PRECIOUS: build/$(1)/views/.$(2).hash
endef
$(foreach level,$(FLOW_LEVELS),$(foreach partition,$(PARTITIONS_$(level)),$(eval $(call flow_abstract,$(level),$(partition)))))

# Timing view of partition $(2) for level $(1) at corner $(3), one corner a
# session: for the build from the view stage with wires estimated from
# placement, for sign-off from the final database and its parasitics
define flow_view
build/$(1)/views/.$(2)_$(3).hash: $(call view_source,$(2)) FORCE
	$$(call flow_hash,$$@,$$(call VIEW_INPUTS,$(2)),$(OPENROAD) -version)

build/$(1)/views/$(2)_$(3).lib: build/$(1)/views/.$(2)_$(3).hash
	@mkdir -p build/$(1)/logs
	PARTITION=$(2) CORNER=$(3) SOURCE=build/$(2)/$(VIEW_STAGE).odb SPEF= VIEWS=build/$(1)/views \
	  $(OPENROAD) -no_init -exit flow/scripts/partition_views.tcl > build/$(1)/logs/2_view_$(2)_$(3).log 2>&1 \
	  || { tail -20 build/$(1)/logs/2_view_$(2)_$(3).log; exit 1; }
	@grep '^Timing view of' build/$(1)/logs/2_view_$(2)_$(3).log

.PRECIOUS: build/$(1)/views/.$(2)_$(3).hash
endef

define flow_signoff_view
build/$(1)/signoff_views/.$(2)_$(3).hash: build/$(2)/6_final.odb FORCE
	$$(call flow_hash,$$@,$$(call SIGNOFF_VIEW_INPUTS,$(2)),$(OPENROAD) -version)

build/$(1)/signoff_views/$(2)_$(3).lib: build/$(1)/signoff_views/.$(2)_$(3).hash
	@mkdir -p build/$(1)/logs
	PARTITION=$(2) CORNER=$(3) SOURCE=build/$(2)/6_final.odb SPEF=build/$(2)/6_final.spef VIEWS=build/$(1)/signoff_views \
	  $(OPENROAD) -no_init -exit flow/scripts/partition_views.tcl > build/$(1)/logs/7_view_$(2)_$(3).log 2>&1 \
	  || { tail -20 build/$(1)/logs/7_view_$(2)_$(3).log; exit 1; }
	@grep '^Timing view of' build/$(1)/logs/7_view_$(2)_$(3).log

.PRECIOUS: build/$(1)/signoff_views/.$(2)_$(3).hash
endef
$(foreach level,$(FLOW_LEVELS),$(foreach partition,$(PARTITIONS_$(level)),$(foreach corner,$(VIEW_CORNERS),$(eval $(call flow_view,$(level),$(partition),$(corner))))))
$(foreach level,$(FLOW_LEVELS),$(foreach partition,$(PARTITIONS_$(level)),$(foreach corner,$(SIGNOFF_VIEW_CORNERS),$(eval $(call flow_signoff_view,$(level),$(partition),$(corner))))))

.PHONY: signoff-views-mce_top
signoff-views-mce_top: $(call signoff_views,mce_top)

# Short names, early sign-off, floorplan check and picture of each level.
# Early sign-off reads the placed database, or the netlist of a level that
# CI does not place. The floorplan check reads the placed database.
EARLY_INPUT_mce_slice := build/mce_slice/3_1_global_place.odb

define flow_level
.PHONY: synth-$(1) floorplan-$(1) gplace-$(1) place-$(1) early-$(1) check-floorplan-$(1) image-$(1)
synth-$(1): build/$(1)/1_synth.v
floorplan-$(1): build/$(1)/2_floorplan.odb
gplace-$(1): build/$(1)/3_1_global_place.odb
place-$(1): build/$(1)/3_place.odb

early-$(1): $(or $(EARLY_INPUT_$(1)),build/$(1)/1_synth.v)
	$(SIGNOFF) run signoff/$(1).toml --early $$< --out build/$(1)/early

check-floorplan-$(1): $$(or $$(CHECK_ODB),build/$(1)/3_place.odb)
	$(OPENROAD) -no_init -exit -python scripts/check_floorplan.py $(1) $$<

image-$(1): build/$(1)/3_place.odb
	$(OPENROAD) -no_init -exit -python flow/scripts/image.py $$< runs/$(1)_place.png
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_level,$(level))))

# CI: the slice through global placement, the floorplan check on that
# database and early sign-off on every level, in two streams of one run each
.PHONY: ci-flow ci-flow-slice ci-flow-others
ci-flow:
	$(MAKE) -j2 ci-flow-slice ci-flow-others

ci-flow-slice:
	$(MAKE) gplace-mce_slice
	$(MAKE) check-floorplan-mce_slice CHECK_ODB=build/mce_slice/3_1_global_place.odb
	$(MAKE) early-mce_slice

ci-flow-others:
	$(MAKE) early-mce_combiner
	$(MAKE) early-mce_top
