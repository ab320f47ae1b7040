# surcoat_tdi top, with the four tdi_slice partitions by their views

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = surcoat_tdi
export DESIGN_NICKNAME = surcoat_tdi

# SRAM and partition views
export SRAM = RM_IHPSG13_1P_1024x64_c2_bm_bist
export PARTITION = tdi_slice
SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
# Views of the placed partition. From the top's clock tree on, the flow sets PARTITION_VIEWS to
# those of the routed partition, whose clock tree the top must allow for.
PARTITION_VIEWS = build/flow/tdi_slice
export ADDITIONAL_LEFS = $(SRAM_VIEWS)/lef/$(SRAM).lef $(PARTITION_VIEWS)/$(PARTITION).lef
export ADDITIONAL_LIBS = $(SRAM_VIEWS)/lib/$(SRAM)_typ_1p20V_25C.lib $(PARTITION_VIEWS)/$(PARTITION)_typ.lib
export ADDITIONAL_TYP_LIBS = $(ADDITIONAL_LIBS)
export ADDITIONAL_SLOW_LIBS = $(SRAM_VIEWS)/lib/$(SRAM)_slow_1p08V_125C.lib $(PARTITION_VIEWS)/$(PARTITION)_slow.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_VIEWS)/lib/$(SRAM)_fast_1p32V_m55C.lib $(PARTITION_VIEWS)/$(PARTITION)_fast.lib
export ADDITIONAL_GDS = $(SRAM_VIEWS)/gds/$(SRAM).gds build/flow/tdi_slice/6_final.gds

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = sdc/surcoat_tdi/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 8695
export ABC_AREA = 1

# Floorplan: the partitions in a row along the north edge, the top's logic and SRAMs in the strip below
# 3.85:1 rather than 4:1 gives the strip between the realignment SRAMs and the partitions about
# 70 um more height. At 4:1 the global route overflowed there (272 gcells, mostly Metal5 over
# and beside u_realign0 and u_realign1), where all of the top's east-west wiring passes.
export TOP_ASPECT_RATIO = 3.85
export PARTITION_CHANNEL = 30
export NORTH_MARGIN = 3.78
export PORT_BUFFER_ROWS = 10
export CORE_MARGIN = 20
export MACRO_HALO = 10
export REALIGN_GAP = 300
export REALIGN_SPACING = 40
export TIE_FANOUT = 8

# test_mode is held at 0 by the flow's constraints, for the ring tree through the test clock mux,
# and so buffer_ports and repair_design pass it by: the global placement stage frees it for them
export FLOW_CONSTANT_INPUTS = test_mode=0

# Pins
export PIN_LAYER = Metal4
export SIDE_PIN_LAYER = Metal3

# Scan: the TAP stays out of the chains
export SCAN_EXCLUDE = u_tap_ctrl.*

# Power grid. The partitions draw about 260 mW from six taps a rail, so the TopMetal2 straps
# cover 80% of the die and each tap reaches them through a TopMetal2 spine.
export TOP_STRAP_WIDTH = 7.0
export TOP_STRAP_PAIRS = 8
export SRAM_STRAP_WIDTH = 4.0
export SRAM_STRAP_PITCH = 40.0
export TM2_STRAP_WIDTH = 24.0
export TM2_STRAP_SPACING = 6.0
export TM2_STRAP_PITCH = 60.0
export NORTH_STRAP_WIDTH = 8.0
export TAP_WIDTH = 10.0
export TAP_LENGTH = 8.0
export SPINE_WIDTH = 18.0
export SPINE_GAP = 6.0
export SPINE_STRAPS = 3

# Wire estimates: the platform's layer capacitance with Metal5 and TopMetal1 fitted to the routed top
export LAYER_RC_TCL = flow/surcoat_tdi/layer_rc.tcl

# Placement. The line intakes stay free: held under their partitions, they sent four times the
# line bus's bits across the strip to the drain, and the global route of run 132 (which also
# had the gain-sized buffers below) read 7.69 m of wire and could not clear its overflow.
export PLACE_DENSITY = 0.45
# No gain-sized fanout buffers here, unlike the partition: at the top they buffered 4,913 nets,
# and a trial global route of the placed top read 5.68 m of wire and 18,940 gcells of overflow
# after three passes, against 3.45 m and 193 with the fanout limit's own chains
# Partition outputs are driven by sg13g2_buf_2 inside the partition, so each gets a buffer
# at its pin (flow/scripts/global_place.tcl)
export PARTITION_OUTPUT_BUFFER = sg13g2_buf_8
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# Global routing keeps 10% of Metal4 and above for the detailed router. At 15% the strip above
# u_realign1 overflowed by one Metal5 track in 25 cells, beside a TopMetal1 strap whose via
# stacks take Metal5 tracks in every row.
export UPPER_LAYER_ADJUSTMENT = 0.10

# Clock tree. Leaf clusters of 8 keep to IHP's fanout limit, and the buffer distance sets the trunk.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 300
# Branches of buf_8 and leaves of buf_4 from the builder, then each leaf sized to its registers
# at 12 fF of load per unit of drive, and the leaves of each tree aligned within 0.1 ns. At 16 fF
# the registers' clock-pin slew at the slow corner was 164 ps in release 1.1, against the clock
# report's 150 ps.
export CLOCK_BUFFERS = sg13g2_buf_4 sg13g2_buf_8
export CLOCK_BRANCH_BUFFER = sg13g2_buf_8
export CLOCK_LEAF_BUFFER = sg13g2_buf_4
export CLOCK_LEAF_LOAD = 12
export CLOCK_LEAF_TOLERANCE = 0.1
# Node buffers at 10 fF of load per unit of drive
export CLOCK_NODE_LOAD = 10

# The ring domain in test mode (flow/scripts/surcoat_tdi/test_clock.tcl): the test clock mux's
# clk input is moved up the core tree to the core registers' mean arrival, and each ring input
# gets a delay line for hold in shift. Ten delay cells give about 5.6 ns at the slow corner and
# 2.3 ns at the fast one, against the 2.9 and 1.4 ns that the ring ports missed hold by in shift
# once the ring node's registers sit at the mean arrival (run 21, scaled).
export CTS_LEVEL_TCL = flow/scripts/surcoat_tdi/test_clock.tcl
export TEST_CLOCK_MUX = u_ring_clock_mux.u_cell
export TEST_CLOCK_MUX_CLK = A1
export TEST_CLOCK_MUX_RING = A0
export TEST_CLOCK_MUX_OUT = X
export TEST_HOLD_DELAY_PORTS = ring_rst_n ring_in_valid ring_in_data*
export TEST_HOLD_DELAY_CELL = sg13g2_dlygate4sd3_1
export TEST_HOLD_DELAY_LENGTH = 10

# Timing repair from the clock tree on, at both corners. Hold is repaired to a margin because
# the partition's routed hold slack came out about 0.1 ns below the placement estimate.
export CORNERS = slow fast
export SETUP_SLACK_MARGIN = 0.0
export HOLD_SLACK_MARGIN = 0.15

# The ECO on the extracted routed top routes the whole level again, so its repairs keep margins.
# With 0.08 ns of hold margin and 20% on slew and load, run 28 came back 0.045 ns short of hold
# on scan paths and with 155 pins over the slew limit.
export ECO_SETUP_MARGIN = 0.1
export ECO_HOLD_MARGIN = 0.15
export ECO_SLEW_MARGIN = 30
export ECO_CAP_MARGIN = 30

# Routing and fill, with no decap cells among the fillers
export ANTENNA_DIODE = sg13g2_antennanp
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
