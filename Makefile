# Geislingen-MCE build
SHELL := /bin/bash
.DEFAULT_GOAL := help

THREADS ?= 8
export THREADS

include $(sort $(wildcard mk/*.mk))

.PHONY: help
help:
	@echo "make ci        checks run on every landing"
	@echo "make model     Murphi protocol models (outside CI)"
	@echo "make bench     top-level testbench runs"
	@echo "make place-mce_slice, place-mce_combiner, place-mce_top"
	@echo "make final-mce_slice, final-mce_combiner, final-mce_top   each level to GDS"
	@echo "make xcheck    four-state check of the netlists after reset (Icarus)"
	@echo "make handoff   the top's hand-off views: GDS, LEF, Liberty at each corner, netlist, SPEF, SDC"
	@echo "make eco-src-NAME, eco-bench-NAME   a late change's patches applied to a copy, and its benches"
	@echo "make eco-mce_slice, eco-mce_combiner   ECO round (repair, incremental route) on the routed database"
	@echo "make eco-db-NAME, eco-final-NAME   a late change on a copy of its level's routed database, then GDS"
	@echo "make signoff   every level to GDS, signoff run at each level and on both ECO revisions, then scan-shift, xcheck, flat-timing, measure"
