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

# Every level to GDS, then sign-off of the partition and the top, and the project's own checks
# on the final databases. The partition's sign-off runs beside the top's flow, which needs only
# the partition's layout and views, with its output in build/signoff/tdi_slice.log. Every later
# step runs whatever the steps before it gave, and the checks run with -k, since after runs 37 to
# 40 the top's clock report stopped the checks behind it. The target fails when any step failed.
# SIGNOFF_ARGS=--record renews runs/signoff.csv from this run's figures; 'make release' applies
# sign-off's release bars as well.
SIGNOFF_ARGS ?=
SIGNOFF_THREADS_tdi_slice ?= 6
SIGNOFF_THREADS_surcoat_tdi ?= 12
SIGNOFF_PARTITION = signoff run signoff/tdi_slice.toml -j $(SIGNOFF_THREADS_tdi_slice) $(SIGNOFF_ARGS)
SIGNOFF_STEPS = \
  "signoff run signoff/surcoat_tdi.toml -j $(SIGNOFF_THREADS_surcoat_tdi) $(SIGNOFF_ARGS)" \
  "$(MAKE) --no-print-directory -k checks-tdi_slice checks-surcoat_tdi flat-timing checks-selftest" \
  "$(MAKE) --no-print-directory final-mbist final-mbist-selftest"

.PHONY: release
signoff:
	$(MAKE) --no-print-directory gds-tdi_slice routed-abstract-tdi_slice
	mkdir -p build/signoff
	status=0; flow=0; \
	echo "== $(SIGNOFF_PARTITION) (beside the top's flow)"; \
	( $(SIGNOFF_PARTITION) > build/signoff/tdi_slice.log 2>&1 ) & partition=$$!; \
	$(MAKE) --no-print-directory gds-surcoat_tdi views-surcoat_tdi || flow=1; \
	wait $$partition || { echo "== failed: $(SIGNOFF_PARTITION)"; status=1; }; \
	cat build/signoff/tdi_slice.log; \
	if [ $$flow -ne 0 ]; then echo "== failed: the top's flow"; exit 1; fi; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "== $$step"; \
	  bash -c "$$step" || { echo "== failed: $$step"; status=1; }; \
	done; \
	exit $$status

# The release run: the same, from a clean checkout, at sign-off's release bars (nothing may be
# open), recording its figures in runs/signoff.csv
release:
	$(MAKE) --no-print-directory signoff SIGNOFF_ARGS="--release --record"
