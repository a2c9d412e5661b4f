export DESIGN_NAME = vsi_channel
export DESIGN_NICKNAME = vsi_channel
export PLATFORM = ihp-sg13g2
export NUM_CORES = 8

VSI_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
CHANNEL_DIR = $(VSI_ROOT)/flow/vsi_channel
COMMON_DIR = $(VSI_ROOT)/flow/common
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
include $(VSI_ROOT)/flow/library.mk

# DESIGN
export VERILOG_FILES ?= $(VSI_ROOT)/rtl/vsi_pkg.sv \
                        $(sort $(wildcard $(VSI_ROOT)/rtl/chan_*.sv)) \
                        $(sort $(wildcard $(VSI_ROOT)/rtl/vsi_sram_*.sv)) \
                        $(VSI_ROOT)/rtl/vsi_clock_gate.sv \
                        $(VSI_ROOT)/rtl/vsi_sync.sv \
                        $(VSI_ROOT)/rtl/vsi_reset_sync.sv \
                        $(VSI_ROOT)/rtl/vsi_channel.sv
export SDC_FILE = $(CHANNEL_DIR)/flow.sdc
export VSI_SDC_FILE = $(VSI_ROOT)/constraints/vsi_channel_func.sdc
export VSI_RULES = $(COMMON_DIR)/rules.tcl
export VSI_SCAN_REPLACE = $(COMMON_DIR)/scan_replace.tcl

# MACROS
CHANNEL_SRAMS = RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(CHANNEL_SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(CHANNEL_SRAMS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(CHANNEL_SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(CHANNEL_SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(CHANNEL_SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)
export SLOW_LIB_FILES = $(STDCELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(STDCELL_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)
export TYP_LIB_FILES = $(STDCELL_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_TYP_LIBS)
export CORNERS = slow fast

# SYNTHESIS
# Mapping runs against the slow corner, where the 10 ns clock has to close. The area script maps
# faster logic than the speed script on this kit.
export LIB_FILES = $(SLOW_LIB_FILES)
export SYNTH_HDL_FRONTEND = slang
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 10000
export REMOVE_ABC_BUFFERS = 1

# FLOORPLAN
# The core height is chosen for the top's outline of about 5:1 and the width follows from the
# utilization. The bands and channels share the height above the 783.5 um of macros.
export PARTITION_UTILIZATION = 0.52
export PARTITION_CORE_HEIGHT = 1398.6
export PARTITION_SOUTH_BAND = 132.3
export PARTITION_CHANNEL_B = 170.1
export PARTITION_BANK_GAP = 7.56
export PARTITION_CHANNEL_A = 170.1
export PARTITION_NORTH_BAND = 132.3
export PARTITION_PIN_HALO = 3.78
export PARTITION_MACRO_HALO = 7.56
export PRE_FLOORPLAN_TCL = $(CHANNEL_DIR)/outline.tcl
# The floorplan script fixes every macro, so the macro placer only checks that the cells fit. It
# takes the floorplan's keep-out as its halo, not the platform's 40 um.
export MACRO_PLACE_HALO = 7.56 7.56
export POST_MACRO_PLACE_TCL = $(CHANNEL_DIR)/blockages.tcl
export POST_FLOORPLAN_TCL = $(CHANNEL_DIR)/floorplan.tcl
export MAKE_TRACKS = $(COMMON_DIR)/tracks.tcl
export FASTROUTE_TCL = $(COMMON_DIR)/fastroute.tcl
export PDN_TCL = $(CHANNEL_DIR)/pdn.tcl
export POST_PDN_TCL = $(VSI_RULES)

# PLACEMENT
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal4
export PRE_IO_PLACEMENT_TCL = $(CHANNEL_DIR)/pins.tcl
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 0
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0
# Every cell sits in the east region, at about 54% of it, because the macro column with its channels
# and bands is blocked. Global placement stops at 20% overflow: its last iterations toward 10% spread
# the cells over the whole region and left one placement in two with half as much wire again, slew
# misses at the SRAM capture flops and, at a target of 0.55, global-route overflow. Detailed
# placement removes the rest of the overlap.
export PLACE_DENSITY = 0.60
export GLOBAL_PLACEMENT_ARGS = -overflow 0.2
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(CHANNEL_DIR)/place_channel_flops.tcl
export PRE_GLOBAL_PLACE_TCL = $(CHANNEL_DIR)/place_channel_flops.tcl
export PRE_RESIZE_TCL = $(VSI_RULES)
export PRE_DETAIL_PLACE_TCL = $(VSI_RULES)
export SCAN_CHAINS = 4
export POST_GLOBAL_PLACE_TCL = $(COMMON_DIR)/post_global_place.tcl
export POST_RESIZE_TCL = $(COMMON_DIR)/supplies.tcl
export POST_DETAIL_PLACE_TCL = $(COMMON_DIR)/supplies.tcl
export SKIP_REPORT_METRICS = 1

# CLOCK TREE
# The kit's fanout limit of 8 holds on the tree too, so the leaf clusters stay at 8 sinks.
export PRE_CTS_TCL = $(VSI_RULES)
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export VSI_FLOW_SDC = $(CHANNEL_DIR)/flow.sdc
export POST_CTS_TCL = $(COMMON_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.05
export SETUP_SLACK_MARGIN = 0.05

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(COMMON_DIR)/pre_global_route.tcl
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(COMMON_DIR)/post_global_route.tcl
# The clock trunks are routed at the end of global routing, before any other net (trunk_route.tcl),
# and held fixed while the rest is routed.
export TRUNK_ROUTE_END_ITERATION = 10
# The router crashes writing new pin access points while nets are special (dbITerm::setAccessPoint),
# so it takes the global route's.
export PRE_DETAIL_ROUTE_TCL = $(COMMON_DIR)/trunk_hold.tcl
export POST_DETAIL_ROUTE_TCL = $(COMMON_DIR)/trunk_release.tcl
export DETAILED_ROUTE_ARGS = -no_pin_access -droute_end_iter 64 -drc_report_iter_step 5 -verbose 1
# A second route in the session would start from the held state, so antennas are left to the ECO.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
