SCAN_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(SCAN_ROOT)/flow/library.mk
FINAL_VARIANT ?= eco
SCAN_CHANNEL_NETLIST ?= $(SCAN_ROOT)/build/vsi_channel/results/ihp-sg13g2/vsi_channel/$(FINAL_VARIANT)/6_final.v
SCAN_TOP_NETLIST ?= $(SCAN_ROOT)/build/vsi_top/results/ihp-sg13g2/vsi_top/$(FINAL_VARIANT)/6_final.v

.PHONY: scan-shift scan-shift-channel scan-shift-top

# SCAN SHIFT SIMULATION
# The top links the partition's netlist below its own, since chains 4 to 19 run through it.
scan-shift: scan-shift-channel scan-shift-top

scan-shift-channel:
	$(SCAN_ROOT)/tests/scan/run.sh vsi_channel $(SCAN_CHANNEL_NETLIST)

scan-shift-top:
	$(SCAN_ROOT)/tests/scan/run.sh vsi_top $(SCAN_TOP_NETLIST) $(SCAN_CHANNEL_NETLIST)
