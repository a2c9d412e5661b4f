CHANNEL_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export FLOW_HOME PDK_ROOT
CHANNEL_WORK = $(CHANNEL_ROOT)/build/vsi_channel
CHANNEL_RESULTS = $(CHANNEL_WORK)/results/ihp-sg13g2/vsi_channel/base
CHANNEL_ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
               DESIGN_CONFIG=$(CHANNEL_ROOT)/flow/vsi_channel/config.mk WORK_HOME=$(CHANNEL_WORK)
CHANNEL_ENV = cd $(CHANNEL_ROOT) && CHANNEL_RESULTS=$(CHANNEL_RESULTS) CHANNEL_WORK=$(CHANNEL_WORK) \
              VSI_RULES=$(CHANNEL_ROOT)/flow/common/rules.tcl VSI_SDC_FILE=$(CHANNEL_ROOT)/constraints/vsi_channel_func.sdc
OPENROAD_BATCH = openroad -no_init -no_splash -threads 4 -exit

.PHONY: channel-synth channel-floorplan channel-place channel-timing channel-cts channel-grt channel-final
.PHONY: channel-abstract channel-views channel-ci channel-image

channel-synth:
	$(CHANNEL_ORFS) synth

channel-floorplan: channel-synth
	$(CHANNEL_ORFS) floorplan

channel-place: channel-floorplan
	$(CHANNEL_ORFS) place
	cp $(CHANNEL_RESULTS)/3_place.odb $(CHANNEL_WORK)/placed.odb
	$(MAKE) -f $(CHANNEL_ROOT)/flow/flow.mk channel-timing

channel-timing:
	$(CHANNEL_ENV) TIMING_MODE=func $(OPENROAD_BATCH) -log $(CHANNEL_WORK)/placed_timing_func.log flow/vsi_channel/timing.tcl
	$(CHANNEL_ENV) TIMING_MODE=shift $(OPENROAD_BATCH) -log $(CHANNEL_WORK)/placed_timing_shift.log flow/vsi_channel/timing.tcl

channel-cts: channel-place
	$(CHANNEL_ORFS) cts

# The clock trunks are routed alone in a session of their own after global routing.
channel-grt: channel-cts
	$(CHANNEL_ORFS) grt
	$(CHANNEL_ORFS) run RUN_SCRIPT=$(CHANNEL_ROOT)/flow/common/trunk_route.tcl RUN_LOG_NAME_STEM=5_1_trunks_1 TRUNK_ROUTE_PASS=1
	$(CHANNEL_ORFS) run RUN_SCRIPT=$(CHANNEL_ROOT)/flow/common/trunk_route.tcl RUN_LOG_NAME_STEM=5_1_trunks_2 TRUNK_ROUTE_PASS=2

channel-final: channel-grt
	$(CHANNEL_ORFS) finish

# Each corner is written in a session of its own, because with both corners loaded the fast view
# takes the slow clock-to-output.
# The views come from the routed partition. ABSTRACT_STAGE=3_place gives early views from placement.
ABSTRACT_STAGE ?= 6_final
IMAGE_STAGE ?= routed
channel-abstract: channel-final
	$(MAKE) -f $(CHANNEL_ROOT)/flow/flow.mk channel-views

VIEWS_RESULTS ?= $(CHANNEL_RESULTS)
VIEWS_DIR ?= $(CHANNEL_WORK)/abstract
VIEWS_ENV = cd $(CHANNEL_ROOT) && CHANNEL_RESULTS=$(VIEWS_RESULTS) CHANNEL_WORK=$(CHANNEL_WORK) CHANNEL_VIEWS=$(VIEWS_DIR) \
            VSI_RULES=$(CHANNEL_ROOT)/flow/common/rules.tcl VSI_SDC_FILE=$(CHANNEL_ROOT)/constraints/vsi_channel_func.sdc
channel-views:
	mkdir -p $(VIEWS_DIR)
	$(VIEWS_ENV) ABSTRACT_STAGE=$(ABSTRACT_STAGE) $(OPENROAD_BATCH) flow/vsi_channel/abstract.tcl
	$(VIEWS_ENV) ABSTRACT_STAGE=$(ABSTRACT_STAGE) ABSTRACT_CORNER=slow $(OPENROAD_BATCH) flow/vsi_channel/abstract.tcl
	$(VIEWS_ENV) ABSTRACT_STAGE=$(ABSTRACT_STAGE) ABSTRACT_CORNER=fast $(OPENROAD_BATCH) flow/vsi_channel/abstract.tcl
	$(VIEWS_ENV) ABSTRACT_STAGE=$(ABSTRACT_STAGE) ABSTRACT_CORNER=typ $(OPENROAD_BATCH) flow/vsi_channel/abstract.tcl

channel-ci:
	$(CHANNEL_ORFS) 3_3_place_gp
	mkdir -p $(CHANNEL_WORK)/ci
	cp $(CHANNEL_RESULTS)/3_3_place_gp.odb $(CHANNEL_WORK)/ci/placed.odb
	$(CHANNEL_ENV) CHECK_MODE=func $(OPENROAD_BATCH) -log $(CHANNEL_WORK)/ci/check_func.log flow/vsi_channel/ci_check.tcl
	$(CHANNEL_ENV) CHECK_MODE=shift $(OPENROAD_BATCH) -log $(CHANNEL_WORK)/ci/check_shift.log flow/vsi_channel/ci_check.tcl

channel-image:
	cd $(CHANNEL_ROOT) && CHANNEL_WORK=$(CHANNEL_WORK) CHANNEL_RESULTS=$(CHANNEL_RESULTS) QT_QPA_PLATFORM=offscreen IMAGE_STAGE=$(IMAGE_STAGE) \
	  openroad -no_init -no_splash -gui -exit flow/vsi_channel/image.tcl
