export DESIGN_NAME     = clu_stripe
export DESIGN_NICKNAME = clu_stripe
export PLATFORM        = asap7

FLOW_DIR  = $(CLU_ROOT)/flow
ASAP7_DIR = $(FLOW_HOME)/platforms/asap7

# netlist and constraints come from the repository build
export VERILOG_FILES = $(CLU_NETLIST)
export SDC_FILE      = $(CLU_SDC)

# libraries
export ASAP7_USE_VT ?= LVT RVT
export CORNER        = WC
export CORNERS       = slow fast
MACRO_NAMES          = fakeram_256x64 fakeram_256x128 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach m,$(MACRO_NAMES),$(ASAP7_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(MACRO_NAMES),$(ASAP7_DIR)/lib/NLDM/$(m).lib)
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# floorplan
# the die is held to its content: die over cell and macro area between 1.89
# and 1.96, which is 55% to 53% utilization with 1.08 um core margins. The
# freeze of d41c941 synthesized 8,745 um2 of standard cells and routed 10,909
# um2 (1.247 times) beside 4,915 um2 of macros on a die of 30,470 um2
# (1.9255). The present freeze, with ID fill's bank queues and the start
# buffers that give way, synthesizes 9,532 um2 of standard cells, so about
# 11,890 um2 routed and 16,805 um2 of content call for a die of about 32,350
# um2 at the band's middle (1.925).
export CLU_DIE_AREA     = 32350
export CLU_ASPECT       = 1.5
export CLU_CORE_MARGIN  = 1.08
export PRE_FLOORPLAN_TCL  = $(FLOW_DIR)/scripts/stripe_outline.tcl
export FOOTPRINT_TCL      = $(FLOW_DIR)/scripts/stripe_pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/scan_swap.tcl

# macros
export CLU_SEAM_BAND      = 16.0
export CLU_LOGIC_COLUMNS  = 1.0 1.25 1.0
export MACRO_PLACE_HALO   = 2 2
export MACRO_ROWS_HALO_X  = 2
export MACRO_ROWS_HALO_Y  = 2
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/stripe_macros.tcl

# routing layers
# a third of the M6 tracks stays free for the top level
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M6
export CLU_M6_BAND_PERIOD    = 16.2
export POST_MACRO_PLACE_TCL  = $(FLOW_DIR)/scripts/stripe_m6_bands.tcl

# power grid
export PDN_TCL = $(FLOW_DIR)/scripts/stripe_pdn.tcl

# placement
export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export CLU_SCAN_CHAINS        = 8
export CLU_PORT_BUFFER        = BUFx2_ASAP7_75t_R
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/scripts/scan_stitch.tcl

# reports
export SKIP_REPORT_METRICS ?= 0

# clock tree, routing and finishing
include $(FLOW_DIR)/clu_stripe/backend.mk

# floorplan and scan targets held by scripts/check_floorplan.tcl
export CLU_UTILIZATION      = 0.54
export CLU_UTILIZATION_BAND = 0.01
export CLU_MACRO_ORIENT     = g_label* MY g_bank?0?* MY g_bank?1?* MY g_bank?2?* R0 g_bank?3?* R0 u_count_base* R0
export CLU_PIN_SIDES        = spn_* south clk south rst_n south scan_* south test_mode south east_* east west_* west
export CLU_TOP_SIGNAL_LAYER = M6
