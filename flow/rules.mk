RULES_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(RULES_ROOT)/flow/library.mk
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
PYTHON_EXE ?= python3
export FLOW_HOME PDK_ROOT
RULES_WORK = $(RULES_ROOT)/build/rules
FINAL_VARIANT ?= eco
RULES_CHANNEL = $(RULES_ROOT)/build/vsi_channel/results/ihp-sg13g2/vsi_channel/$(FINAL_VARIANT)
RULES_TOP = $(RULES_ROOT)/build/vsi_top/results/ihp-sg13g2/vsi_top/$(FINAL_VARIANT)
RULES_VIEWS = $(RULES_ROOT)/build/vsi_channel/views/$(FINAL_VARIANT)
RULES_OPENROAD = openroad -no_init -no_splash -exit $(RULES_ROOT)/scripts/check_rules.tcl
RULES_FAULT_ODB ?= $(firstword $(wildcard $(RULES_CHANNEL)/6_final.odb) $(RULES_ROOT)/build/vsi_channel/placed.odb)
RULES_FAULT_LEF ?= $(RULES_VIEWS)/vsi_channel.lef
RULES_GDS ?= $(RULES_CHANNEL)/6_final.gds

.PHONY: rules-check rules-fault rules-drc rules-drc-top rules-drc-fault table-port

# Every input is checked even after a failure, and a missing input fails.
rules-check:
	@mkdir -p $(RULES_WORK)
	@status=0; \
	for run in channel_final:RULES_ODB=$(RULES_CHANNEL)/6_final.odb \
	           channel_abstract:RULES_LEF=$(RULES_VIEWS)/vsi_channel.lef \
	           top_final:RULES_ODB=$(RULES_TOP)/6_final.odb \
	           top_abstract:RULES_LEF=$(RULES_ROOT)/build/vsi_top/views/$(FINAL_VARIANT)/vsi_top.lef; do \
	  name=$${run%%:*}; \
	  env $${run#*:} RULES_VIEWS=$(RULES_VIEWS) $(RULES_OPENROAD) > $(RULES_WORK)/$$name.log 2>&1 || status=1; \
	  echo "== $$name"; grep -v '^\[' $(RULES_WORK)/$$name.log; \
	done; \
	exit $$status

rules-fault:
	@mkdir -p $(RULES_WORK)
	RULES_FAULT_ODB=$(RULES_FAULT_ODB) RULES_FAULT_LEF=$(RULES_FAULT_LEF) RULES_FAULT_TOP_ODB=$(RULES_TOP)/6_final.odb \
	  RULES_VIEWS=$(RULES_VIEWS) openroad -no_init -no_splash -exit $(RULES_ROOT)/scripts/check_rules_fault.tcl

rules-drc:
	RULES_GDS=$(RULES_GDS) RULES_DRC_DIR=$(RULES_WORK)/drc $(PYTHON_EXE) $(RULES_ROOT)/scripts/reserved_track_drc.py

# The top's copy takes about an hour, so it stays out of the own checks.
rules-drc-top:
	RULES_GDS=$(RULES_TOP)/6_final.gds RULES_DRC_DIR=$(RULES_WORK)/drc_top $(PYTHON_EXE) $(RULES_ROOT)/scripts/reserved_track_drc.py

# One Metal5 stub beside a reserved wire, checked with the metal table alone to keep the run short
rules-drc-fault:
	@mkdir -p $(RULES_WORK)
	@RULES_GDS=$(RULES_GDS) RULES_DRC_DIR=$(RULES_WORK)/drc_fault RULES_DRC_FAULT=1 RULES_DRC_OPTIONS=--table=metaln \
	  $(PYTHON_EXE) $(RULES_ROOT)/scripts/reserved_track_drc.py > $(RULES_WORK)/drc_fault.log 2>&1; \
	cat $(RULES_WORK)/drc_fault.log; \
	grep -q 'FAIL ([0-9]* markers at reserved wires)' $(RULES_WORK)/drc_fault.log

# The range-index table keeps its contents through a core reset, so no asynchronous reset may reach its
# macro's inputs, in the RTL or in the final netlist.
TABLE_PORT_LIBS = $(STDCELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach size,64x64 512x64 1024x64 256x32,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_$(size)_c2_bm_bist_slow_1p08V_125C.lib) \
  $(RULES_VIEWS)/vsi_channel_slow.lib
table-port:
	python3 $(RULES_ROOT)/scripts/table_port_check.py rtl $(RULES_ROOT)/rtl $(RULES_WORK)/table_port_rtl
	python3 $(RULES_ROOT)/scripts/table_port_check.py netlist $(RULES_TOP)/6_final.v $(RULES_WORK)/table_port_netlist $(TABLE_PORT_LIBS)
