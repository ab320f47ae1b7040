# Checks of the final layouts that sign-off leaves to the project, and the tests of those checks.
# Included after flow/flow.mk and flow/scan.mk, whose settings it reads.

CHECKS_BUILD ?= build/checks
CHECKS_CORNERS := slow_1p08V_125C fast_1p32V_m40C
CHECKS_SKEW_LIMIT ?= 0.5
CHECKS_PYTHON := $(or $(PYTHON_EXE),python3)

# Final database, GDS, netlist and chain file of each level
CHECKS_DB_tdi_slice ?= $(FLOW_BUILD)/tdi_slice/6_final.odb
CHECKS_DB_surcoat_tdi ?= $(FLOW_BUILD)/surcoat_tdi/6_final.odb
CHECKS_GDS_tdi_slice ?= $(FLOW_BUILD)/tdi_slice/6_final.gds
CHECKS_GDS_surcoat_tdi ?= $(FLOW_BUILD)/surcoat_tdi/6_final.gds
CHECKS_NETLIST_tdi_slice ?= $(FLOW_BUILD)/tdi_slice/6_final.v
CHECKS_NETLIST_surcoat_tdi ?= $(FLOW_BUILD)/surcoat_tdi/6_final.v
CHECKS_CHAINS_tdi_slice ?= $(SCAN_BUILD)/tdi_slice/tdi_slice.chains
CHECKS_CHAINS_surcoat_tdi ?= $(SCAN_BUILD)/surcoat_tdi/surcoat_tdi.chains

# The clock report extracts the wires itself, unless CHECKS_SIGNOFF_<level> names a sign-off
# folder whose parasitics it should read. The top times its partitions by their routed views.
CHECKS_SIGNOFF_tdi_slice ?=
CHECKS_SIGNOFF_surcoat_tdi ?=
CHECKS_LIBERTY_surcoat_tdi_slow_1p08V_125C = $(FLOW_ROUTED_ABSTRACT)/tdi_slice_slow.lib
CHECKS_LIBERTY_surcoat_tdi_fast_1p32V_m40C = $(FLOW_ROUTED_ABSTRACT)/tdi_slice_fast.lib

# A check's own lines, without the tool's messages
checks_lines = grep -v -e '^\[' -e '^ ' $(1)

.PHONY: checks-selftest flat-timing flat-timing-tdi_slice

checks-tdi_slice: clock-report-tdi_slice tm2-spacing-tdi_slice final-flush-tdi_slice antenna-tdi_slice
checks-surcoat_tdi: clock-report-surcoat_tdi tm2-spacing-surcoat_tdi final-flush-surcoat_tdi antenna-surcoat_tdi

# Clock tree (arrival, skew and slew) and utilization at both corners
clock-report-tdi_slice: $(CHECKS_DB_tdi_slice)
clock-report-surcoat_tdi: $(CHECKS_DB_surcoat_tdi) $(CHECKS_LIBERTY_surcoat_tdi_slow_1p08V_125C) \
  $(CHECKS_LIBERTY_surcoat_tdi_fast_1p32V_m40C)
clock-report-%:
	mkdir -p $(CHECKS_BUILD)/$*
	$(foreach corner,$(CHECKS_CORNERS),$(call clock_report,$*,$(corner),$(CHECKS_BUILD)/$*/clock_$(corner).log) && ) true

clock_report = ( CLOCK_DB=$(CHECKS_DB_$(1)) CLOCK_CORNER=$(2) CLOCK_WORK=$(CHECKS_BUILD)/$(1) \
  CLOCK_SKEW_LIMIT=$(CHECKS_SKEW_LIMIT) CLOCK_LIBERTY="$(CHECKS_LIBERTY_$(1)_$(2))" \
  $(if $(CHECKS_SIGNOFF_$(1)),CLOCK_SPEF=$(CHECKS_SIGNOFF_$(1))/parasitics/$(2).spef) \
  openroad -no_splash -exit scripts/clock_report.tcl > $(3) 2>&1; \
  status=$$?; $(call checks_lines,$(3)); exit $$status )

# TopMetal2 spacing. The partition has no TopMetal2, and the top carries its supply there.
CHECKS_TM2_surcoat_tdi := --require
tm2-spacing-tdi_slice: $(CHECKS_GDS_tdi_slice)
tm2-spacing-surcoat_tdi: $(CHECKS_GDS_surcoat_tdi)
tm2-spacing-%:
	$(CHECKS_PYTHON) scripts/tm2_spacing.py $(CHECKS_GDS_$*) $(CHECKS_TM2_$*)

# Antenna ratios on the GDS, with the metal and gates inside the macros
CHECKS_ANTENNA_THREADS ?= 4
antenna-tdi_slice: $(CHECKS_GDS_tdi_slice)
antenna-surcoat_tdi: $(CHECKS_GDS_surcoat_tdi)
antenna-%: scripts/antenna_strict scripts/antenna_report.py
	scripts/antenna_strict $(CHECKS_GDS_$*) $* $(CHECKS_BUILD)/$*/antenna $(CHECKS_ANTENNA_THREADS)

# Scan flush through every chain of the final netlists, the top's with its partitions'
CHECKS_FLUSH_NETLISTS_tdi_slice = $(CHECKS_NETLIST_tdi_slice)
CHECKS_FLUSH_NETLISTS_surcoat_tdi = $(CHECKS_NETLIST_surcoat_tdi) $(CHECKS_NETLIST_tdi_slice)
final-flush-tdi_slice: $(CHECKS_DB_tdi_slice) $(CHECKS_CHAINS_tdi_slice) scripts/scan_flush
final-flush-surcoat_tdi: $(CHECKS_DB_surcoat_tdi) $(CHECKS_DB_tdi_slice) $(CHECKS_CHAINS_surcoat_tdi) scripts/scan_flush
final-flush-%:
	$(call scan_flush,$*,$(CHECKS_FLUSH_NETLISTS_$*),$(CHECKS_CHAINS_$*),$(CHECKS_BUILD)/$*/flush)

# Flat timing on sign-off's netlists and parasitics, one sta session for each mode and corner:
# the whole hierarchy, or the partition alone with its own constraints
FLAT_PARTITION ?= build/signoff/tdi_slice
FLAT_TOP ?= build/signoff/surcoat_tdi
FLAT_COLUMNS := '%-14s %-8s %-18s %9s %10s %9s %10s %10s %10s %11s %s\n' level mode corner "setup ns" "TNS ns" "hold ns" "TNS ns" \
  "port hold" "reg hold" unannotated verdict

flat_timing = mkdir -p $(CHECKS_BUILD)/flat/$(1); \
  rm -f $(CHECKS_BUILD)/flat/$(1)/*.row; \
  status=0; \
  for mode in $(FLOW_MODES); do \
    for corner in $(CHECKS_CORNERS); do \
      session=$(CHECKS_BUILD)/flat/$(1)/$${mode}_$$corner; \
      FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_PARTITION=$(FLAT_PARTITION) $(2) FLAT_RESULT=$$session.row \
        sta -no_splash -exit scripts/flat_timing.tcl > $$session.log 2>&1 || status=1; \
      grep "^FLAT FAIL" $$session.log; \
    done; \
  done; \
  { printf $(FLAT_COLUMNS); cat $(foreach mode,$(FLOW_MODES),$(foreach corner,$(CHECKS_CORNERS),$(CHECKS_BUILD)/flat/$(1)/$(mode)_$(corner).row)); } \
    | tee $(CHECKS_BUILD)/flat/$(1)/summary.txt; \
  exit $$status

flat-timing:
	$(call flat_timing,surcoat_tdi,FLAT_TOP=$(FLAT_TOP))

flat-timing-tdi_slice:
	$(call flat_timing,tdi_slice,FLAT_TOP=)

# Each check must fail on a damaged input, with its own FAIL line
checks-selftest: flat-timing-selftest clock-report-selftest tm2-spacing-selftest final-flush-selftest antenna-selftest

# Flat timing: a partition without parasitics, and one whose netlist has a pin that its cell lacks
CHECKS_FLAT_TEST = $(CHECKS_BUILD)/selftest/flat
flat_test = FLAT_MODE=func FLAT_CORNER=slow_1p08V_125C FLAT_PARTITION=$(CHECKS_FLAT_TEST)/$(1) \
  sta -no_splash -exit scripts/flat_timing.tcl > $(CHECKS_FLAT_TEST)/$(1).log 2>&1

.PHONY: flat-timing-selftest clock-report-selftest tm2-spacing-selftest final-flush-selftest antenna-selftest
flat-timing-selftest: $(CHECKS_DB_tdi_slice)
	rm -rf $(CHECKS_FLAT_TEST)
	mkdir -p $(CHECKS_FLAT_TEST)/no_spef/layout $(CHECKS_FLAT_TEST)/broken/layout
	cp $(CHECKS_NETLIST_tdi_slice) $(CHECKS_FLAT_TEST)/no_spef/layout/final.v
	sed '0,/\.SCD(/s//.SCX(/' $(CHECKS_NETLIST_tdi_slice) > $(CHECKS_FLAT_TEST)/broken/layout/final.v
	if $(call flat_test,no_spef); then echo "flat timing passed without parasitics"; exit 1; fi
	grep "^FLAT FAIL.*missing .*/parasitics/slow_1p08V_125C.spef" $(CHECKS_FLAT_TEST)/no_spef.log
	if $(call flat_test,broken); then echo "flat timing passed a broken instance"; exit 1; fi
	grep "^FLAT FAIL.*port SCX not found" $(CHECKS_FLAT_TEST)/broken.log
	@echo "flat timing fails on the missing parasitics and on the broken instance, as it should"

# Clock report: skew and slew limits below the partition's, and parasitics that don't exist
CHECKS_CLOCK_TEST = $(CHECKS_BUILD)/selftest/clock
clock_test = CLOCK_DB=$(CHECKS_DB_tdi_slice) CLOCK_CORNER=slow_1p08V_125C CLOCK_WORK=$(CHECKS_CLOCK_TEST) $(2) \
  openroad -no_splash -exit scripts/clock_report.tcl > $(CHECKS_CLOCK_TEST)/$(1).log 2>&1

clock-report-selftest: $(CHECKS_DB_tdi_slice)
	rm -rf $(CHECKS_CLOCK_TEST)
	mkdir -p $(CHECKS_CLOCK_TEST)
	if $(call clock_test,skew,CLOCK_SKEW_LIMIT=0.05); then echo "clock report passed a skew over its limit"; exit 1; fi
	grep "^CLOCK FAIL.*register skew .* is over the limit of 0.05 ns" $(CHECKS_CLOCK_TEST)/skew.log
	if $(call clock_test,slew,CLOCK_SLEW_LIMIT=0.05); then echo "clock report passed a slew over its limit"; exit 1; fi
	grep "^CLOCK FAIL.*slew .* ps at the registers is over the limit of 50 ps" $(CHECKS_CLOCK_TEST)/slew.log
	if $(call clock_test,no_spef,CLOCK_SPEF=$(CHECKS_CLOCK_TEST)/none.spef); then echo "clock report passed without parasitics"; exit 1; fi
	grep "^CLOCK FAIL.*missing .*none.spef" $(CHECKS_CLOCK_TEST)/no_spef.log
	@echo "clock report fails on the skew and slew limits and on the missing parasitics, as it should"

# TopMetal2 spacing: two 8 um lines 4 um apart must fail, 6 um apart must pass
CHECKS_TM2_TEST = $(CHECKS_BUILD)/selftest/tm2
tm2-spacing-selftest: scripts/tm2_spacing.py tests/cases/tm2_lines.py
	mkdir -p $(CHECKS_TM2_TEST)
	$(CHECKS_PYTHON) tests/cases/tm2_lines.py 4 $(CHECKS_TM2_TEST)/lines_4um.gds
	$(CHECKS_PYTHON) tests/cases/tm2_lines.py 6 $(CHECKS_TM2_TEST)/lines_6um.gds
	if $(CHECKS_PYTHON) scripts/tm2_spacing.py $(CHECKS_TM2_TEST)/lines_4um.gds > $(CHECKS_TM2_TEST)/lines_4um.log 2>&1; then \
	  echo "TopMetal2 check passed lines 4 um apart"; exit 1; fi
	grep "^TM2.bR violation: space 4.000 um" $(CHECKS_TM2_TEST)/lines_4um.log
	grep -q "^TM2 FAIL" $(CHECKS_TM2_TEST)/lines_4um.log
	$(CHECKS_PYTHON) scripts/tm2_spacing.py $(CHECKS_TM2_TEST)/lines_6um.gds
	@echo "TopMetal2 check fails at 4 um and passes at 6 um, as it should"

# Antenna check: a gate with 500 um of Metal2 must fail, with 205 um it stands, and with a diode
# joined on Metal1 it passes
CHECKS_ANTENNA_TEST = $(CHECKS_BUILD)/selftest/antenna
antenna_test = $(CHECKS_PYTHON) tests/cases/antenna_gate.py $(2) $(CHECKS_ANTENNA_TEST)/$(1).gds $(3) && \
  scripts/antenna_strict $(CHECKS_ANTENNA_TEST)/$(1).gds antenna_gate $(CHECKS_ANTENNA_TEST)/$(1) 1 \
  > $(CHECKS_ANTENNA_TEST)/$(1).log 2>&1
antenna-selftest: scripts/antenna_strict scripts/antenna_report.py tests/cases/antenna_gate.py
	mkdir -p $(CHECKS_ANTENNA_TEST)
	if $(call antenna_test,long,500); then echo "antenna check passed a gate with 500 um of Metal2"; exit 1; fi
	grep "^over the limit: gate at (1.0, 0.5) um: 504.8 from Metal2 on" $(CHECKS_ANTENNA_TEST)/long.log
	grep -q "^ANTENNA FAIL" $(CHECKS_ANTENNA_TEST)/long.log
	$(call antenna_test,standing,205)
	grep "^over 200, within the 220 that may stand: gate at (1.0, 0.5) um: 209.8" $(CHECKS_ANTENNA_TEST)/standing.log
	$(call antenna_test,diode,500,--diode)
	grep "^ANTENNA PASS antenna_gate: 0 gates" $(CHECKS_ANTENNA_TEST)/diode.log
	@echo "antenna check fails on the long line, lets 209.8 stand and passes the diode, as it should"

# Scan flush: the partition's final netlist with the scan inputs of two chains swapped
CHECKS_FLUSH_TEST = $(CHECKS_BUILD)/selftest/flush
final-flush-selftest: $(CHECKS_DB_tdi_slice) $(CHECKS_CHAINS_tdi_slice) scripts/scan_flush scripts/swap_scan_inputs
	mkdir -p $(CHECKS_FLUSH_TEST)
	scripts/swap_scan_inputs $(CHECKS_NETLIST_tdi_slice) $(CHECKS_CHAINS_tdi_slice) $(CHECKS_FLUSH_TEST)/tdi_slice.v
	if $(call scan_flush,tdi_slice,$(CHECKS_FLUSH_TEST)/tdi_slice.v,$(CHECKS_CHAINS_tdi_slice),$(CHECKS_FLUSH_TEST)/work) \
	  > $(CHECKS_FLUSH_TEST)/flush.log 2>&1; then \
	  echo "scan flush passed a final netlist with swapped scan inputs"; exit 1; fi
	grep "^FAIL chain" $(CHECKS_FLUSH_TEST)/flush.log
	grep -q "^FAIL chain 0:" $(CHECKS_FLUSH_TEST)/flush.log
	grep -q "^FAIL chain 1:" $(CHECKS_FLUSH_TEST)/flush.log
	@echo "scan flush fails on the final netlist with swapped scan inputs, as it should"
