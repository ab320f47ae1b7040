# Release 1.2: the project's own checks, bench, views and imaging power on the ECO'd top

ECO_SIGNOFF := build/signoff/surcoat_tdi_line_count
ECO_CHECKS_BUILD := $(ECO_BUILD)/checks
ECO_SCAN_BUILD := $(ECO_BUILD)/scan
ECO_FINAL_BUILD := $(ECO_BUILD)/final
ECO_VIEWS := $(ECO_BUILD)/views
ECO_VIEWS_WORK := $(ECO_VIEWS).work
ECO_TOP_VIEWS := $(ECO_DIR)/views

# Inputs from the ECO stage and from release 1.1's partition, read as they stand. They are named
# by absolute path, which no rule of the flow or of the ECO makes, and make then only checks that
# they exist. A missing file stops the target, and no sub-make computes the flow's stage keys
# again, which could rebuild the frozen partition.
ECO_FINAL_DB := $(abspath $(ECO_DIR)/6_final.odb)
ECO_FINAL_GDS := $(abspath $(ECO_DIR)/6_final.gds)
ECO_FINAL_NETLIST := $(abspath $(ECO_DIR)/6_final.v)
ECO_PARTITION_DIR := $(abspath $(FLOW_BUILD)/tdi_slice)
ECO_PARTITION_VIEWS := $(abspath $(FLOW_ROUTED_ABSTRACT))
ECO_PARTITION_LIBS := $(foreach corner,$(FLOW_VIEW_CORNERS),$(ECO_PARTITION_VIEWS)/tdi_slice_$(corner).lib)
ECO_PARTITION_CHAINS := $(abspath $(FLOW_PARTITION_CHAINS))

# Chain file
ECO_FINAL_CHAINS := $(ECO_SCAN_BUILD)/surcoat_tdi/surcoat_tdi.chains

$(ECO_FINAL_CHAINS): $(ECO_FINAL_DB) scripts/write_scan_chains.tcl $(ECO_PARTITION_CHAINS)
	mkdir -p $(@D)
	SCAN_DB=$< SCAN_CHAINS=$@ SCAN_PARTITION_CHAINS=$(ECO_PARTITION_CHAINS) \
	  openroad -exit -no_splash scripts/write_scan_chains.tcl

.PHONY: eco-scan-chains
eco-scan-chains: $(ECO_FINAL_CHAINS)

# Checks of the final layout
ECO_CHECK_VARS = CHECKS_BUILD=$(ECO_CHECKS_BUILD) \
  CHECKS_DB_surcoat_tdi=$(ECO_FINAL_DB) CHECKS_GDS_surcoat_tdi=$(ECO_FINAL_GDS) \
  CHECKS_NETLIST_surcoat_tdi=$(ECO_FINAL_NETLIST) CHECKS_CHAINS_surcoat_tdi=$(ECO_FINAL_CHAINS) \
  CHECKS_DB_tdi_slice=$(ECO_PARTITION_DIR)/6_final.odb CHECKS_NETLIST_tdi_slice=$(ECO_PARTITION_DIR)/6_final.v \
  CHECKS_LIBERTY_surcoat_tdi_slow_1p08V_125C=$(ECO_PARTITION_VIEWS)/tdi_slice_slow.lib \
  CHECKS_LIBERTY_surcoat_tdi_fast_1p32V_m40C=$(ECO_PARTITION_VIEWS)/tdi_slice_fast.lib \
  FLAT_TOP=$(ECO_SIGNOFF)

.PHONY: eco-checks
eco-checks:
	$(MAKE) --no-print-directory -k checks-surcoat_tdi flat-timing $(ECO_CHECK_VARS)

# MBIST and the TAP on the final netlists
ECO_FINAL_VARS = FINAL_BUILD=$(ECO_FINAL_BUILD) FINAL_TOP_NETLIST=$(ECO_FINAL_NETLIST) \
  FINAL_SLICE_NETLIST=$(ECO_PARTITION_DIR)/6_final.v FINAL_SOURCES="$(FINAL_SOURCES:tb/%=$(ECO_BUILD)/tb/%)"

.PHONY: eco-final-mbist eco-final-mbist-selftest
eco-final-mbist: $(ECO_BUILD)/tb/.patched
	$(MAKE) --no-print-directory final-mbist $(ECO_FINAL_VARS)

eco-final-mbist-selftest: $(ECO_BUILD)/tb/.patched
	$(MAKE) --no-print-directory final-mbist-selftest $(ECO_FINAL_VARS)

# LEF and Liberty of the ECO'd top, one corner a session as the flow writes release 1.1's. The
# same sessions write the parasitics that the hand-off takes. NUM_CORES, given again, overrides
# the eight threads of eco_run.
ECO_VIEWS_THREADS := 4

$(ECO_TOP_VIEWS)/surcoat_tdi.lef: $(ECO_FINAL_DB) $(FLOW_DIR)/scripts/abstract.tcl $(FLOW_DIR)/scripts/extracted.tcl \
  $(FLOW_DIR)/surcoat_tdi/config.mk $(FLOW_DIR)/surcoat_tdi/layer_rc.tcl $(wildcard sdc/surcoat_tdi/*.sdc) $(ECO_PARTITION_LIBS)
	$(foreach corner,$(FLOW_VIEW_CORNERS),$(call eco_run,$(FLOW_DIR)/scripts/abstract.tcl,views_$(corner),VIEW_CORNER=$(corner) \
	  VIEW_STAGE=6_final VIEW_DIR=$(ECO_TOP_VIEWS) VIEW_ROUTED=1 PARTITION_VIEWS=$(FLOW_ROUTED_ABSTRACT) \
	  NUM_CORES=$(ECO_VIEWS_THREADS)) && ) true

$(foreach corner,$(FLOW_VIEW_CORNERS),$(ECO_TOP_VIEWS)/surcoat_tdi_$(corner).lib $(abspath $(ECO_DIR))/6_final_view_$(corner).spef): \
  $(ECO_TOP_VIEWS)/surcoat_tdi.lef
	@test -f $@

# An OpenROAD session on a level's final database in its ORFS settings, with its logs under
# the views' work folder: level, database folder, script, log name, extra variables
eco_views_run = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_DIR)/$(1)/config.mk \
  WORK_HOME=$(ECO_VIEWS_WORK)/orfs/$(1) NUM_CORES=$(VIEWS_THREADS) FLOW_BUILD=$(2) \
  FLOW_SCRIPTS=$(FLOW_DIR)/scripts run RUN_SCRIPT=$(3) RUN_LOG_NAME_STEM=$(4) $(5)

# Hand-off views of each level: the ECO'd top's, and release 1.1's partition
ECO_VIEWS_DB_surcoat_tdi := $(ECO_DIR)
ECO_VIEWS_DB_tdi_slice := $(FLOW_BUILD)/tdi_slice
ECO_VIEWS_ABSTRACT_surcoat_tdi := $(ECO_TOP_VIEWS)
ECO_VIEWS_ABSTRACT_tdi_slice := $(ECO_PARTITION_VIEWS)
ECO_VIEWS_CHAINS_surcoat_tdi := $(ECO_FINAL_CHAINS)
ECO_VIEWS_CHAINS_tdi_slice := $(ECO_PARTITION_CHAINS)
ECO_VIEWS_SDC_INPUTS_surcoat_tdi := $(ECO_PARTITION_LIBS)
ECO_VIEWS_SDC_VARS_surcoat_tdi := PARTITION_VIEWS=$(FLOW_ROUTED_ABSTRACT)

# A copy: view, file copied
define eco_views_copy
$(1): $(2)
	mkdir -p $$(@D)
	cp $(2) $$@

ECO_VIEWS_FILES += $(1)
endef

define eco_views_level
$(eval $(call eco_views_copy,$(ECO_VIEWS)/$(1)/$(1).gds,$(abspath $(ECO_VIEWS_DB_$(1)))/6_final.gds))
$(eval $(call eco_views_copy,$(ECO_VIEWS)/$(1)/$(1).lef,$(ECO_VIEWS_ABSTRACT_$(1))/$(1).lef))
$(foreach corner,$(FLOW_VIEW_CORNERS),$(eval $(call eco_views_copy,$(ECO_VIEWS)/$(1)/$(1)_$(corner).lib,$(ECO_VIEWS_ABSTRACT_$(1))/$(1)_$(corner).lib)))
$(eval $(call eco_views_copy,$(ECO_VIEWS)/$(1)/$(1).v,$(abspath $(ECO_VIEWS_DB_$(1)))/6_final.v))
$(foreach corner,$(VIEWS_SPEF_CORNERS),$(eval $(call eco_views_copy,$(ECO_VIEWS)/$(1)/$(1)_$(corner).spef,$(abspath $(ECO_VIEWS_DB_$(1)))/6_final_view_$(corner).spef)))
$(eval $(call eco_views_copy,$(ECO_VIEWS)/$(1)/$(1).chains,$(ECO_VIEWS_CHAINS_$(1))))

$(ECO_VIEWS)/$(1)/$(1)_%.sdc: $(abspath $(ECO_VIEWS_DB_$(1)))/6_final.odb $(ECO_VIEWS_ABSTRACT_$(1))/$(1).lef \
  $(FLOW_DIR)/scripts/handoff_sdc.tcl $(FLOW_DIR)/$(1)/config.mk $(wildcard sdc/$(1)/*.sdc) $(ECO_VIEWS_SDC_INPUTS_$(1))
	$$(call eco_views_run,$(1),$(ECO_VIEWS_DB_$(1)),$(FLOW_DIR)/scripts/handoff_sdc.tcl,handoff_sdc_$$*,HANDOFF_MODE=$$* HANDOFF_SDC=$$@ $(ECO_VIEWS_SDC_VARS_$(1)))

ECO_VIEWS_FILES += $(foreach mode,$(FLOW_MODES),$(ECO_VIEWS)/$(1)/$(1)_$(mode).sdc)
endef

$(foreach level,$(VIEWS_LEVELS),$(eval $(call eco_views_level,$(level))))

.PHONY: eco-views
eco-views: $(ECO_VIEWS_FILES) scripts/views_manifest.py
	python3 scripts/views_manifest.py --run $(VIEWS_RUN) --folder $(ECO_VIEWS) $(ECO_VIEWS_FILES:$(ECO_VIEWS)/%=%)

# Check of the views against flat timing of the ECO'd top (make eco-checks)
ECO_VIEWS_CHECK := $(ECO_VIEWS_WORK)/check
ECO_FLAT := $(ECO_CHECKS_BUILD)/flat/surcoat_tdi

.PHONY: eco-views-check $(addprefix eco-views-abstract-,$(VIEWS_LEVELS)) $(addprefix eco-views-timing-,$(VIEWS_SESSIONS))
$(addprefix eco-views-abstract-,$(VIEWS_LEVELS)): eco-views-abstract-%: $(ECO_VIEWS_FILES)
	@$(call views_abstract,$(ECO_VIEWS),$*,$(ECO_VIEWS_CHECK))

# views_timing takes the flat top's netlist from FLAT_TOP, so these sessions set it to the ECO's sign-off
$(addprefix eco-views-timing-,$(VIEWS_SESSIONS)): FLAT_TOP = $(ECO_SIGNOFF)
$(addprefix eco-views-timing-,$(VIEWS_SESSIONS)): eco-views-timing-%: $(ECO_VIEWS_FILES)
	@$(call views_pair,$(ECO_VIEWS),$*,$(ECO_VIEWS_CHECK),$(ECO_FLAT))

eco-views-check: $(addprefix eco-views-abstract-,$(VIEWS_LEVELS)) $(addprefix eco-views-timing-,$(VIEWS_SESSIONS))
	@{ printf $(VIEWS_FORMAT) $(VIEWS_COLUMNS); \
	  for session in $(VIEWS_SESSIONS); do \
	    xargs printf $(VIEWS_FORMAT) < $(ECO_VIEWS_CHECK)/$$session.surcoat_tdi.row; \
	  done; } | tee $(ECO_VIEWS_CHECK)/summary.txt

# Imaging power. The partition copies count with release 1.1's partition run (make
# power-imaging), which is not run again, so its report must be there.
ECO_IMAGING_PARTITION := $(POWER_SIGNOFF)/tdi_slice.imaging/report.json

.PHONY: eco-power-imaging eco-power-table
eco-power-imaging: $(ECO_BUILD)/rtl/.patched $(ECO_BUILD)/tb/.patched $(ECO_IMAGING_PARTITION)
	signoff run signoff/surcoat_tdi_line_count.imaging.toml --only power -j $(POWER_THREADS) \
	  --out $(POWER_SIGNOFF)/surcoat_tdi_line_count.imaging

eco-power-table:
	python3 scripts/power_windows.py surcoat_tdi_line_count $(ECO_SIGNOFF)/report.json \
	  $(POWER_SIGNOFF)/surcoat_tdi_line_count.imaging/report.json
