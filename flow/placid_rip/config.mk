# placid_rip chip top

export DESIGN_NAME = placid_rip
export DESIGN_NICKNAME = placid_rip
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# Hardened partition: the placed abstract up to placement, then the views of the
# routed partition, whose LEF must equal the abstract's
PARTITION_DIR = $(BUILD_ROOT)/sort_network/abstract
PARTITION_VIEWS ?= $(PARTITION_DIR)
export SYNTH_BLACKBOXES = sort_network

# Kit views: cells, SRAMs, pads, then the partition for the physical stages
export LIB_FILES = $(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIBS) $(IO_SLOW_LIBS)
export ADDITIONAL_LEFS = $(SRAM_LEFS) $(IO_LEFS) $(PARTITION_DIR)/sort_network.lef
export ADDITIONAL_LIBS = $(SRAM_SLOW_LIBS) $(IO_SLOW_LIBS)
export SLOW_LIB_FILES = $(LIB_FILES) $(PARTITION_VIEWS)/sort_network_slow.lib
export FAST_LIB_FILES = $(STDCELL_FAST_LIB) $(SRAM_FAST_LIBS) $(IO_FAST_LIBS) \
  $(PARTITION_VIEWS)/sort_network_fast.lib
export TYP_LIB_FILES = $(STDCELL_TYP_LIB) $(SRAM_TYP_LIBS) $(IO_TYP_LIBS) \
  $(PARTITION_VIEWS)/sort_network_typ.lib
PARTITION_GDS ?= $(BUILD_ROOT)/sort_network/final.gds
export ADDITIONAL_GDS = $(SRAM_GDS) $(IO_GDS) $(PARTITION_GDS)

# Synthesis
# Units keep their hierarchy, so that cells carry their unit's name.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/scripts/synth_canonicalize.tcl

# Floorplan
# The SPI port's chip select delay cells stand in the RTL, and the buffer removal would take them out
export KEEP_CELLS = *u_cs_delay_*
# Placement adds buffers, scan gates and ties to the synthesized cells: 405,694 um2 were placed
# (spares left out) against the floorplan's 383,198 um2 in the placement of the fifth whole run
export CORE_UTILIZATION = 53
export PLACEMENT_AREA_GROWTH = 5.9
export DIE_GRID = 1.0
export UTILIZATION_BELOW = 0.2
export UTILIZATION_ABOVE = 0.2
export CORE_MARGIN = 30
export WEST_CHANNEL = 120
export SRAM_CHANNEL = 100
export CHANNEL_MOUTH = 45
# The edge bins of one row stand closer than two halos, since their pins face the channel and
# the slot between them carries only wiring
export MACRO_PAIR_GAP = 20
# The line-buffer channels hold the four pixel FIFOs' entries beside the read data pins
export LINE_CHANNEL = 140
export LINE_CHANNEL_MACROS = *u_line_buffer_*
# Ports sit on pads, which drive and receive them
export DONT_BUFFER_PORTS = 1

# SRAM places: column (a and b hold the edge bins, c the line buffers), row, orientation.
# Outer rows are flush with the core edge; R0 has its pins on the bottom edge, MX on the top,
# so that each pair's pins face the channel between them.
export MACRO_PLACEMENT = \
  *u_edge_bin_0*    column_a north_outer R0 \
  *u_edge_bin_1*    column_b north_outer R0 \
  *u_edge_bin_2*    column_a north_inner MX \
  *u_edge_bin_3*    column_b north_inner MX \
  *u_line_buffer_0* column_c north_outer R0 \
  *u_line_buffer_2* column_c north_inner MX \
  *u_run_buffer_0*  column_a south_inner R0 \
  *u_run_buffer_1*  column_a south_outer MX \
  *u_line_buffer_3* column_c south_inner R0 \
  *u_line_buffer_1* column_c south_outer MX

# Pad ring: north and south from the west, east and west from the south.
# A name is the pad u_pad_NAME, and ~ is a gap that shares the spare length.
export IO_CORNER_CELL = sg13g2_Corner
export PAD_PORT_LAYER = Metal5
export SUPPLY_PAD_GAP = 10
export PADS_NORTH = clk_core rst_n scan_en test_mode ~ iovdd_north ~ vdd_north vss_north ~ \
  iovss_north ~
export PADS_EAST = ~ iovdd_east ~ vdd_east \
  pix_data_0 pix_data_1 pix_data_2 pix_data_3 pix_clk pix_clk_out pix_line_valid \
  pix_data_4 pix_data_5 pix_data_6 pix_data_7 \
  vss_east ~ iovss_east ~
export PADS_SOUTH = ~ iovdd_south ~ vdd_south \
  spi_sclk spi_cs_n spi_mosi spi_miso irq sos index interlock laser_en \
  vss_south ~ iovss_south ~
export PADS_WEST = ~ iovdd_west ~ vec_ready ~ vec_valid ~ vec_data_0 ~ vec_data_1 ~ vec_data_2 ~ \
  vec_data_3 ~ vec_data_4 ~ vec_data_5 ~ vec_data_6 ~ vec_data_7 ~ vdd_west ~ vss_west ~ \
  vec_strobe ~ vec_data_8 ~ vec_data_9 ~ vec_data_10 ~ vec_data_11 ~ vec_data_12 ~ \
  vec_data_13 ~ vec_data_14 ~ vec_data_15 ~ iovss_west ~

# Power grid
export PDN_RING_WIDTH = 5.0
export PDN_RING_SPACING = 2.0
export PDN_RING_OFFSET = 4.5
export SRAM_STRAP_WIDTH = 2.0
export SRAM_STRAP_SPACING = 2.0
export SRAM_STRAP_PITCH = 30.0
export SRAM_STRAP_OFFSET = 5.0

# Scan: the partition's four chains each start one of the eight, whose ends share
# the vector inputs and the pixel outputs in shift mode
export SCAN_CHAINS = 8
# The SPI port's arm flip-flop needs a set and a clear, which only a scan flip-flop of the kit has. It holds its
# state with the scan input tied off, and test_mode takes the frame logic out of its reach.
export SCAN_OFF_CHAIN = u_spi_regs/u_port/u_armed
export SCAN_ENABLE = u_pad_scan_en/p2c
export SCAN_IN = $(foreach i,0 1 2 3 4 5 6 7,u_pad_vec_data_$(i)/p2c)
export SCAN_IN_GATE = sg13g2_and2_1
# The test-mode select, held at 0 in the functional constraints, fans out to every test mux
export CASE_REPAIR_PORTS = test_mode 0
# Falling-edge vector capture registers, whose clock inverter takes the strobe at its root
export CLOCK_ROOT_SINKS = u_vector_rx/high_half*
export SCAN_OUT = $(foreach i,0 1 2 3 4 5 6 7,u_pad_pix_data_$(i)/c2p)
export SCAN_OUT_MUX = sg13g2_mux2_1
export SCAN_OUT_SELECT = u_pad_test_mode/p2c
export SCAN_PARTITION = u_sort_network
export SCAN_PARTITION_REPORT = $(BUILD_ROOT)/sort_network/scan_chains.rpt
export SCAN_PARTITION_DB = $(BUILD_ROOT)/sort_network/place.odb

# Spares for the image inversion: 64 XOR2 on the shared write word, the invert bit
# selected by beam and buffered to 64 loads, four register bits and their copy per facet
# with their write and read logic, all with half again as margin
export SPARE_CELLS = sg13g2_xor2_1 96 sg13g2_mux2_1 12 sg13g2_nand2_1 12 sg13g2_nor2_1 12 \
  sg13g2_inv_1 12 sg13g2_buf_1 12 sg13g2_sdfrbp_1 12 sg13g2_antennanp 12
export SPARE_NEAR_MACROS = *u_line_buffer_0* *u_line_buffer_1* *u_line_buffer_2* *u_line_buffer_3*
export SPARE_NEAR_PINS = A_DIN*
export SPARE_CLOCK = u_pad_clk_core/p2c
export SPARE_RESET = rst_core_n
export SPARE_TIE_LOADS = 8
export SPARE_CLUSTER_WIDTH = 120
export SPARE_NEAR_CELLS = *u_line_reader/lb_wdata*
# Spare antenna diodes beside the far ends of the change's long nets: the register file's read data and
# strobe registers, the register data bits of the polarity field and the merge's fill-line registers.
# With the cluster's twelve, 28 in all against the six diodes that release 1.0's ECO added.
export SPARE_DIODES_BESIDE = \
  u_spi_regs/u_registers/read_data[0] 1 u_spi_regs/u_registers/read_data[1] 1 \
  u_spi_regs/u_registers/read_data[2] 1 u_spi_regs/u_registers/read_data[3] 1 \
  u_spi_regs/u_registers/data[0] 1 u_spi_regs/u_registers/data[1] 1 \
  u_spi_regs/u_registers/data[2] 1 u_spi_regs/u_registers/data[3] 1 \
  u_spi_regs/u_registers/write_strobe 2 u_spi_regs/u_registers/read_strobe 1 \
  u_merge/fill_line_beam[0] 2 u_merge/fill_line_beam[1] 2 u_merge/fill_line_valid 1

# Clock tree: own trunk down the west channel and spines along the channels, leaf
# trees by the tool under each tap
export CTS_REPORT_CLOCKS = clk_core pix_clk vec_strobe spi_sclk
export CLOCK_ROOT = u_pad_clk_core/p2c
export CLOCK_PARTITION_PIN = clk_core
export CLOCK_TEST_MUXES = *u_vec_clk_mux* *u_pix_clk_mux* *u_spi_clk_mux*
export CLOCK_TRUNK_BUF = sg13g2_buf_16
export CLOCK_TAP_BUF = sg13g2_buf_4
export CLOCK_DELAY_BUF = sg13g2_buf_2
export CLOCK_SPLIT_BUF = sg13g2_buf_4
export CLOCK_REACH_BUF = sg13g2_buf_2
export CLOCK_TRUNK_STEP = 500
export CLOCK_SPINE_TAPS = 8
export CLOCK_NDR_LAYERS = Metal3 Metal4 Metal5
export CLOCK_BALANCE_TOLERANCE = 0.03
export CLOCK_MAX_FANOUT = 8
export CLOCK_SRAM_LEAD = 0.15
export CLOCK_TEST_FUNCTIONAL_PIN = A0
export CLOCK_TEST_OUTPUT_PIN = X
export CLOCK_FORWARD_PINS = u_pad_pix_clk_out/c2p
# Sinks farther than this from their tree buffer get a buffer beside them
export CLOCK_SINK_REACH = 150

# Leaf trees for power: the smallest buffers that keep the slew, sized to their load once built and again
# on the global routes, and no dummy loads. Slew limits are at the slow corner, where 0.15 ns came out at
# about 0.1 ns at the typical one. The partition keeps its own tree settings.
export CTS_BUF_LIST = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
export CTS_ROOT_BUF = sg13g2_buf_4
export CTS_TREE_BUF = sg13g2_buf_4
export CTS_SINK_BUF = sg13g2_buf_2
export CTS_DUMMY_LOADS = 0
export CLOCK_SIZE_CELLS = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
export CLOCK_SIZE_SLEW = 0.15
export CLOCK_SIZE_SLEW_UPPER = 0.11
# The workload writes the register file only before it starts, so its clock gates stay closed
export CLOCK_POWER_CLOSED_GATES = *u_registers/g_entry*

# The shift mode's repair of the scan enable takes the global route's slew and capacitance margins
export SHIFT_REPAIR_MARGINS = 1

# Pixel outputs: hold against the forwarded pixel clock, set at the fast corner
export OUTPUT_CORNER = fast
export OUTPUT_HOLD_PORTS = pix_data* pix_line_valid
export OUTPUT_PAD_PIN = c2p
export OUTPUT_DELAY_CELLS = sg13g2_dlygate4sd3_1 sg13g2_buf_1
# Extracted, the outputs came 0.1 to 0.16 ns below their placement estimate of hold at the fast corner
export OUTPUT_HOLD_MARGIN = 0.25


# SRAM input hold on the routed, extracted database at the fast corner, on the SRAM pins alone: 20 ps
# beyond the clock uncertainty, and 30 ps more because sign-off's fast extraction read release 1.0's worst
# SRAM hold 20 ps below the flow's
export SRAM_PIN_GROUPS = data {A_DIN* B_DIN*} address {A_ADDR* B_ADDR*} \
  enables {A_MEN A_WEN A_REN A_BM* B_MEN B_WEN B_REN B_BM*}
export ECO_SRAM_HOLD_CELL = sg13g2_dlygate4sd1_1
export ECO_SRAM_HOLD_MARGIN = 0.05
# After the tree, on placement estimates, with room for the 0.1 ns that extraction took off in release 1.0
export CTS_SRAM_HOLD_MARGIN = 0.15
export ECO_SRAM_SETUP_MARGIN = 0.5
export ECO_SRAM_HOLD_MAX_CELLS = 3

# Routing: the edge bins' read data runs 300 um to the binner, and extracted these nets reached 90 fF
# against the SRAM output's 64 fF, twice the global-route figure, so long nets get buffers at 250 um
export MAX_WIRE_LENGTH = 250
