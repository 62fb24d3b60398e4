# ECOs: the patches in eco/NAME/ applied to a copy of the frozen sources

ECO_SOURCES := rtl tb tests model designs constraints doc
ECO_JOBS ?= 4

eco_src = build/eco/$(1)/src

# Copy into build/eco/NAME/src and apply the patches in name order. No fuzz,
# so that a patch whose context has moved fails rather than lands elsewhere.
eco-src-%:
	@test -d eco/$* || { echo "eco-src-$*: no folder eco/$*"; exit 1; }
	@ls eco/$*/*.patch > /dev/null 2>&1 || { echo "eco-src-$*: no patch in eco/$*"; exit 1; }
	@rm -rf $(call eco_src,$*)
	@mkdir -p $(call eco_src,$*)
	@cp -a $(ECO_SOURCES) $(call eco_src,$*)/
	@for patch in $$(ls eco/$*/*.patch | LC_ALL=C sort); do \
	  echo "eco-src-$*: applying $$patch"; \
	  patch -d $(call eco_src,$*) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	    < $$patch > build/eco/$*/patch.log 2>&1 \
	    || { cat build/eco/$*/patch.log; echo "eco-src-$*: $$patch does not apply"; exit 1; }; \
	  grep -i "offset\|hunk" build/eco/$*/patch.log || true; \
	done

# Unit benches that the patches touch: their own files are patched, or they
# build from a patched file (run.sh, or the commands of make -n -B)
eco_units = touched=$$(sed -n 's|^+++ b/||p' eco/$(1)/*.patch | cut -f1 | sort -u); \
  for dir in $(call eco_src,$(1))/tests/unit/*/; do \
    unit=$$(basename $$dir); \
    if [ -x $$dir/run.sh ]; then sources=$$(cat $$dir/run.sh); \
    else sources=$$($(MAKE) --no-print-directory -n -B -C $$dir BUILD=/dev/null 2> /dev/null); fi; \
    for path in $$touched; do \
      case $$path in tests/unit/$$unit/*) echo $$unit; break;; esac; \
      if printf '%s\n' "$$sources" | grep -qF "$$path"; then echo $$unit; break; fi; \
    done; \
  done

# The top-level testbench in the copy with the recipes of mk/bench.mk, then
# the unit benches. A unit bench passes when it exits with 0 and prints a
# pass line and no failure.
eco-bench-%: eco-src-%
	@mkdir -p build/eco/$*/unit
	@status=0; \
	$(MAKE) --no-print-directory -C $(call eco_src,$*) -f $(CURDIR)/mk/bench.mk SHELL=$(SHELL) \
	  BENCH_DIR=$(CURDIR)/build/eco/$*/h_tb BENCH_JOBS=$(ECO_JOBS) bench || status=1; \
	units=$$($(call eco_units,$*) | tr '\n' ' '); \
	echo "eco-bench-$*: unit benches touched: $${units:-none}"; \
	for unit in $$units; do \
	  dir=$(call eco_src,$*)/tests/unit/$$unit; \
	  log=$(CURDIR)/build/eco/$*/unit/$$unit.log; \
	  if [ -x $$dir/run.sh ]; then $$dir/run.sh > $$log 2>&1; \
	  else $(MAKE) --no-print-directory -C $$dir BUILD=$(CURDIR)/build/eco/$*/unit/$$unit THREADS=$(ECO_JOBS) \
	    > $$log 2>&1; fi; \
	  code=$$?; \
	  if [ $$code -eq 0 ] && grep -qE '^(PASS|pass)' $$log && ! grep -qE '^(FAIL|ERROR)|BENCH FAIL' $$log; then \
	    echo "unit $$unit: PASS"; \
	  else echo "unit $$unit: FAIL (exit $$code), see $$log"; status=1; fi; \
	done; \
	exit $$status

# Each late change's level, and the build folder of its revision
# (build/LEVEL_NAME), which its sign-off configuration reads
ECO_LEVEL_eco1 := mce_slice
ECO_LEVEL_eco2 := mce_combiner
ECO_DB_SOURCE ?=
eco_db_source = $(or $(ECO_DB_SOURCE),$(call final_source,$(call eco_level,$(1))))
eco_level = $(or $(ECO_LEVEL_$(1)),$(error no level for the late change $(1)))
eco_build = build/$(call eco_level,$(1))_$(1)

# The patched sources synthesized with the flow's own script into
# build/LEVEL_NAME/synth, and the level's design file with its sources in
# the patched copy, for sign-off
eco-synth-%: eco-src-%
	@mkdir -p $(call eco_build,$*)/synth/logs
	cd $(call eco_src,$*) && LEVEL=$(call eco_level,$*) OUT_DIR=$(CURDIR)/$(call eco_build,$*)/synth \
	  RTL_FILES="$$(python3 -c "import json; print(' '.join(f for f in json.load(open('designs/$(call eco_level,$*).json'))['files'] if not f.startswith('rtl/macros/')))")" \
	  $(YOSYS) -q -l $(CURDIR)/$(call eco_build,$*)/synth/logs/1_synth.log -c $(CURDIR)/flow/scripts/synth.tcl \
	  || { tail -20 $(CURDIR)/$(call eco_build,$*)/synth/logs/1_synth.log; exit 1; }
	@cat $(call eco_build,$*)/synth/reports/1_synth.summary
	sed -E 's#"((rtl|tb|tests|model|constraints|doc)/)#"$(call eco_src,$*)/\1#g' designs/$(call eco_level,$*).json \
	  > $(call eco_build,$*)/$(call eco_level,$*).json

# The late change on a copy of the level's routed database
# (ECO_DB_SOURCE: by default the database that the base's 6_final.odb is
# made from; a database without detailed routes needs
# ECO_DB_OPTIONS=ECO_SPEF=placement) by the ECO stage with the patch:
# the new synthesis is compared with the database register by register, the
# changed cones are copied in, new registers join existing clock leaves and
# scan chains, then repair and the incremental route as in eco-LEVEL. It
# writes build/LEVEL_NAME/5_2_eco.odb, and 1_synth.v for sign-off's
# equivalence check. ECO_DB_OPTIONS passes settings to the stage, such as
# ECO_STOP_BEFORE_DROUTE=1 or ECO_SPEF=placement. The base's wires stay and
# only the nets that the change touches are routed again, unless the change
# is listed below: with every wire laid again from a new global route, the
# second late change's combiner went from +0.023 ns to -0.120 ns.
# A change listed in ECO_REROUTE_ALL_CHANGES lays every wire again on the
# guides of its base's first ECO round (the nets of the base's later round
# keep their own): with the base's wires kept, the second late change's
# route stood at 70 violations between kept nets beside its new cells,
# through three clean-ups (runs/eco_stage.rst).
ECO_REROUTE_ALL_CHANGES := eco2
eco-db-%: eco-synth-%
	@mkdir -p $(call eco_build,$*)/logs
	cp build/$(call eco_level,$*)/$(call eco_db_source,$*).odb $(call eco_build,$*)/$(call eco_db_source,$*).odb
	$(if $(filter $*,$(ECO_REROUTE_ALL_CHANGES)),DATABASE=$(call eco_build,$*)/$(call eco_db_source,$*).odb \
	  GUIDES_FROM=build/$(call eco_level,$*)/5_2_eco.odb $(OPENROAD) -python -no_init -no_splash -exit flow/scripts/eco_guides.py)
	@echo "eco-db-$*: started $$(date +%T)"
	LEVEL=$(call eco_level,$*) BUILD_DIR=$(call eco_build,$*) FLOW_THREADS=$(call level_threads,$(call eco_level,$*)) \
	  ECO_NAME=$* ECO_NETLIST=$(call eco_build,$*)/synth/1_synth.v ECO_SOURCE_STAGE=$(call eco_db_source,$*) \
	  ECO_REROUTE_ALL=$(if $(filter $*,$(ECO_REROUTE_ALL_CHANGES)),1,0) $(ECO_DB_OPTIONS) \
	  $(OPENROAD) -no_init -exit flow/scripts/eco.tcl > $(call eco_build,$*)/logs/5_2_eco.log 2>&1 \
	  || { tail -20 $(call eco_build,$*)/logs/5_2_eco.log; exit 1; }
	@echo "eco-db-$*: finished $$(date +%T)"
	@cat $(call eco_build,$*)/reports/5_2_eco*.summary

# The copy and the synthesis stay after a run
.PRECIOUS: eco-src-% eco-synth-%

# A second round of the ECO stage on the revision's routed database and
# its parasitics, with only the changed nets routed again, as the base
# levels take it (ECO_ROUND_LEVELS in mk/flow_route.mk)
eco-round-%:
	@test -f $(call eco_build,$*)/5_2_eco.odb || { echo "eco-round-$*: run make eco-db-$* first"; exit 1; }
	@echo "eco-round-$*: started $$(date +%T)"
	LEVEL=$(call eco_level,$*) BUILD_DIR=$(call eco_build,$*) FLOW_THREADS=$(call level_threads,$(call eco_level,$*)) \
	  ECO_SOURCE_STAGE=5_2_eco ECO_SPEF=$(call eco_build,$*)/5_2_eco.spef ECO_OUTPUT=5_3_eco ECO_REROUTE_ALL=0 \
	  $(OPENROAD) -no_init -exit flow/scripts/eco.tcl > $(call eco_build,$*)/logs/5_3_eco.log 2>&1 \
	  || { tail -20 $(call eco_build,$*)/logs/5_3_eco.log; exit 1; }
	@echo "eco-round-$*: finished $$(date +%T)"
	@cat $(call eco_build,$*)/reports/5_3_eco.summary

# The revision's final database, DEF and GDS from the second round's database
eco-final-%:
	@test -f $(call eco_build,$*)/5_3_eco.odb || { echo "eco-final-$*: run make eco-db-$* and eco-round-$* first"; exit 1; }
	@mkdir -p $(call eco_build,$*)/logs
	LEVEL=$(call eco_level,$*) BUILD_DIR=$(call eco_build,$*) FLOW_THREADS=$(call level_threads,$(call eco_level,$*)) FINAL_SOURCE=5_3_eco \
	  $(OPENROAD) -no_init -exit flow/scripts/final.tcl > $(call eco_build,$*)/logs/6_final.log 2>&1 \
	  || { tail -20 $(call eco_build,$*)/logs/6_final.log; exit 1; }
	@cat $(call eco_build,$*)/reports/6_final.summary
