CHANNEL_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(CHANNEL_ROOT)/flow/library.mk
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
	$(STDCELL_REVISION)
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

# The LEF abstract comes from the routed partition. The timing views are measured on it with
# scripts/timing_view.tcl, as the top's own views are: write_timing_model leaves out the SDC's derates,
# and its fast view read hold at the partition's inputs up to 0.13 ns better than flat timing of the
# chip (prof2_tvalid into u_chan2, 1.1 run), so each check arc and clock-to-output arc is measured with
# the derates and the clock port's driver. Each corner is written in a session of its own, because with
# both corners loaded the fast view takes the slow clock-to-output. The views' SDC is the partition's
# functional SDC with its budgets resolved on the database. VIEWS_SPEF names an extraction whose file
# name is the corner's (slow_1p08V_125C.spef); without it the flow's own 6_final.spef serves.
channel-abstract: channel-final
	$(MAKE) -f $(CHANNEL_ROOT)/flow/flow.mk channel-views

VIEWS_RESULTS ?= $(CHANNEL_RESULTS)
VIEWS_DIR ?= $(CHANNEL_WORK)/abstract
VIEWS_SPEF ?=
VIEWS_ENV = cd $(CHANNEL_ROOT) && CHANNEL_RESULTS=$(VIEWS_RESULTS) CHANNEL_WORK=$(CHANNEL_WORK) CHANNEL_VIEWS=$(VIEWS_DIR) \
            VSI_RULES=$(CHANNEL_ROOT)/flow/common/rules.tcl VSI_SDC_FILE=$(CHANNEL_ROOT)/constraints/vsi_channel_func.sdc
channel-views:
	mkdir -p $(VIEWS_DIR)
	$(VIEWS_ENV) ABSTRACT_STAGE=6_final $(OPENROAD_BATCH) flow/vsi_channel/abstract.tcl
	cd $(CHANNEL_ROOT) && HANDOFF_LEVEL=vsi_channel HANDOFF_MODE=func HANDOFF_RESULTS=$(VIEWS_RESULTS) HANDOFF_VIEWS=$(VIEWS_DIR) \
	  HANDOFF_OUT=$(VIEWS_DIR)/vsi_channel_func.sdc openroad -no_init -no_splash -threads 4 -exit scripts/handoff_sdc.tcl \
	  > $(VIEWS_DIR)/sdc.log 2>&1 || { tail -20 $(VIEWS_DIR)/sdc.log; exit 1; }
	grep '^handoff' $(VIEWS_DIR)/sdc.log
	cd $(CHANNEL_ROOT) && for corner in slow:slow_1p08V_125C fast:fast_1p32V_m40C typ:typ_1p20V_25C; do \
	  VIEW_LEVEL=vsi_channel VIEW_MODE=func VIEW_CORNER=$${corner%%:*} VIEW_SDC=$(VIEWS_DIR)/vsi_channel_func.sdc \
	  VIEW_OUT=$(VIEWS_DIR) VIEW_RESULTS=$(VIEWS_RESULTS) VIEW_SPEF=$(if $(VIEWS_SPEF),$(VIEWS_SPEF)/$${corner#*:}.spef) \
	    sta -no_init -no_splash -threads 2 -exit scripts/timing_view.tcl > $(VIEWS_DIR)/view_$${corner%%:*}.log 2>&1 \
	    || { grep -v '^Warning' $(VIEWS_DIR)/view_$${corner%%:*}.log | tail -20; exit 1; }; \
	  grep '^view' $(VIEWS_DIR)/view_$${corner%%:*}.log; \
	done

channel-ci:
	$(CHANNEL_ORFS) 3_3_place_gp
	mkdir -p $(CHANNEL_WORK)/ci
	cp $(CHANNEL_RESULTS)/3_3_place_gp.odb $(CHANNEL_WORK)/ci/placed.odb
	$(CHANNEL_ENV) CHECK_MODE=func $(OPENROAD_BATCH) -log $(CHANNEL_WORK)/ci/check_func.log flow/vsi_channel/ci_check.tcl
	$(CHANNEL_ENV) CHECK_MODE=shift $(OPENROAD_BATCH) -log $(CHANNEL_WORK)/ci/check_shift.log flow/vsi_channel/ci_check.tcl

channel-image:
	cd $(CHANNEL_ROOT) && CHANNEL_WORK=$(CHANNEL_WORK) CHANNEL_RESULTS=$(CHANNEL_RESULTS) QT_QPA_PLATFORM=offscreen IMAGE_STAGE=$(IMAGE_STAGE) \
	  openroad -no_init -no_splash -gui -exit flow/vsi_channel/image.tcl
