TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(TOP_ROOT)/flow/library.mk
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export FLOW_HOME PDK_ROOT
TOP_WORK = $(TOP_ROOT)/build/vsi_top
TOP_RESULTS = $(TOP_WORK)/results/ihp-sg13g2/vsi_top/base
TOP_ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
           DESIGN_CONFIG=$(TOP_ROOT)/flow/vsi_top/config.mk WORK_HOME=$(TOP_WORK)
TOP_RUN = $(TOP_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/vsi_top

.PHONY: top-synth top-floorplan top-place top-timing top-image top-image-routed top-route-probe top-cts top-grt top-final

# The netlist takes the partition as a black box from its RTL, so it needs no partition views and
# CI can judge it while the partition is still being placed.
top-synth:
	$(STDCELL_REVISION)
	$(TOP_ORFS) $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_WORK)/synth.v

top-floorplan: channel-abstract top-synth
	$(TOP_ORFS) floorplan
	$(TOP_RUN)/cell_count.tcl RUN_LOG_NAME_STEM=1_cell_count

top-place: top-floorplan
	$(TOP_ORFS) place
	cp $(TOP_RESULTS)/3_place.odb $(TOP_WORK)/placed.odb
	$(MAKE) -f $(TOP_ROOT)/flow/top.mk top-timing top-image

top-cts: top-place
	$(TOP_ORFS) cts

# The clock trunks are routed alone in a session of their own after global routing.
top-grt: top-cts
	$(TOP_ORFS) grt
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/common/trunk_route.tcl RUN_LOG_NAME_STEM=5_1_trunks_1 TRUNK_ROUTE_PASS=1
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/common/trunk_route.tcl RUN_LOG_NAME_STEM=5_1_trunks_2 TRUNK_ROUTE_PASS=2

top-final: top-grt
	$(TOP_ORFS) finish

top-timing:
	$(TOP_RUN)/timing.tcl RUN_LOG_NAME_STEM=3_timing_func VSI_MODE=func
	$(TOP_RUN)/timing.tcl RUN_LOG_NAME_STEM=3_timing_shift VSI_MODE=shift

top-image:
	$(TOP_RUN)/image.tcl RUN_LOG_NAME_STEM=3_image VSI_IMAGE_STAGE=3_place VSI_IMAGE=$(TOP_WORK)/placed.png

top-image-routed:
	$(TOP_ORFS) FLOW_VARIANT=$(or $(FINAL_VARIANT),eco) run RUN_SCRIPT=$(TOP_ROOT)/flow/vsi_top/image.tcl \
	  RUN_LOG_NAME_STEM=6_image VSI_IMAGE_STAGE=6_final VSI_IMAGE=$(TOP_WORK)/vsi_top_routed.png

top-route-probe:
	$(TOP_RUN)/route_probe.tcl RUN_LOG_NAME_STEM=3_route_probe
