export DESIGN_NAME     = clu_top
export DESIGN_NICKNAME = clu_top
export PLATFORM        = asap7

FLOW_DIR  = $(CLU_ROOT)/flow
ASAP7_DIR = $(FLOW_HOME)/platforms/asap7
STRIPE_VIEWS = $(abspath $(CLU_STRIPE_VIEWS))
export CLU_FLOW_SCRIPTS = $(FLOW_DIR)/scripts

export VERILOG_FILES = $(CLU_NETLIST)
export SDC_FILE      = $(CLU_SDC)

# libraries
# the partitions enter through their abstract and one timing view a corner
export ASAP7_USE_VT ?= LVT RVT
export CORNER        = WC
export CORNERS       = slow fast
TABLE_LIB            = $(ASAP7_DIR)/lib/NLDM/fakeram_256x128.lib
export ADDITIONAL_LEFS = $(ASAP7_DIR)/lef/fakeram_256x128.lef $(STRIPE_VIEWS)/clu_stripe.lef
export ADDITIONAL_LIBS = $(TABLE_LIB) $(STRIPE_VIEWS)/clu_stripe_slow.lib
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(TABLE_LIB) $(STRIPE_VIEWS)/clu_stripe_slow.lib
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(TABLE_LIB) $(STRIPE_VIEWS)/clu_stripe_fast.lib
export GDS_ALLOW_EMPTY = fake.*
export ADDITIONAL_GDS  = $(CLU_STRIPE_GDS)

# floorplan
# four partitions in a row along the north edge and the spine band below
# them. Partition and table origins sit on a common multiple of the M2 to M7
# track pitches, so that partition pins lie on the top's tracks, and the
# core's west edge is on that grid and the site grid.
export CLU_TRACK_GRID     = 0.576
export CLU_STRIPE_CHANNEL = 10.0

# the spine band keeps the height planned for a turned table, its keep-outs
# and a wiring strip above it. About 730 spine nets pass the die centre at
# placement, and the band gives them some 1,300 horizontal tracks on M2, M4
# and M6 there.
export CLU_SPINE_BAND     = 33.0
export CLU_SPINE_WIRING   = 12.0
export CLU_CORE_MARGIN_X  = 1.728
export CLU_CORE_MARGIN_Y  = 1.08
export PRE_FLOORPLAN_TCL  = $(FLOW_DIR)/scripts/top_outline.tcl
export FOOTPRINT_TCL      = $(FLOW_DIR)/scripts/top_pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/top_scan_swap.tcl

# macros
# the row halo is over half a channel and half a table's routing gap, so no
# row survives between two partitions or beside a west table, where a row
# would be too short for a tap and the gap carries the table's nets.
# The tables' pins are M4 squares reached only along M4, so the tables stand
# upright. CLU_TABLE_PLACE west puts them beside stripe 0 with their pins
# facing east, each followed by a routing gap of CLU_TABLE_CHANNEL. The
# second gap also takes the step of stripe 0 onto the track and site grids,
# in units of 1.728 um; at 11.792 um both gaps come out equal, within the
# specification's 12 um channel. With
# spine they lie in the band at its centre, CLU_TABLE_GAP apart: turned
# (CLU_TABLE_ORIENT R270, which leaves their pins without access, DRT-0073)
# or upright (R0), which raises the band to their height.
export CLU_TABLE_PLACE    ?= west
export CLU_TABLE_CHANNEL   = 11.792
export CLU_TABLE_ORIENT   ?= R0
export CLU_TABLE_GAP       = 4.0
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 8
export MACRO_ROWS_HALO_Y   = 2
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/top_macros.tcl
export CLU_REGION_DENSITY  = 0.45

# the eqtab's answers are decided beside the west tables and have a whole
# cycle from their registers to the stripes' pins, so the placer puts those
# registers on the way to stripe 3 rather than under it
export CLU_UNFENCED_REGISTERS = u_eqtab.answer_*
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/scripts/top_regions.tcl

# routing layers
# M7 carries the stream buses over the partitions; M8 and M9 carry only power
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# power grid
# an M7 strap every CLU_M7_PITCH, alternating VDD and VSS, and the stream
# pins stay clear of them. Each partition adds CLU_M7_LOAD_STRAPS straps of
# each rail at the middle of its supply pins, and its pins join M7 through
# via arrays on CLU_PARTITION_CUT_PITCH, the closest that V6 spacing allows.
export CLU_M7_WIDTH  = 0.544
export CLU_M7_PITCH  = 5.4
export CLU_M7_OFFSET = 2.0
export CLU_M7_LOAD_STRAPS      = 2
export CLU_PARTITION_CUT_PITCH = 0.078 0.078
export CLU_M9_PITCH  = 50.0
# three pairs of 1.76 um straps under each bump column's 16 um pad, every
# strap 1.06 um from the next, since the layer asks 1 um between long wide
# edges and pdngen drops a strap of a later pair that stands only that far
export CLU_M9_WIDTH          = 1.76
export CLU_M9_PAIR_SPACING   = 1.06
export CLU_M9_GROUP          = 3
export CLU_STRAP_GROUP_PITCH = 5.64
export PDN_TCL = $(FLOW_DIR)/scripts/top_pdn.tcl

# placement
export PLACE_DENSITY          = 0.55
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export CLU_SCAN_CHAINS        = 16
export CLU_STRIPE_SCAN_CHAINS = 8
export CLU_PORT_BUFFER        = BUFx2_ASAP7_75t_R
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/scripts/top_scan_stitch.tcl

# clock tree
# the project's own hooks around the tree builder; timing is repaired once
# the tables are on the register tree and the constraints see the tree
export PRE_CTS_TCL            = $(FLOW_DIR)/scripts/top_cts.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/scripts/top_cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CLU_PORT_REGISTER_SKEW = 25
export CLU_PORT_REGISTER_SLEW = 78

# repair
# margins are in the library's unit (ps)
export HOLD_SLACK_MARGIN = 10

# final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/scripts/top_layer_rc.tcl

# floorplan and scan targets held by scripts/check_floorplan.tcl
# the west table column adds some 9% to the core, which the utilization
# target follows
export CLU_UTILIZATION      = 0.74
export CLU_UTILIZATION_BAND = 0.05
export CLU_ASPECT           = 4.8
export CLU_MACRO_ORIENT     = u_stripe* R0 *u_table* MY
export CLU_PIN_SIDES        = s_axis_* north m_axis_* north s_axil_* south lite_clk south irq south clk south rst_n south scan_* south test_mode south
export CLU_TOP_SIGNAL_LAYER = M7
