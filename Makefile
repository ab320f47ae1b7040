# SURCOAT-TDI build and checks
SHELL := /bin/bash
.DEFAULT_GOAL := help
export TMPDIR := /tmp

LEVELS := tdi_slice surcoat_tdi

include flow/flow.mk
include flow/scan.mk
include murphi/model.mk
include scripts/xcheck.mk
include scripts/checks.mk
include flow/images.mk
include flow/views.mk
include tb/final/final.mk
include formal/mutants/mutants.mk
include flow/power.mk
include tb/extra/extra.mk
include tb/extra/start_after_run.mk
include tb/extra/core_reset.mk

SIGNOFF_THREADS ?= 4

.PHONY: help test lock bench early floorplan-check signoff

help:
	@echo "make test       the checks that CI runs"
	@echo "make model      the protocol models (needs rumur)"
	@echo "make signoff    every level from a clean checkout to GDS, then sign-off"
	@echo "make release    the same at sign-off's release bars, recording the figures"

lock:
	signoff lock

# Sign-off's function checks on the sources of each level
bench: $(addprefix bench-,$(LEVELS))

bench-%:
	signoff run signoff/$*.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_THREADS) --out build/signoff/$*.bench

# Constraints and taps of each placed level, before the clock tree
early: early-tdi_slice early-surcoat_tdi

early-%: build/flow/%/3_3_detail_place.odb
	signoff run signoff/$*.toml --early $< --out build/signoff/$*.early $(EARLY_VARS_$*)

EARLY_VARS_surcoat_tdi = -D partition_views=$(FLOW_ABSTRACT)

# Floorplan and scan targets on the placed levels, and the check's own test on a damaged copy
# with one chain opened
FLOORPLAN_CHECK = openroad -python -exit scripts/check_floorplan.py

floorplan-check: build/flow/tdi_slice/3_3_detail_place.odb build/flow/surcoat_tdi/3_3_detail_place.odb $(FLOW_PARTITION_CHAINS)
	$(FLOORPLAN_CHECK) tdi_slice $< flow/tdi_slice/config.mk --stitched
	$(FLOORPLAN_CHECK) surcoat_tdi build/flow/surcoat_tdi/3_3_detail_place.odb flow/surcoat_tdi/config.mk \
	  --stitched --partition-chains $(FLOW_PARTITION_CHAINS)
	mkdir -p build/check
	INPUT_DB=$< OUTPUT_DB=build/check/damaged.odb openroad -exit -no_splash scripts/damage_floorplan.tcl
	printf '%s\n' 'read_db build/check/damaged.odb' 'set flops 0' \
	  'foreach inst [[ord::get_db_block] getInsts] {' \
	  '  if {[[$$inst getMaster] findMTerm SCD] ne "NULL" && [incr flops] == 100} {[$$inst findITerm SCD] disconnect}' \
	  '}' 'write_db build/check/damaged.odb' > build/check/break_chain.tcl
	openroad -exit -no_splash build/check/break_chain.tcl
	if $(FLOORPLAN_CHECK) tdi_slice build/check/damaged.odb tests/cases/tdi_slice_bad_settings.mk --stitched > build/check/damaged.log 2>&1; then \
	  echo "floorplan check passed a damaged database"; exit 1; fi
	grep -q "FAIL layers" build/check/damaged.log
	grep -q "FAIL macros" build/check/damaged.log
	grep -q "FAIL keep-outs" build/check/damaged.log
	grep -q "FAIL chains" build/check/damaged.log
	@echo "floorplan check fails on the damaged database, as it should"

test:
	bash scripts/run_tests.sh

# Every level to GDS, then sign-off of the partition and the top, and the project's own checks on
# the final databases, the final-netlist MBIST bench, the hand-off views with their check, and the
# imaging power of both levels beside the march. The partition's sign-off runs beside the top's
# flow, which needs only the partition's layout and views, with its output in
# build/signoff/tdi_slice.log. Every later step runs whatever the steps before it gave, and the
# checks run with -k, since after runs 37 to 40 the top's clock report stopped the checks behind
# it. The target fails when any step failed.
# SIGNOFF_ARGS=--record renews runs/signoff.csv from this run's figures.
SIGNOFF_ARGS ?=
SIGNOFF_RELEASE ?= 0
SIGNOFF_THREADS_tdi_slice ?= 6
SIGNOFF_THREADS_surcoat_tdi ?= 12
signoff_level = signoff run signoff/$(1).toml -j $(SIGNOFF_THREADS_$(1)) $(SIGNOFF_ARGS)

# A release compares its figures with the record, so the release run of a level follows the run
# that records them, with its output in build/signoff/LEVEL.release
signoff_release = signoff run signoff/$(1).toml --release -j $(SIGNOFF_THREADS_$(1)) --out build/signoff/$(1).release
signoff_partition = $(call signoff_level,tdi_slice)$(if $(filter 1,$(SIGNOFF_RELEASE)), && $(call signoff_release,tdi_slice))

SIGNOFF_CHECKS = \
  "$(MAKE) --no-print-directory -k checks-tdi_slice checks-surcoat_tdi flat-timing checks-selftest" \
  "$(MAKE) --no-print-directory final-mbist final-mbist-selftest" \
  "$(MAKE) --no-print-directory views views-check" \
  "$(MAKE) --no-print-directory power-imaging power-table"

signoff:
	$(MAKE) --no-print-directory gds-tdi_slice routed-abstract-tdi_slice
	mkdir -p build/signoff
	status=0; flow=0; release=0; \
	echo "== $(signoff_partition) (beside the top's flow)"; \
	( $(signoff_partition) ) > build/signoff/tdi_slice.log 2>&1 & partition=$$!; \
	$(MAKE) --no-print-directory gds-surcoat_tdi views-surcoat_tdi || flow=1; \
	wait $$partition || { echo "== failed: $(signoff_partition)"; status=1; }; \
	cat build/signoff/tdi_slice.log; \
	if [ $$flow -ne 0 ]; then echo "== failed: the top's flow"; exit 1; fi; \
	echo "== $(call signoff_level,surcoat_tdi)"; \
	$(call signoff_level,surcoat_tdi) || { echo "== failed: $(call signoff_level,surcoat_tdi)"; status=1; }; \
	if [ "$(SIGNOFF_RELEASE)" = 1 ]; then \
	  echo "== $(call signoff_release,surcoat_tdi) (beside the checks)"; \
	  ( $(call signoff_release,surcoat_tdi) ) > build/signoff/surcoat_tdi.release.log 2>&1 & release=$$!; \
	fi; \
	for step in $(SIGNOFF_CHECKS); do \
	  echo "== $$step"; \
	  bash -c "$$step" || { echo "== failed: $$step"; status=1; }; \
	done; \
	if [ $$release -ne 0 ]; then \
	  wait $$release || { echo "== failed: $(call signoff_release,surcoat_tdi)"; status=1; }; \
	  cat build/signoff/surcoat_tdi.release.log; \
	fi; \
	exit $$status

# The release run: the same from a clean checkout, recording the figures in runs/signoff.csv,
# then sign-off at its release bars, where nothing may be open, for both levels
.PHONY: release
release:
	$(MAKE) --no-print-directory signoff SIGNOFF_ARGS=--record SIGNOFF_RELEASE=1
