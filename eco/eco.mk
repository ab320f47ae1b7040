# Release 1.2: LINE_COUNT and the second IDCODE version, as an ECO on the routed release 1.1 top.
# The frozen RTL and bench stay in rtl/ and tb/. The ECO works on patched copies under build/eco,
# and every stage keys on the content of its inputs, as the flow's stages do.

ECO_BUILD := build/eco
ECO_CONFIG := surcoat_tdi_line_count
# The ECO's flow runs beside the frozen top's sign-off, which takes 12 threads
ECO_THREADS := 4
ECO_RTL_PATCH := eco/line_count.patch
ECO_TB_PATCHES := eco/line_count_tb.patch eco/idcode_final_tb.patch

# Patched copies of the RTL and of the benches
$(ECO_BUILD)/rtl.key: $(sort $(wildcard rtl/*.sv)) $(ECO_RTL_PATCH) FORCE
	$(flow_key)

$(ECO_BUILD)/rtl/.patched: $(ECO_BUILD)/rtl.key
	rm -rf $(ECO_BUILD)/rtl
	cp -r rtl $(ECO_BUILD)/rtl
	patch -p1 -s -d $(ECO_BUILD) < $(ECO_RTL_PATCH)
	touch $@

$(ECO_BUILD)/tb.key: $(shell find tb -type f | sort) $(ECO_TB_PATCHES) FORCE
	$(flow_key)

$(ECO_BUILD)/tb/.patched: $(ECO_BUILD)/tb.key
	rm -rf $(ECO_BUILD)/tb
	cp -r tb $(ECO_BUILD)/tb
	$(foreach patch,$(ECO_TB_PATCHES),patch -p1 -s -d $(ECO_BUILD) < $(patch) && ) true
	touch $@

.PHONY: eco-sources
eco-sources: $(ECO_BUILD)/rtl/.patched $(ECO_BUILD)/tb/.patched

# Synthesis of the patched top, with the frozen top's configuration
ECO_LEVEL := surcoat_tdi
ECO_DIR := $(ECO_BUILD)/$(ECO_LEVEL)
ECO_RTL = $(patsubst rtl/%,$(ECO_BUILD)/rtl/%,$(FLOW_RTL_surcoat_tdi))
eco_orfs = OPENROAD_BINARY=$(OPENROAD_BINARY) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  OPENROAD_EXE=$(abspath $(FLOW_DIR)/openroad.sh) \
  DESIGN_CONFIG=$(FLOW_DIR)/$(ECO_LEVEL)/config.mk WORK_HOME=$(ECO_DIR) NUM_CORES=$(FLOW_THREADS) \
  FLOW_BUILD=$(ECO_DIR) FLOW_SCRIPTS=$(FLOW_DIR)/scripts VERILOG_FILES="$(ECO_RTL)"
eco_run = $(eco_orfs) run RUN_SCRIPT=$(1) RUN_LOG_NAME_STEM=$(2) $(3)

$(ECO_DIR)/1_synth.key: $(ECO_BUILD)/rtl.key $(FLOW_INPUTS_surcoat_tdi) FORCE
	$(flow_key)

$(ECO_DIR)/1_synth.v: $(ECO_DIR)/1_synth.key | $(ECO_BUILD)/rtl/.patched $(FLOW_ABSTRACT)/tdi_slice.lef
	$(eco_orfs) clean_synth
	$(eco_orfs) synth
	cp $(ECO_DIR)/results/ihp-sg13g2/$(ECO_LEVEL)/base/1_2_yosys.v $@

.PHONY: eco-synth
eco-synth: $(ECO_DIR)/1_synth.v

# The ECO's start: the routed frozen top, its netlist and chains
ECO_FROZEN := $(FLOW_BUILD)/$(ECO_LEVEL)
ECO_STDCELL_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
ECO_SRAM_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib
ECO_CHAINS := $(SCAN_BUILD)/$(ECO_LEVEL)/$(ECO_LEVEL).chains
include eco/settings.mk

$(ECO_DIR)/eco_start.key: $(ECO_FROZEN)/6_final.key FORCE
	$(flow_key)

$(ECO_DIR)/eco_start.odb: $(ECO_DIR)/eco_start.key | $(ECO_FROZEN)/6_final.odb
	cp $(ECO_FROZEN)/6_final.odb $@

# The cones of the changed registers, as edits for the routed top
$(ECO_DIR)/eco_cones.key: eco/cones.py $(ECO_DIR)/1_synth.key $(ECO_DIR)/eco_start.key FORCE
	$(flow_key)

$(ECO_DIR)/eco_cones.tcl: $(ECO_DIR)/eco_cones.key | $(ECO_DIR)/1_synth.v $(ECO_FROZEN)/6_final.v
	python3 eco/cones.py --top $(ECO_LEVEL) --routed $(ECO_FROZEN)/6_final.v --new $(ECO_DIR)/1_synth.v \
	  --liberty $(ECO_STDCELL_LIBERTY) --liberty $(ECO_SRAM_LIBERTY) --liberty $(FLOW_ROUTED_ABSTRACT)/tdi_slice_typ.lib \
	  --hold scan_en=0 --scan-master sg13g2_dfrbpq_1=sg13g2_sdfrbpq_1 --tcl $@ --report $(ECO_DIR)/eco_cones.txt

# The patch, placed, clocked, stitched and routed
$(ECO_DIR)/eco_patch.key: eco/patch.tcl eco/settings.mk $(ECO_DIR)/eco_cones.key $(ECO_CHAINS) $(FLOW_INPUTS_surcoat_tdi) FORCE
	$(flow_key)

$(ECO_DIR)/eco_patch.odb: $(ECO_DIR)/eco_patch.key | $(ECO_DIR)/eco_cones.tcl $(ECO_DIR)/eco_start.odb
	$(call eco_run,$(abspath eco/patch.tcl),eco_patch,ECO_SOURCE=eco_start ECO_TARGET=eco_patch \
	  ECO_CONES=$(ECO_DIR)/eco_cones.tcl ECO_CHAINS=$(ECO_CHAINS) ECO_CHAIN_SHARE=$(ECO_CHAIN_SHARE) ECO_MAX_FANOUT=$(ECO_MAX_FANOUT) ECO_NEAR=$(ECO_NEAR) \
	  PARTITION_VIEWS=$(FLOW_ROUTED_ABSTRACT))

.PHONY: eco-patch
eco-patch: $(ECO_DIR)/eco_patch.odb

# Extraction in a session of its own, then the repair on its SPEF files
$(ECO_DIR)/eco_repair.key: eco/repair.tcl eco/settings.mk $(FLOW_DIR)/scripts/surcoat_tdi/patch_extract.tcl $(FLOW_DIR)/scripts/extracted.tcl \
  $(ECO_DIR)/eco_patch.key FORCE
	$(flow_key)


$(ECO_DIR)/eco_repair.odb: $(ECO_DIR)/eco_repair.key | $(ECO_DIR)/eco_patch.odb
	$(call eco_run,$(FLOW_DIR)/scripts/surcoat_tdi/patch_extract.tcl,eco_patch_extract,PATCH_SOURCE=eco_patch \
	  PARTITION_VIEWS=$(FLOW_ROUTED_ABSTRACT))
	$(call eco_run,$(abspath eco/repair.tcl),eco_repair,ECO_SOURCE=eco_patch ECO_TARGET=eco_repair \
	  ECO_REPAIR_SETUP_MARGIN=$(ECO_REPAIR_SETUP_MARGIN) ECO_REPAIR_HOLD_MARGIN=$(ECO_REPAIR_HOLD_MARGIN) \
	  PARTITION_VIEWS=$(FLOW_ROUTED_ABSTRACT))

# Fill and the final database, netlist and parasitics, by the flow's own final stage, then the GDS
$(ECO_DIR)/6_final.key: $(FLOW_DIR)/scripts/final.tcl $(ECO_DIR)/eco_repair.key FORCE
	$(flow_key)

$(ECO_DIR)/6_final.odb: $(ECO_DIR)/6_final.key | $(ECO_DIR)/eco_repair.odb
	$(call eco_run,$(FLOW_DIR)/scripts/final.tcl,6_final,FLOW_PREVIOUS=eco_repair PARTITION_VIEWS=$(FLOW_ROUTED_ABSTRACT))

$(ECO_DIR)/6_final.gds: $(ECO_DIR)/6_final.odb $(FLOW_GDS_INPUTS_surcoat_tdi)
	$(eco_orfs) do-gds
	cp $(ECO_DIR)/results/ihp-sg13g2/$(ECO_LEVEL)/base/6_final.gds $@

# The ECO'd top, and the patched sources that its sign-off reads
.PHONY: eco-surcoat_tdi
eco-surcoat_tdi: $(ECO_DIR)/6_final.gds eco-sources

# Sign-off's function checks of the ECO read the patched copies
bench-$(ECO_CONFIG): eco-sources
include eco/checks.mk

# Picture of the ECO's region with the new cells marked. It reads the final database as it
# stands and never builds it.
.PHONY: eco-image
eco-image:
	test -f $(ECO_DIR)/6_final.odb
	QT_QPA_PLATFORM=offscreen $(call eco_run,$(abspath eco/image.tcl),eco_image,IMAGE_FILE=$(abspath $(ECO_BUILD)/images/surcoat_tdi_eco.png) \
	  PARTITION_VIEWS=$(FLOW_ROUTED_ABSTRACT) NUM_CORES=2)
