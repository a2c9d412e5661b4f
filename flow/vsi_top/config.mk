export DESIGN_NAME = vsi_top
export DESIGN_NICKNAME = vsi_top
export PLATFORM = ihp-sg13g2
export NUM_CORES = 8

VSI_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
TOP_DIR := $(VSI_ROOT)/flow/vsi_top
COMMON_DIR = $(VSI_ROOT)/flow/common
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
include $(VSI_ROOT)/flow/library.mk
CHANNEL_ABSTRACT ?= $(VSI_ROOT)/build/vsi_channel/abstract

# DESIGN
export VERILOG_FILES ?= $(VSI_ROOT)/rtl/vsi_pkg.sv \
                        $(sort $(wildcard $(VSI_ROOT)/rtl/top_*.sv)) \
                        $(sort $(wildcard $(VSI_ROOT)/rtl/vsi_sram_*.sv)) \
                        $(VSI_ROOT)/rtl/vsi_clock_gate.sv \
                        $(VSI_ROOT)/rtl/vsi_sync.sv \
                        $(VSI_ROOT)/rtl/vsi_reset_sync.sv \
                        $(sort $(wildcard $(VSI_ROOT)/rtl/chan_*.sv)) \
                        $(VSI_ROOT)/rtl/vsi_channel.sv \
                        $(VSI_ROOT)/rtl/vsi_top.sv
export SDC_FILE = $(TOP_DIR)/flow.sdc
export VSI_ROOT
export VSI_SDC_FILE = $(VSI_ROOT)/constraints/vsi_top_func.sdc
export VSI_RULES = $(COMMON_DIR)/rules.tcl

# MACROS
# vsi_channel is a black box here. Synthesis takes its ports from the RTL, and the stages after it read the
# placed abstract, so the netlist can be built before the partition is placed.
TOP_SRAMS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(TOP_SRAMS),$(SRAM_DIR)/lef/$(m).lef) \
                         $(CHANNEL_ABSTRACT)/vsi_channel.lef
CHANNEL_GDS ?= $(VSI_ROOT)/build/vsi_channel/results/ihp-sg13g2/vsi_channel/base/6_final.gds
export ADDITIONAL_GDS = $(foreach m,$(TOP_SRAMS),$(SRAM_DIR)/gds/$(m).gds) $(CHANNEL_GDS)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(TOP_SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib) \
                              $(CHANNEL_ABSTRACT)/vsi_channel_slow.lib
export ADDITIONAL_FAST_LIBS = $(foreach m,$(TOP_SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib) \
                              $(CHANNEL_ABSTRACT)/vsi_channel_fast.lib
export ADDITIONAL_TYP_LIBS = $(foreach m,$(TOP_SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
# Synthesis also knows the partition's SRAMs, because it parses the black box's RTL.
SYNTH_SRAMS = $(TOP_SRAMS) RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
export ADDITIONAL_LIBS = $(foreach m,$(SYNTH_SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export SLOW_LIB_FILES = $(STDCELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(STDCELL_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)
export TYP_LIB_FILES = $(STDCELL_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_TYP_LIBS)
export CORNERS = slow fast

# SYNTHESIS
# Mapping runs against the slow corner, where the 10 ns clock has to close.
export LIB_FILES = $(STDCELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_LIBS)
export SYNTH_BLACKBOXES = vsi_channel
export ABC_CLOCK_PERIOD_IN_PS = 10000
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1

# FLOORPLAN
export PRE_FLOORPLAN_TCL = $(TOP_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(COMMON_DIR)/scan_replace.tcl
export MAKE_TRACKS = $(COMMON_DIR)/tracks.tcl
export FASTROUTE_TCL = $(COMMON_DIR)/fastroute.tcl
export MACRO_PLACEMENT_TCL = $(TOP_DIR)/macros.tcl
export PDN_TCL = $(TOP_DIR)/pdn.tcl
export PRE_IO_PLACEMENT_TCL = $(TOP_DIR)/pins.tcl

# PLACEMENT
export PLACE_DENSITY = 0.60
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(VSI_RULES)
export PRE_GLOBAL_PLACE_TCL = $(VSI_RULES)
export PRE_RESIZE_TCL = $(VSI_RULES)
export PRE_DETAIL_PLACE_TCL = $(VSI_RULES)
export SCAN_CHAINS = 4
export SCAN_PCLK_CHAIN = 3
export SCAN_ENDS_AT_PORTS = 1
export POST_GLOBAL_PLACE_TCL = $(TOP_DIR)/post_global_place.tcl
export POST_RESIZE_TCL = $(COMMON_DIR)/supplies.tcl
export POST_DETAIL_PLACE_TCL = $(COMMON_DIR)/supplies.tcl
export SKIP_REPORT_METRICS = 1

# CLOCK TREE
# The partitions' clock pins are sinks whose insertion delay comes from their timing views, so the
# tree is balanced against the partitions' own trees.
export PRE_CTS_TCL = $(VSI_RULES)
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export VSI_FLOW_SDC = $(TOP_DIR)/flow.sdc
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
