FLAT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(FLAT_ROOT)/flow/library.mk
FLAT_OUT = $(FLAT_ROOT)/build/flat
# The top's hand-off SDCs carry the budgets of the top's own timing (make handoff).
FLAT_SDC_DIR ?= $(FLAT_ROOT)/build/handoff/vsi_top
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME

.PHONY: flat-timing

# FLAT TIMING, ONE SESSION FOR EACH MODE AND CORNER
# Every session runs even after one fails, so the table always holds all four.
flat-timing:
	mkdir -p $(FLAT_OUT)
	rm -f $(FLAT_OUT)/*/figures.txt $(FLAT_OUT)/summary.txt
	cd $(FLAT_ROOT) && status=0; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    log=$(FLAT_OUT)/$${mode}_$$corner.log; \
	    FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_SDC=$(FLAT_SDC_DIR)/vsi_top_$$mode.sdc sta -no_init -no_splash -threads 3 -exit scripts/flat_timing.tcl \
	      > $$log 2>&1 || status=1; \
	    grep -E '^(flat|FLAT)' $$log; \
	  done; \
	done; \
	cat $(FLAT_OUT)/summary.txt; \
	exit $$status
