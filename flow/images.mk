# Layout pictures of both final levels, for the README and the run records.
# They read the final databases as they stand and never build them, so make gds-LEVEL comes first.

IMAGE_DIR ?= build/images
IMAGE_THREADS ?= 2
IMAGE_WIDTH_tdi_slice := 1000
IMAGE_WIDTH_surcoat_tdi := 1600
IMAGE_README_WIDTH := 800

# OpenROAD on a level's final database, with its logs in the picture folder: level, script, log name, variables
image_run = QT_QPA_PLATFORM=offscreen $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_DIR)/$(1)/config.mk WORK_HOME=$(IMAGE_DIR)/$(1) NUM_CORES=$(IMAGE_THREADS) \
  FLOW_BUILD=$(FLOW_BUILD)/$(1) FLOW_SCRIPTS=$(FLOW_DIR)/scripts VERILOG_FILES="$(FLOW_RTL_$(1))" \
  PARTITION_VIEWS=$(FLOW_ROUTED_ABSTRACT) \
  run RUN_SCRIPT=$(FLOW_DIR)/scripts/$(2) RUN_LOG_NAME_STEM=$(3) \
  IMAGE_STAGE=6_final IMAGE_FOLDER=$(IMAGE_DIR) $(4)

.PHONY: images image-readme $(addprefix image-layout-,$(LEVELS)) $(addprefix image-clock-,$(LEVELS))

images: $(addprefix image-layout-,$(LEVELS)) $(addprefix image-clock-,$(LEVELS)) image-readme

$(addprefix image-layout-,$(LEVELS)): image-layout-%:
	$(call image_run,$*,image.tcl,image_layout,IMAGE_NAME=layout IMAGE_WIDTH=$(IMAGE_WIDTH_$*))

$(addprefix image-clock-,$(LEVELS)): image-clock-%:
	$(call image_run,$*,image_clock.tcl,image_clock,IMAGE_NAME=clock IMAGE_WIDTH=$(IMAGE_WIDTH_$*))

image-readme:
	$(call image_run,surcoat_tdi,image.tcl,image_readme,IMAGE_NAME=readme IMAGE_WIDTH=$(IMAGE_README_WIDTH))
