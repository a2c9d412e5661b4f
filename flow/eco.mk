ECO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(ECO_ROOT)/flow/library.mk

# ROUTED-DATABASE ECO
# Each level's routed database is repaired against the sign-off extraction of that database: scan
# output buffers, slew and capacitance, setup, hold and padding. The ECO runs twice: the first pass
# (variant eco1) starts from the routed database, the second (variant eco) from the first pass's
# result with its own sign-off extraction, so that what the first pass's routing and antenna diodes
# changed is judged and repaired again. The eco variant feeds the sign-off files, the partition's views
# and the hand-off views. Within a pass the repairs, the route with the clock trunks held and each
# antenna round are sessions of their own, with up to three rounds of diodes.
ECO_SETTINGS = ECO_PORT_BUFFER=sg13g2_buf_4 ECO_WIRE_BUFFER=sg13g2_buf_8 ECO_SLEW_MARGIN=20 ECO_CAP_MARGIN=20 \
               ECO_CLOCK_BUFFER=sg13g2_buf_4 ECO_CLOCK_SLEW=0.165
# Hold margin of each level. The top's covers what its timing views of the partition cannot show: the
# partition's first clock buffer is slower behind the top's clock tree (0.15 ns of slew at the fast
# corner) than behind the SDC's driver, which put the views' hold 0.03 ns under flat timing at
# prof2_tvalid (1.1 databases).
CHANNEL_HOLD_MARGIN = 0.05
TOP_HOLD_MARGIN = 0.08
# Margin to the slew and capacitance limits within which the top's ECO buffers a net at its driver
# (eco.tcl, LONG WIRES); the partition keeps only the nets over their limits.
CHANNEL_LONG_WIRE_MARGIN = 0
TOP_LONG_WIRE_MARGIN = 10
ECO_SIGNOFF ?= signoff
ECO_ROUNDS = 0 1 2 3
ECO_EXTRACTION = $(ECO_ROOT)/build/eco
CHANNEL_VARIANTS = $(ECO_ROOT)/build/vsi_channel/results/ihp-sg13g2/vsi_channel
TOP_VARIANTS = $(ECO_ROOT)/build/vsi_top/results/ihp-sg13g2/vsi_top
CHANNEL_ECO = $(CHANNEL_VARIANTS)/eco
CHANNEL_VIEWS = $(ECO_ROOT)/build/vsi_channel/views/eco
TOP_ECO = $(TOP_VARIANTS)/eco
TOP_ECO_VARS = CHANNEL_ABSTRACT=$(CHANNEL_VIEWS) CHANNEL_GDS=$(CHANNEL_ECO)/6_final.gds

.PHONY: channel-eco channel-eco-only channel-eco-views top-eco top-eco-only

# One pass: $(1) level, $(2) ORFS command, $(3) input variant, $(4) output variant, $(5) setup margin,
# $(6) sign-off definitions for the extraction of the input variant.
define eco_pass
	mkdir -p $($(1)_VARIANTS)/$(4)
	rm -f $($(1)_VARIANTS)/$(4)/6_1_fill.odb
	cp $($(1)_VARIANTS)/$(3)/6_final.odb $($(1)_VARIANTS)/$(4)/6_eco_in.odb
	cp $($(1)_VARIANTS)/$(3)/6_final.sdc $($(1)_VARIANTS)/$(4)/6_eco_in.sdc
	cd $(ECO_ROOT) && $(ECO_SIGNOFF) run signoff/$(7).toml -D variant=$(3) $(6) --only parasitics \
	  --out $(ECO_EXTRACTION)/signoff_$(7)_$(3)
	$(2) FLOW_VARIANT=$(4) run RUN_SCRIPT=$(ECO_ROOT)/flow/common/eco.tcl RUN_LOG_NAME_STEM=6_eco \
	  ECO_SPEF_SLOW=$(ECO_EXTRACTION)/signoff_$(7)_$(3)/parasitics/slow_1p08V_125C.spef \
	  ECO_SPEF_FAST=$(ECO_EXTRACTION)/signoff_$(7)_$(3)/parasitics/fast_1p32V_m40C.spef $(ECO_SETTINGS) ECO_HOLD_MARGIN=$($(1)_HOLD_MARGIN) ECO_LONG_WIRE_MARGIN=$($(1)_LONG_WIRE_MARGIN) ECO_SETUP_MARGIN=$(5)
	$(2) FLOW_VARIANT=$(4) run RUN_SCRIPT=$(ECO_ROOT)/flow/common/trunk_route.tcl RUN_LOG_NAME_STEM=6_eco_trunks \
	  TRUNK_ROUTE_PASS=2 TRUNK_ROUTE_STAGE=6_eco_placed
	for round in $(ECO_ROUNDS); do \
	  $(2) FLOW_VARIANT=$(4) run RUN_SCRIPT=$(ECO_ROOT)/flow/common/eco_route.tcl RUN_LOG_NAME_STEM=6_eco_route_$$round || exit 1; \
	  $(2) FLOW_VARIANT=$(4) run RUN_SCRIPT=$(ECO_ROOT)/flow/common/eco_antenna.tcl RUN_LOG_NAME_STEM=6_eco_antenna_$$round \
	    ECO_ANTENNA_ROUND=$$round ECO_ANTENNA_ROUNDS=$(lastword $(ECO_ROUNDS)) || exit 1; \
	  test -f $($(1)_VARIANTS)/$(4)/6_1_fill.odb && break; \
	done
	test -f $($(1)_VARIANTS)/$(4)/6_1_fill.odb
	$(2) FLOW_VARIANT=$(4) do-6_report do-gds
	cp $($(1)_VARIANTS)/$(4)/6_1_fill.sdc $($(1)_VARIANTS)/$(4)/6_final.sdc
endef

channel-eco: channel-final
	$(MAKE) -j1 -f $(ECO_ROOT)/Makefile channel-eco-only channel-eco-views

channel-eco-only:
	$(call eco_pass,CHANNEL,$(CHANNEL_ORFS),base,eco1,0.05,,vsi_channel)
	$(call eco_pass,CHANNEL,$(CHANNEL_ORFS),eco1,eco,0.05,,vsi_channel)

# The final views are measured on the sign-off extraction of the final database, which the sign-off
# run of the partition extracts again in the same way.
channel-eco-views:
	cd $(ECO_ROOT) && $(ECO_SIGNOFF) run signoff/vsi_channel.toml -D variant=eco --only parasitics \
	  --out $(ECO_EXTRACTION)/signoff_vsi_channel_eco
	$(MAKE) -f $(ECO_ROOT)/Makefile channel-views VIEWS_RESULTS=$(CHANNEL_ECO) VIEWS_DIR=$(CHANNEL_VIEWS) \
	  VIEWS_SPEF=$(ECO_EXTRACTION)/signoff_vsi_channel_eco/parasitics

top-eco: top-final channel-eco
	$(MAKE) -f $(ECO_ROOT)/Makefile top-eco-only

# The base database was built on the partition's base views; both passes place the partition's
# final (eco) views.
top-eco-only:
	$(call eco_pass,TOP,$(TOP_ORFS) $(TOP_ECO_VARS),base,eco1,0.25,-D views=build/vsi_channel/abstract,vsi_top)
	$(call eco_pass,TOP,$(TOP_ORFS) $(TOP_ECO_VARS),eco1,eco,0.25,-D views=build/vsi_channel/views/eco,vsi_top)
