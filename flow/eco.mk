ECO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# ROUTED-DATABASE ECO
# Each level's routed database is repaired against the sign-off extraction of that database: scan
# output buffers, slew and capacitance, setup, hold and padding. The result is the eco variant, from which the sign-off files,
# the partition's views and the hand-off views are taken.
ECO_SETTINGS = ECO_PORT_BUFFER=sg13g2_buf_4 ECO_WIRE_BUFFER=sg13g2_buf_8 ECO_HOLD_MARGIN=0.05 ECO_SLEW_MARGIN=20 ECO_CAP_MARGIN=20
ECO_SIGNOFF ?= signoff
ECO_EXTRACTION = $(ECO_ROOT)/build/eco
CHANNEL_ECO = $(ECO_ROOT)/build/vsi_channel/results/ihp-sg13g2/vsi_channel/eco
CHANNEL_VIEWS = $(ECO_ROOT)/build/vsi_channel/views/eco
TOP_ECO = $(ECO_ROOT)/build/vsi_top/results/ihp-sg13g2/vsi_top/eco
TOP_ECO_ORFS = $(TOP_ORFS) FLOW_VARIANT=eco CHANNEL_ABSTRACT=$(CHANNEL_VIEWS) CHANNEL_GDS=$(CHANNEL_ECO)/6_final.gds

.PHONY: channel-eco channel-eco-only channel-eco-views top-eco top-eco-only

channel-eco: channel-final
	$(MAKE) -f $(ECO_ROOT)/Makefile channel-eco-only channel-eco-views

channel-eco-only:
	mkdir -p $(CHANNEL_ECO)
	rm -f $(CHANNEL_ECO)/6_1_fill.odb
	cp $(CHANNEL_RESULTS)/6_final.odb $(CHANNEL_ECO)/6_eco_in.odb
	cp $(CHANNEL_RESULTS)/6_final.sdc $(CHANNEL_ECO)/6_eco_in.sdc
	cd $(ECO_ROOT) && $(ECO_SIGNOFF) run signoff/vsi_channel.toml -D variant=base --only parasitics \
	  --out $(ECO_EXTRACTION)/signoff_vsi_channel
	$(CHANNEL_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(ECO_ROOT)/flow/common/eco.tcl RUN_LOG_NAME_STEM=6_eco \
	  ECO_SPEF_SLOW=$(ECO_EXTRACTION)/signoff_vsi_channel/parasitics/slow_1p08V_125C.spef \
	  ECO_SPEF_FAST=$(ECO_EXTRACTION)/signoff_vsi_channel/parasitics/fast_1p32V_m40C.spef $(ECO_SETTINGS) ECO_SETUP_MARGIN=0.05
	test -f $(CHANNEL_ECO)/6_1_fill.odb
	$(CHANNEL_ORFS) FLOW_VARIANT=eco do-6_report do-gds
	cp $(CHANNEL_ECO)/6_1_fill.sdc $(CHANNEL_ECO)/6_final.sdc

channel-eco-views:
	$(MAKE) -f $(ECO_ROOT)/Makefile channel-views VIEWS_RESULTS=$(CHANNEL_ECO) VIEWS_DIR=$(CHANNEL_VIEWS)

top-eco: top-final channel-eco
	$(MAKE) -f $(ECO_ROOT)/Makefile top-eco-only

top-eco-only:
	mkdir -p $(TOP_ECO)
	rm -f $(TOP_ECO)/6_1_fill.odb
	cp $(TOP_RESULTS)/6_final.odb $(TOP_ECO)/6_eco_in.odb
	cp $(TOP_RESULTS)/6_final.sdc $(TOP_ECO)/6_eco_in.sdc
	cd $(ECO_ROOT) && $(ECO_SIGNOFF) run signoff/vsi_top.toml -D variant=base -D views=build/vsi_channel/abstract \
	  --only parasitics --out $(ECO_EXTRACTION)/signoff_vsi_top
	$(TOP_ECO_ORFS) run RUN_SCRIPT=$(ECO_ROOT)/flow/common/eco.tcl RUN_LOG_NAME_STEM=6_eco \
	  ECO_SPEF_SLOW=$(ECO_EXTRACTION)/signoff_vsi_top/parasitics/slow_1p08V_125C.spef \
	  ECO_SPEF_FAST=$(ECO_EXTRACTION)/signoff_vsi_top/parasitics/fast_1p32V_m40C.spef $(ECO_SETTINGS) ECO_SETUP_MARGIN=0.25
	test -f $(TOP_ECO)/6_1_fill.odb
	$(TOP_ECO_ORFS) do-6_report do-gds
	cp $(TOP_ECO)/6_1_fill.sdc $(TOP_ECO)/6_final.sdc
