# Hand-off views of both levels in one folder, with a manifest, and their check against flat timing.
# Included after flow/flow.mk, flow/scan.mk and scripts/checks.mk, whose settings it reads.

VIEWS_DIR ?= build/views
VIEWS_WORK ?= $(VIEWS_DIR).work
VIEWS_RUN ?= unrecorded
VIEWS_LEVELS := tdi_slice surcoat_tdi
VIEWS_SPEF_CORNERS := slow fast

# The constraint sessions only read and write, so one thread each, and make -j2 runs two at a time
VIEWS_THREADS := 1

# Abstracts: the routed partition's, which the top was built and signed off with, and the top's own
VIEWS_ABSTRACT_tdi_slice := $(FLOW_ROUTED_ABSTRACT)
VIEWS_ABSTRACT_surcoat_tdi := $(FLOW_TOP_VIEWS)

# The top's constraints are written with the routed partition's views, as its final stage read them
VIEWS_SDC_INPUTS_surcoat_tdi := $(FLOW_ROUTED_VIEWS)
VIEWS_SDC_VARS_surcoat_tdi := PARTITION_VIEWS=$(FLOW_ROUTED_ABSTRACT)

# An OpenROAD session in a level's ORFS settings, with its logs under VIEWS_WORK: level, script,
# log name, extra variables
views_run = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_DIR)/$(1)/config.mk \
  WORK_HOME=$(VIEWS_WORK)/orfs/$(1) NUM_CORES=$(VIEWS_THREADS) FLOW_BUILD=$(FLOW_BUILD)/$(1) \
  FLOW_SCRIPTS=$(FLOW_DIR)/scripts run RUN_SCRIPT=$(2) RUN_LOG_NAME_STEM=$(3) $(4)

# A copy: view, file copied, the flow's target that writes it
define views_copy
$(1): $(3)
	mkdir -p $$(@D)
	cp $(2) $$@

VIEWS_FILES += $(1)
endef

# The views of a level. The netlist comes from the session that writes the final database, and the
# parasitics from the sessions that write the routed views, one corner each, as sign-off extracts
# one corner a session.
define views_level
$(eval $(call views_copy,$(VIEWS_DIR)/$(1)/$(1).gds,$(FLOW_BUILD)/$(1)/6_final.gds,$(FLOW_BUILD)/$(1)/6_final.gds))
$(eval $(call views_copy,$(VIEWS_DIR)/$(1)/$(1).lef,$(VIEWS_ABSTRACT_$(1))/$(1).lef,$(VIEWS_ABSTRACT_$(1))/$(1).lef))
$(foreach corner,$(FLOW_VIEW_CORNERS),$(eval $(call views_copy,$(VIEWS_DIR)/$(1)/$(1)_$(corner).lib,$(VIEWS_ABSTRACT_$(1))/$(1)_$(corner).lib,$(VIEWS_ABSTRACT_$(1))/$(1)_$(corner).lib)))
$(eval $(call views_copy,$(VIEWS_DIR)/$(1)/$(1).v,$(FLOW_BUILD)/$(1)/6_final.v,$(FLOW_BUILD)/$(1)/6_final.odb))
$(foreach corner,$(VIEWS_SPEF_CORNERS),$(eval $(call views_copy,$(VIEWS_DIR)/$(1)/$(1)_$(corner).spef,$(FLOW_BUILD)/$(1)/6_final_view_$(corner).spef,$(VIEWS_ABSTRACT_$(1))/$(1).lef)))
$(eval $(call views_copy,$(VIEWS_DIR)/$(1)/$(1).chains,$(SCAN_BUILD)/$(1)/$(1).chains,$(SCAN_BUILD)/$(1)/$(1).chains))

$(VIEWS_DIR)/$(1)/$(1)_%.sdc: $(FLOW_BUILD)/$(1)/6_final.odb $(VIEWS_ABSTRACT_$(1))/$(1).lef $(FLOW_DIR)/scripts/handoff_sdc.tcl \
  $(FLOW_DIR)/$(1)/config.mk \
  $(wildcard sdc/$(1)/*.sdc) $(VIEWS_SDC_INPUTS_$(1))
	$$(call views_run,$(1),$(FLOW_DIR)/scripts/handoff_sdc.tcl,handoff_sdc_$$*,HANDOFF_MODE=$$* HANDOFF_SDC=$$@ $(VIEWS_SDC_VARS_$(1)))

VIEWS_FILES += $(foreach mode,$(FLOW_MODES),$(VIEWS_DIR)/$(1)/$(1)_$(mode).sdc)
endef

$(foreach level,$(VIEWS_LEVELS),$(eval $(call views_level,$(level))))

# The manifest is written afresh each time, for the commit and run of this call
.PHONY: views
views: $(VIEWS_FILES) scripts/views_manifest.py
	python3 scripts/views_manifest.py --run $(VIEWS_RUN) --folder $(VIEWS_DIR) $(VIEWS_FILES:$(VIEWS_DIR)/%=%)

# Check of the views: each level's LEF and Liberty read back with its netlist, and in every mode
# at both corners the top timed on the partition's Liberty view, the partition's own paths timed
# on its netlist, and the worse of the two against the last flat timing report (make flat-timing)
VIEWS_CHECK_DIR ?= $(VIEWS_WORK)/check
VIEWS_FLAT ?= $(CHECKS_BUILD)/flat/surcoat_tdi
VIEWS_SESSIONS := $(foreach mode,$(FLOW_MODES),$(foreach corner,$(CHECKS_CORNERS),$(mode)_$(corner)))

# Flat timing counts the port budgets from the register nearest the mean clock arrival of all
# registers, the partitions' too. The hand-off constraints, like sign-off of the top, count them
# from the top's own registers. The two reference registers' late arrivals differ by 0.417 ns at
# the slow corner and 0.148 ns at the fast one on release 1.0's layouts, so a port path may differ
# by that much. There setup differed by -0.193 to 0.000 ns, and hold by -0.011 to +0.006 ns, where
# the partition's own paths are timed from a driving cell rather than the top's tree. Hold was
# then compared over all paths, since no port path set it. On release 1.1's top a port path
# (scan_in[5] through its port buffer) set the flat hold at the slow corner, 0.098 ns under the
# views', so hold is now compared apart: paths from input ports with the setup tolerance, and
# all other paths with the hold tolerance.
VIEWS_SETUP_TOLERANCE ?= 0.45
VIEWS_HOLD_TOLERANCE ?= 0.03

# A timing session: views folder, level, mode_corner, output folder, and a flat timing folder in
# place of the last flat timing run
views_mode = $(firstword $(subst _, ,$(1)))
views_timing = VIEWS_DIR=$(1) VIEWS_CHECK=timing VIEWS_LEVEL=$(2) VIEWS_MODE=$(call views_mode,$(3)) \
  VIEWS_CORNER=$(patsubst $(call views_mode,$(3))_%,%,$(3)) VIEWS_RESULT=$(4)/$(3).$(2).row \
  VIEWS_PARTITION_RESULT=$(4)/$(3).tdi_slice.row VIEWS_FLAT=$(or $(5),$(VIEWS_FLAT)) \
  VIEWS_FLAT_TOP=$(FLAT_TOP) VIEWS_FLAT_PARTITION=$(FLAT_PARTITION) \
  VIEWS_SETUP_TOLERANCE=$(VIEWS_SETUP_TOLERANCE) VIEWS_HOLD_TOLERANCE=$(VIEWS_HOLD_TOLERANCE) \
  sta -no_splash -exit scripts/views_check.tcl > $(4)/$(3).$(2).log 2>&1

# Both sessions of a mode and corner, the partition's first: views folder, mode_corner, output
# folder, and a flat timing folder in place of the last flat timing run
views_pair = mkdir -p $(3); \
  rm -f $(3)/$(2).*.row; \
  status=0; \
  $(call views_timing,$(1),tdi_slice,$(2),$(3)) || status=1; \
  grep "^VIEWS " $(3)/$(2).tdi_slice.log; \
  $(call views_timing,$(1),surcoat_tdi,$(2),$(3),$(4)) || status=1; \
  grep "^VIEWS " $(3)/$(2).surcoat_tdi.log; \
  test $$status = 0

# The abstracts of a level: views folder, level, output folder
views_abstract = mkdir -p $(3); \
  VIEWS_DIR=$(1) VIEWS_CHECK=abstract VIEWS_LEVEL=$(2) \
  openroad -no_splash -exit -threads 1 scripts/views_check.tcl > $(3)/abstract.$(2).log 2>&1; \
  status=$$?; \
  grep "^VIEWS\|^$(2):" $(3)/abstract.$(2).log; \
  test $$status = 0

VIEWS_COLUMNS := level mode corner "setup ns" "hold ns" "partition setup" "partition hold" "flat setup" \
  "port hold" "flat port hold" "reg hold" "flat reg hold" "setup diff" "port hold diff" "reg hold diff" verdict
VIEWS_FORMAT := '%-12s %-8s %-16s %9s %8s %16s %15s %11s %10s %15s %9s %14s %11s %15s %14s %s\n'

.PHONY: views-check views-selftest $(addprefix views-abstract-,$(VIEWS_LEVELS)) $(addprefix views-timing-,$(VIEWS_SESSIONS))
$(addprefix views-abstract-,$(VIEWS_LEVELS)): views-abstract-%: $(VIEWS_FILES)
	@$(call views_abstract,$(VIEWS_DIR),$*,$(VIEWS_CHECK_DIR))

$(addprefix views-timing-,$(VIEWS_SESSIONS)): views-timing-%: $(VIEWS_FILES)
	@$(call views_pair,$(VIEWS_DIR),$*,$(VIEWS_CHECK_DIR))

views-check: $(addprefix views-abstract-,$(VIEWS_LEVELS)) $(addprefix views-timing-,$(VIEWS_SESSIONS))
	@{ printf $(VIEWS_FORMAT) $(VIEWS_COLUMNS); \
	  for session in $(VIEWS_SESSIONS); do \
	    xargs printf $(VIEWS_FORMAT) < $(VIEWS_CHECK_DIR)/$$session.surcoat_tdi.row; \
	  done; } | tee $(VIEWS_CHECK_DIR)/summary.txt

# The check's own test, on copies of the views with one file damaged in each: the top's clk period
# in func cut by 1 ns, the setup arc of adc_valid taken out of the partition's slow Liberty view,
# and the pin adc_valid taken out of the partition's LEF; and on the views against copies of flat
# timing's row, one with the register paths' hold raised by 0.1 ns and one without the hold
# figures of port and register paths
VIEWS_SELFTEST_DIR = $(VIEWS_WORK)/selftest

# A copy of the views as links, with one file to be replaced: case, file inside the views folder
views_damaged = rm -rf $(VIEWS_SELFTEST_DIR)/$(1); \
  for file in $(VIEWS_FILES:$(VIEWS_DIR)/%=%); do \
    mkdir -p $$(dirname $(VIEWS_SELFTEST_DIR)/$(1)/$$file); \
    ln -s $(abspath $(VIEWS_DIR))/$$file $(VIEWS_SELFTEST_DIR)/$(1)/$$file; \
  done; \
  rm $(VIEWS_SELFTEST_DIR)/$(1)/$(2)

VIEWS_SETUP_ARC := '/^    pin\("adc_valid"\)/ { inside = 1 } \
  /^    pin\(/ && !/"adc_valid"/ { inside = 0 } \
  inside && /^      timing\(\) \{$$/ { group = 1; text = "" } \
  group { text = text $$0 "\n"; if ($$0 ~ /^      \}$$/) { group = 0; if (text !~ /setup_rising/) printf "%s", text }; next } \
  { print }'

views-selftest: $(VIEWS_FILES)
	$(call views_damaged,period,surcoat_tdi/surcoat_tdi_func.sdc)
	sed 's/^create_clock -name clk -period 8.6950 /create_clock -name clk -period 7.6950 /' \
	  $(VIEWS_DIR)/surcoat_tdi/surcoat_tdi_func.sdc > $(VIEWS_SELFTEST_DIR)/period/surcoat_tdi/surcoat_tdi_func.sdc
	grep -q "^create_clock -name clk -period 7.6950 " $(VIEWS_SELFTEST_DIR)/period/surcoat_tdi/surcoat_tdi_func.sdc
	@if ( $(call views_pair,$(VIEWS_SELFTEST_DIR)/period,func_slow_1p08V_125C,$(VIEWS_SELFTEST_DIR)/period.check) ); then \
	  echo "views check passed a clock period cut by 1 ns"; exit 1; fi
	grep -q "^VIEWS FAIL surcoat_tdi func slow_1p08V_125C: setup .* over the tolerance" \
	  $(VIEWS_SELFTEST_DIR)/period.check/func_slow_1p08V_125C.surcoat_tdi.log
	$(call views_damaged,arc,tdi_slice/tdi_slice_slow.lib)
	awk $(VIEWS_SETUP_ARC) $(VIEWS_DIR)/tdi_slice/tdi_slice_slow.lib > $(VIEWS_SELFTEST_DIR)/arc/tdi_slice/tdi_slice_slow.lib
	test "$$(grep -c setup_rising $(VIEWS_SELFTEST_DIR)/arc/tdi_slice/tdi_slice_slow.lib)" = \
	  "$$(( $$(grep -c setup_rising $(VIEWS_DIR)/tdi_slice/tdi_slice_slow.lib) - 1 ))"
	@if ( $(call views_pair,$(VIEWS_SELFTEST_DIR)/arc,func_slow_1p08V_125C,$(VIEWS_SELFTEST_DIR)/arc.check) ); then \
	  echo "views check passed a partition view without a setup arc"; exit 1; fi
	grep -q "^VIEWS FAIL surcoat_tdi func slow_1p08V_125C: u_slice0/adc_valid has no setup arc" \
	  $(VIEWS_SELFTEST_DIR)/arc.check/func_slow_1p08V_125C.surcoat_tdi.log
	$(call views_damaged,pin,tdi_slice/tdi_slice.lef)
	sed '/^  PIN adc_valid$$/,/^  END adc_valid$$/d' $(VIEWS_DIR)/tdi_slice/tdi_slice.lef > $(VIEWS_SELFTEST_DIR)/pin/tdi_slice/tdi_slice.lef
	@if ( $(call views_abstract,$(VIEWS_SELFTEST_DIR)/pin,tdi_slice,$(VIEWS_SELFTEST_DIR)/pin.check) ); then \
	  echo "views check passed a partition LEF without the pin adc_valid"; exit 1; fi
	grep -q "^VIEWS FAIL abstract tdi_slice: pins of tdi_slice_slow.lib not in tdi_slice.lef: adc_valid (1 in all)$$" \
	  $(VIEWS_SELFTEST_DIR)/pin.check/abstract.tdi_slice.log
	rm -rf $(VIEWS_SELFTEST_DIR)/flat_hold $(VIEWS_SELFTEST_DIR)/flat_old
	mkdir -p $(VIEWS_SELFTEST_DIR)/flat_hold $(VIEWS_SELFTEST_DIR)/flat_old
	awk 'NF == 11 { $$9 = sprintf("%.3f", $$9 + 0.1); print }' $(VIEWS_FLAT)/func_slow_1p08V_125C.row \
	  > $(VIEWS_SELFTEST_DIR)/flat_hold/func_slow_1p08V_125C.row
	test -s $(VIEWS_SELFTEST_DIR)/flat_hold/func_slow_1p08V_125C.row
	@if ( $(call views_pair,$(VIEWS_DIR),func_slow_1p08V_125C,$(VIEWS_SELFTEST_DIR)/flat_hold.check,$(VIEWS_SELFTEST_DIR)/flat_hold) ); then \
	  echo "views check passed flat register-path hold 0.1 ns above the views'"; exit 1; fi
	grep -q "^VIEWS FAIL surcoat_tdi func slow_1p08V_125C: hold from registers .* over the tolerance" \
	  $(VIEWS_SELFTEST_DIR)/flat_hold.check/func_slow_1p08V_125C.surcoat_tdi.log
	awk 'NF == 11 { $$8 = ""; $$9 = ""; print }' $(VIEWS_FLAT)/func_slow_1p08V_125C.row \
	  > $(VIEWS_SELFTEST_DIR)/flat_old/func_slow_1p08V_125C.row
	test -s $(VIEWS_SELFTEST_DIR)/flat_old/func_slow_1p08V_125C.row
	@if ( $(call views_pair,$(VIEWS_DIR),func_slow_1p08V_125C,$(VIEWS_SELFTEST_DIR)/flat_old.check,$(VIEWS_SELFTEST_DIR)/flat_old) ); then \
	  echo "views check passed a flat timing row without its hold figures of port and register paths"; exit 1; fi
	grep -q "^VIEWS FAIL surcoat_tdi func slow_1p08V_125C: flat timing row .* has 9 fields, not 11" \
	  $(VIEWS_SELFTEST_DIR)/flat_old.check/func_slow_1p08V_125C.surcoat_tdi.log
	@echo "views check fails on the cut clock period, the missing setup arc, the missing LEF pin, the raised"
	@echo "register-path hold and the flat row without its hold figures, as it should"
