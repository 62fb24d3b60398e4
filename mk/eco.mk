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
