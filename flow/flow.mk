# Physical flow of both levels: ORFS through synthesis, then our own stages.
# Every stage keeps a key, the hash of its inputs' content and of the previous
# stage's key, and runs again only when that key changes.

FLOW_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
FLOW_BUILD := build/flow
FLOW_THREADS := 8
# The partition's synthesis reads the RTL that its design file lists, so that a change to
# the top's own units leaves it as it is. The top reads the partition from its Liberty view
# only: with the partition's RTL beside the view, the SystemVerilog reader hands the black box
# the partition's genvars as parameters.
flow_design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)
FLOW_RTL_tdi_slice := $(call flow_design_files,tdi_slice)
FLOW_RTL_surcoat_tdi := $(filter-out rtl/tdi_slice.sv,$(sort $(wildcard rtl/*.sv)))
FLOW_MODES := func shift capture mbist

# Stages after synthesis, as stem:target:previous stem
FLOW_STAGES := \
  2_1_floorplan:floorplan:1_synth \
  2_2_macros:macros:2_1_floorplan \
  2_3_pins:pins:2_2_macros \
  2_4_scan:scan:2_3_pins \
  2_5_pdn:pdn:2_4_scan \
  3_1_global_place:global-place:2_5_pdn \
  3_2_scan_stitch:scan-stitch:3_1_global_place \
  3_3_detail_place:place:3_2_scan_stitch \
  4_cts:cts:3_3_detail_place \
  5_1_global_route:global-route:4_cts \
  5_2_detail_route:route:5_1_global_route \
  5_3_eco:eco:5_2_detail_route \
  6_final:final:5_3_eco
FLOW_PLACED := 3_3_detail_place

# The top's ECO routes the whole level again, and a patch on its extracted routed database
# repairs what that routing left over its limits
FLOW_STAGES_tdi_slice := $(FLOW_STAGES)
FLOW_STAGES_surcoat_tdi := $(filter-out 6_final:%,$(FLOW_STAGES)) 5_4_patch:patch:5_3_eco \
  5_5_final_eco:final-eco:5_4_patch 6_final:final:5_5_final_eco

# The top's chains continue through the partition's segments, so the stitch reads their file
FLOW_PARTITION_CHAINS := build/scan/tdi_slice/tdi_slice.chains
FLOW_STAGE_INPUTS_surcoat_tdi_3_2_scan_stitch := $(FLOW_PARTITION_CHAINS)
FLOW_STAGE_VARS_surcoat_tdi_3_2_scan_stitch := SCAN_PARTITION_CHAINS=$(FLOW_PARTITION_CHAINS)

# ORFS with a level's configuration, run from the project's root, and OpenROAD through
# flow/openroad.sh, which turns address randomization off so that every stage repeats
OPENROAD_BINARY ?= $(firstword $(wildcard $(FLOW_HOME)/../tools/install/OpenROAD/bin/openroad) $(shell command -v openroad))
flow_orfs = OPENROAD_BINARY=$(OPENROAD_BINARY) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  OPENROAD_EXE=$(abspath $(FLOW_DIR)/openroad.sh) \
  DESIGN_CONFIG=$(FLOW_DIR)/$(1)/config.mk WORK_HOME=$(FLOW_BUILD)/$(1) NUM_CORES=$(FLOW_THREADS) \
  FLOW_BUILD=$(FLOW_BUILD)/$(1) FLOW_SCRIPTS=$(FLOW_DIR)/scripts VERILOG_FILES="$(FLOW_RTL_$(1))"

# One of our scripts in OpenROAD, with the level's settings: level, script, log name, extra variables
flow_run = $(call flow_orfs,$(1)) run RUN_SCRIPT=$(2) RUN_LOG_NAME_STEM=$(3) $(4)

# A stage's script is named by its stem less the numbers, and a level's own version wins over the shared one
flow_space := $(subst ,, )
flow_step = $(subst $(flow_space),_,$(filter-out 0 1 2 3 4 5 6 7 8 9,$(subst _, ,$(1))))
flow_script = $(firstword $(wildcard $(FLOW_DIR)/scripts/$(1)/$(call flow_step,$(2)).tcl) $(FLOW_DIR)/scripts/$(call flow_step,$(2)).tcl)

# The key is rewritten only when the content changed, so its date moves only then
define flow_key
@mkdir -p $(@D)
@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

# Stages from the clock tree on load every corner
FLOW_STAGE_INPUTS_4_cts := $(FLOW_DIR)/scripts/corners.tcl $(FLOW_DIR)/scripts/clock_balance.tcl $(FLOW_DIR)/scripts/clock_sizing.tcl
FLOW_STAGE_INPUTS_5_1_global_route := $(FLOW_DIR)/scripts/corners.tcl $(FLOW_DIR)/scripts/block_diodes.tcl
FLOW_STAGE_INPUTS_5_2_detail_route := $(FLOW_DIR)/scripts/corners.tcl
FLOW_STAGE_INPUTS_5_3_eco := $(FLOW_DIR)/scripts/corners.tcl $(FLOW_DIR)/scripts/extracted.tcl $(FLOW_DIR)/scripts/block_diodes.tcl
FLOW_STAGE_INPUTS_6_final := $(FLOW_DIR)/scripts/corners.tcl $(FLOW_DIR)/scripts/extracted.tcl

# What every stage of a level reads besides its own script
FLOW_SHARED = $(FLOW_DIR)/scripts/load.tcl $(FLOW_DIR)/scripts/ties.tcl $(FLOW_DIR)/openroad.sh
FLOW_INPUTS_tdi_slice = $(FLOW_DIR)/tdi_slice/config.mk $(FLOW_SHARED) $(wildcard sdc/tdi_slice/*.sdc)
FLOW_INPUTS_surcoat_tdi = $(FLOW_DIR)/surcoat_tdi/config.mk $(FLOW_DIR)/surcoat_tdi/layer_rc.tcl $(FLOW_SHARED) \
  $(wildcard sdc/surcoat_tdi/*.sdc) \
  $(FLOW_BUILD)/tdi_slice/abstract.key

# Synthesis: level, prerequisite built first
define flow_synth
$(FLOW_BUILD)/$(1)/1_synth.key: $(FLOW_RTL_$(1)) $(FLOW_INPUTS_$(1)) FORCE
	$$(flow_key)

$(FLOW_BUILD)/$(1)/1_synth.odb: $(FLOW_BUILD)/$(1)/1_synth.key | $(2)
	$(call flow_orfs,$(1)) clean_synth
	$(call flow_orfs,$(1)) synth
	cp $(FLOW_BUILD)/$(1)/results/ihp-sg13g2/$(1)/base/1_synth.odb $(FLOW_BUILD)/$(1)/1_synth.odb
	cp $(FLOW_BUILD)/$(1)/results/ihp-sg13g2/$(1)/base/1_2_yosys.v $(FLOW_BUILD)/$(1)/1_synth.v

.PHONY: synth-$(1)
synth-$(1): $(FLOW_BUILD)/$(1)/1_synth.odb
endef

# A stage: level, stem, target, previous stem. A stage's own inputs and variables, where it
# has any, are FLOW_STAGE_INPUTS_<stem>, FLOW_STAGE_INPUTS_<level>_<stem> and FLOW_STAGE_VARS_<level>_<stem>.
define flow_stage
$(FLOW_BUILD)/$(1)/$(2).key: $(call flow_script,$(1),$(2)) $(FLOW_INPUTS_$(1)) $(FLOW_STAGE_INPUTS_$(2)) $(FLOW_STAGE_INPUTS_$(1)_$(2)) \
  $(FLOW_BUILD)/$(1)/$(4).key FORCE
	$$(flow_key)

$(FLOW_BUILD)/$(1)/$(2).odb: $(FLOW_BUILD)/$(1)/$(2).key | $(FLOW_BUILD)/$(1)/$(4).odb
	$(call flow_run,$(1),$(call flow_script,$(1),$(2)),$(2),FLOW_PREVIOUS=$(4) $(FLOW_STAGE_VARS_$(1)_$(2)))

.PHONY: $(3)-$(1)
$(3)-$(1): $(FLOW_BUILD)/$(1)/$(2).odb
endef

# The GDS of the final level, and reports on the placed level: timing in every mode at the
# slow corner, one session a mode, the worst setup paths by class, a picture, and the congestion
# map of a trial global route
define flow_reports
$(FLOW_BUILD)/$(1)/6_final.gds: $(FLOW_BUILD)/$(1)/6_final.odb $(FLOW_GDS_INPUTS_$(1))
	$(call flow_orfs,$(1)) do-gds
	cp $(FLOW_BUILD)/$(1)/results/ihp-sg13g2/$(1)/base/6_final.gds $$@

.PHONY: gds-$(1)
gds-$(1): $(FLOW_BUILD)/$(1)/6_final.gds

$(FLOW_BUILD)/$(1)/timing.key: $(FLOW_DIR)/scripts/timing.tcl $(FLOW_INPUTS_$(1)) $(FLOW_BUILD)/$(1)/$(FLOW_PLACED).key FORCE
	$$(flow_key)

$(FLOW_BUILD)/$(1)/reports/timing.txt: $(FLOW_BUILD)/$(1)/timing.key | $(FLOW_BUILD)/$(1)/$(FLOW_PLACED).odb
	$(foreach mode,$(FLOW_MODES),$(call flow_run,$(1),$(FLOW_DIR)/scripts/timing.tcl,timing_$(mode),TIMING_MODE=$(mode) TIMING_STAGE=$(FLOW_PLACED)) && ) true
	cat $(foreach mode,$(FLOW_MODES),$(FLOW_BUILD)/$(1)/reports/timing_$(mode).txt) > $$@

.PHONY: timing-$(1)
timing-$(1): $(FLOW_BUILD)/$(1)/reports/timing.txt

$(FLOW_BUILD)/$(1)/reports/paths_$(FLOW_PLACED).txt: $(FLOW_DIR)/scripts/path_classes.tcl $(FLOW_BUILD)/$(1)/timing.key | $(FLOW_BUILD)/$(1)/$(FLOW_PLACED).odb
	$(call flow_run,$(1),$(FLOW_DIR)/scripts/path_classes.tcl,paths,TIMING_STAGE=$(FLOW_PLACED))

.PHONY: paths-$(1)
paths-$(1): $(FLOW_BUILD)/$(1)/reports/paths_$(FLOW_PLACED).txt

$(FLOW_BUILD)/$(1)/$(1)_placed.png: $(FLOW_DIR)/scripts/image.tcl $(FLOW_BUILD)/$(1)/$(FLOW_PLACED).key | $(FLOW_BUILD)/$(1)/$(FLOW_PLACED).odb
	QT_QPA_PLATFORM=offscreen $(call flow_run,$(1),$(FLOW_DIR)/scripts/image.tcl,image,IMAGE_STAGE=$(FLOW_PLACED) IMAGE_NAME=placed)

$(FLOW_BUILD)/$(1)/$(1)_final.png: $(FLOW_DIR)/scripts/image.tcl $(FLOW_BUILD)/$(1)/6_final.key | $(FLOW_BUILD)/$(1)/6_final.odb
	QT_QPA_PLATFORM=offscreen $(call flow_run,$(1),$(FLOW_DIR)/scripts/image.tcl,image_final,IMAGE_STAGE=6_final IMAGE_NAME=final)

.PHONY: image-$(1) image-final-$(1)
image-$(1): $(FLOW_BUILD)/$(1)/$(1)_placed.png
image-final-$(1): $(FLOW_BUILD)/$(1)/$(1)_final.png

$(FLOW_BUILD)/$(1)/reports/congestion.rpt: $(FLOW_DIR)/scripts/congestion.tcl $(FLOW_BUILD)/$(1)/$(FLOW_PLACED).key | $(FLOW_BUILD)/$(1)/$(FLOW_PLACED).odb
	QT_QPA_PLATFORM=offscreen $(call flow_run,$(1),$(FLOW_DIR)/scripts/congestion.tcl,congestion,CONGESTION_STAGE=$(FLOW_PLACED))

.PHONY: congestion-$(1)
congestion-$(1): $(FLOW_BUILD)/$(1)/reports/congestion.rpt
endef

flow_words = $(subst :, ,$(1))
define flow_level
$(eval $(call flow_synth,$(1),$(2)))
$(foreach stage,$(FLOW_STAGES_$(1)),$(eval $(call flow_stage,$(1),$(word 1,$(call flow_words,$(stage))),$(word 2,$(call flow_words,$(stage))),$(word 3,$(call flow_words,$(stage))))))
$(eval $(call flow_reports,$(1)))
endef

# Views of a level, each corner in a session of its own: the partition's from its placed
# database for the top's synthesis and placement, and from its routed one for the top's clock
# tree on; the top's from its routed database, for the hand-off
FLOW_ABSTRACT := $(FLOW_BUILD)/tdi_slice
FLOW_ROUTED_ABSTRACT := $(FLOW_BUILD)/tdi_slice/routed
FLOW_TOP_VIEWS := $(FLOW_BUILD)/surcoat_tdi/views
FLOW_VIEW_CORNERS := slow typ fast

# Views: level, key name, source stem, folder, 1 when routed, extra inputs, extra variables
define flow_views
$(FLOW_BUILD)/$(1)/$(2).key: $(FLOW_DIR)/scripts/abstract.tcl $(FLOW_DIR)/scripts/extracted.tcl $(FLOW_INPUTS_$(1)) \
  $(6) $(FLOW_BUILD)/$(1)/$(3).key FORCE
	$$(flow_key)

$(4)/$(1).lef: $(FLOW_BUILD)/$(1)/$(2).key | $(FLOW_BUILD)/$(1)/$(3).odb
	$(foreach corner,$(FLOW_VIEW_CORNERS),$(call flow_run,$(1),$(FLOW_DIR)/scripts/abstract.tcl,$(2)_$(corner),VIEW_CORNER=$(corner) VIEW_STAGE=$(3) VIEW_DIR=$(4) VIEW_ROUTED=$(5) $(7)) && ) true

$(foreach corner,$(FLOW_VIEW_CORNERS),$(4)/$(1)_$(corner).lib): $(4)/$(1).lef
	@test -f $$@
endef

$(eval $(call flow_views,tdi_slice,abstract,$(FLOW_PLACED),$(FLOW_ABSTRACT),0))
$(eval $(call flow_views,tdi_slice,routed_abstract,6_final,$(FLOW_ROUTED_ABSTRACT),1))

.PHONY: abstract-tdi_slice routed-abstract-tdi_slice views-surcoat_tdi
abstract-tdi_slice: $(FLOW_ABSTRACT)/tdi_slice.lef
routed-abstract-tdi_slice: $(FLOW_ROUTED_ABSTRACT)/tdi_slice.lef
views-surcoat_tdi: $(FLOW_TOP_VIEWS)/surcoat_tdi.lef

# The top's GDS takes in the partition's
FLOW_GDS_INPUTS_surcoat_tdi := $(FLOW_BUILD)/tdi_slice/6_final.gds

# From its clock tree on, the top times the partition by the routed partition's views
FLOW_ROUTED_VIEWS := $(foreach corner,$(FLOW_VIEW_CORNERS),$(FLOW_ROUTED_ABSTRACT)/tdi_slice_$(corner).lib)
$(foreach stem,4_cts 5_1_global_route 5_2_detail_route 5_3_eco 5_4_patch 5_5_final_eco 6_final, \
  $(eval FLOW_STAGE_INPUTS_surcoat_tdi_$(stem) := $(FLOW_ROUTED_VIEWS)) \
  $(eval FLOW_STAGE_VARS_surcoat_tdi_$(stem) := PARTITION_VIEWS=$(FLOW_ROUTED_ABSTRACT)))
# The top's clock tree stage sources its own changes to the ring domain's clock
FLOW_STAGE_INPUTS_surcoat_tdi_4_cts += $(FLOW_DIR)/scripts/surcoat_tdi/test_clock.tcl $(FLOW_DIR)/scripts/surcoat_tdi/clock_tree.tcl
# The top's ECO routes in a second session of its own
FLOW_STAGE_INPUTS_surcoat_tdi_5_3_eco += $(FLOW_DIR)/scripts/surcoat_tdi/eco_route.tcl
# and its patch runs each extraction and repair in a session of its own
FLOW_STAGE_INPUTS_surcoat_tdi_5_4_patch += $(FLOW_DIR)/scripts/corners.tcl $(FLOW_DIR)/scripts/extracted.tcl \
  $(FLOW_DIR)/scripts/surcoat_tdi/patch_extract.tcl $(FLOW_DIR)/scripts/surcoat_tdi/patch_round.tcl \
  $(FLOW_DIR)/scripts/surcoat_tdi/port_clocks.tcl
FLOW_STAGE_INPUTS_surcoat_tdi_5_5_final_eco += $(FLOW_DIR)/scripts/corners.tcl $(FLOW_DIR)/scripts/extracted.tcl \
  $(FLOW_DIR)/scripts/surcoat_tdi/patch_extract.tcl $(FLOW_DIR)/scripts/surcoat_tdi/final_eco_repair.tcl

$(call flow_level,tdi_slice,)
$(call flow_level,surcoat_tdi,$(FLOW_ABSTRACT)/tdi_slice.lef)
$(eval $(call flow_views,surcoat_tdi,views,6_final,$(FLOW_TOP_VIEWS),1,$(FLOW_ROUTED_VIEWS),PARTITION_VIEWS=$(FLOW_ROUTED_ABSTRACT)))
