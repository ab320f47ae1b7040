# tdi_slice partition

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = tdi_slice
export DESIGN_NICKNAME = tdi_slice

# SRAM views
export SRAM = RM_IHPSG13_1P_1024x64_c2_bm_bist
SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(SRAM_VIEWS)/lef/$(SRAM).lef
export ADDITIONAL_LIBS = $(SRAM_VIEWS)/lib/$(SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_VIEWS)/lib/$(SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_SLOW_LIBS = $(SRAM_VIEWS)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_VIEWS)/lib/$(SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_GDS = $(SRAM_VIEWS)/gds/$(SRAM).gds

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = sdc/tdi_slice/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 8695
export ABC_AREA = 1

# Floorplan: two SRAM columns with the ADC channel between the upper pair
export CORE_UTILIZATION_TARGET = 56
# Standard-cell area after detailed placement, which fixes the outline; measured again when the netlist moves it
export PLACED_CELL_AREA = 343554
export ADC_CHANNEL_WIDTH = 300
export CORE_MARGIN = 6.72
export MACRO_HALO = 10
export TIE_FANOUT = 8

# Pins
export PIN_LAYER = Metal4

# Power grid
export TOP_STRAP_WIDTH = 4.0
export TOP_STRAP_PITCH = 60.48
export SRAM_STRAP_WIDTH = 4.0
export SRAM_STRAP_PITCH = 40.0

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
# Fanout repair sizes its buffers by gain, else the fanout limit of 8 gives chains of sg13g2_buf_1
export REPAIR_BUFFER_GAIN = 4.0
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Global routing keeps 15% of Metal4 and above for the detailed router
export UPPER_LAYER_ADJUSTMENT = 0.15

# Clock tree. Leaf clusters of 8 keep to IHP's fanout limit, and the buffer distance sets the trunk.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 300
# Branches of buf_8 and leaves of buf_4 from the builder, then each leaf sized to its registers
# at 16 fF of load per unit of drive, and the leaves of each tree aligned within 0.1 ns
export CLOCK_BUFFERS = sg13g2_buf_4 sg13g2_buf_8
export CLOCK_BRANCH_BUFFER = sg13g2_buf_8
export CLOCK_LEAF_BUFFER = sg13g2_buf_4
export CLOCK_LEAF_LOAD = 16
export CLOCK_LEAF_TOLERANCE = 0.1

# Timing repair from the clock tree on, at both corners. Hold is repaired to a margin because
# the partition's routed hold slack came out about 0.1 ns below the placement estimate.
export CORNERS = slow fast
export SETUP_SLACK_MARGIN = 0.0
export HOLD_SLACK_MARGIN = 0.15

# The ECO buffers an SRAM input that routing left near its slew limit (0.6 ns at the slow corner)
export MACRO_INPUT_SLEW = 0.6
export MACRO_INPUT_BUFFER = sg13g2_buf_4

# Routing and fill, with no decap cells among the fillers
export ANTENNA_DIODE = sg13g2_antennanp
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
