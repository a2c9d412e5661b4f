# Catskill-VSI build and check entry points
include flow/library.mk
export NUM_CORES ?= 4
SIGNOFF ?= signoff

.PHONY: all cases bench ci signoff model-long clean

all: ci

# REFERENCE VECTORS
cases:
	python3 tests/gen_cases.py

# FUNCTIONAL CHECKS
bench:
	$(SIGNOFF) run signoff/vsi_channel.toml --only lock,design,bench --out build/signoff/bench_vsi_channel
	$(SIGNOFF) run signoff/vsi_top.toml --only lock,design,bench --out build/signoff/bench_vsi_top

# CONTINUOUS INTEGRATION
ci:
	bash scripts/ci.sh

# FULL SIGN-OFF, EVERY LEVEL
# Each level is rebuilt to GDS, then judged by the sign-off command and by our own scripts. Every
# step runs even after an earlier one fails, and the target fails if any did. The levels build side
# by side where they can: the top's first pass while the partition's ECO runs, and the top's ECO
# while the partition is judged. The top is judged only after the partition's run, since its LVS
# reads the partition's result. SIGNOFF_FLAGS=--record records both runs.
SIGNOFF_JOBS ?= 8
SIGNOFF_PARALLEL ?= 3
SIGNOFF_FLAGS ?=
.PHONY: channel-signoff top-signoff own-checks clock-reports handoff top-views top-abstract timing-model antenna-check

signoff:
	@status=0; \
	$(MAKE) -j $(SIGNOFF_PARALLEL) top-signoff || status=1; \
	$(MAKE) handoff || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status

channel-signoff: channel-eco
	$(SIGNOFF) run signoff/vsi_channel.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

top-signoff: top-eco channel-signoff
	$(SIGNOFF) run signoff/vsi_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

own-checks:
	@status=0; \
	for target in scan-shift flat-timing rules-check rules-fault rules-drc clock-reports timing-model antenna-check; do \
	  $(MAKE) $$target || { echo "own check $$target FAILED"; status=1; }; \
	done; \
	exit $$status

# Clock skew, insertion delay and core utilization of each level, and the cells at the SRAM inputs
clock-reports:
	mkdir -p build/reports
	for level in vsi_channel vsi_top; do \
	  for corner in slow fast; do \
	    CLOCK_LEVEL=$$level CLOCK_CORNER=$$corner openroad -no_init -no_splash -exit scripts/clock_report.tcl \
	      > build/reports/clock_$${level}_$$corner.log 2>&1 || exit 1; \
	    grep -E '^(clock|utilization)' build/reports/clock_$${level}_$$corner.log; \
	  done; \
	  SRAM_LEVEL=$$level openroad -no_init -no_splash -exit scripts/sram_inputs.tcl \
	    > build/reports/sram_inputs_$$level.log 2>&1 || exit 1; \
	  grep '^SRAM' build/reports/sram_inputs_$$level.log; \
	done

# HAND-OFF VIEWS
# The SDCs are written with each port budget's reference register resolved on the final database.
# The SPEF of each corner is the sign-off run's own extraction, so the sign-off runs come first. The
# top's views read the hand-off SDCs, so they follow them.
HANDOFF = build/handoff
FINAL_VARIANT ?= eco
CHANNEL_FINAL = build/vsi_channel/results/ihp-sg13g2/vsi_channel/$(FINAL_VARIANT)
TOP_FINAL = build/vsi_top/results/ihp-sg13g2/vsi_top/$(FINAL_VARIANT)
TOP_VIEWS ?= build/vsi_top/views/$(FINAL_VARIANT)
VIEW_MODES = func shift
VIEW_CORNERS = slow typ fast
handoff:
	mkdir -p $(HANDOFF)/vsi_channel $(HANDOFF)/vsi_top
	cp $(CHANNEL_FINAL)/6_final.gds $(HANDOFF)/vsi_channel/vsi_channel.gds
	cp $(CHANNEL_FINAL)/6_final.v $(HANDOFF)/vsi_channel/vsi_channel.v
	cp build/vsi_channel/views/$(FINAL_VARIANT)/vsi_channel.lef build/vsi_channel/views/$(FINAL_VARIANT)/vsi_channel_*.lib $(HANDOFF)/vsi_channel/
	cp $(TOP_FINAL)/6_final.gds $(HANDOFF)/vsi_top/vsi_top.gds
	cp $(TOP_FINAL)/6_final.v $(HANDOFF)/vsi_top/vsi_top.v
	for level in vsi_channel vsi_top; do \
	  for corner in slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C; do \
	    cp build/signoff/$$level/parasitics/$${corner#*:}.spef $(HANDOFF)/$$level/$${level}_$${corner%%:*}.spef || exit 1; \
	  done; \
	done
	for level in vsi_channel vsi_top; do \
	  for mode in func shift; do \
	    HANDOFF_LEVEL=$$level HANDOFF_MODE=$$mode HANDOFF_RESULTS=build/$$level/results/ihp-sg13g2/$$level/$(FINAL_VARIANT) \
	    HANDOFF_VIEWS=build/vsi_channel/views/$(FINAL_VARIANT) HANDOFF_OUT=$(HANDOFF)/$$level/$${level}_$$mode.sdc \
	      openroad -no_init -no_splash -threads 4 -exit scripts/handoff_sdc.tcl > $(HANDOFF)/$${level}_$$mode.log 2>&1 || exit 1; \
	    grep '^handoff' $(HANDOFF)/$${level}_$$mode.log; \
	  done; \
	done
	rm -f $(HANDOFF)/vsi_top/vsi_top*.lib
	$(MAKE) -j 7 top-views
	cp $(TOP_VIEWS)/vsi_top.lef $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(TOP_VIEWS)/vsi_top_$(mode)_$(corner).lib)) $(HANDOFF)/vsi_top/

# The top's LEF abstract with antenna figures on its pins, and one Liberty view for each mode and
# corner, each written in a session of its own from the flat routed block
top-views: top-abstract $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),top-view-$(mode)-$(corner)))

top-abstract:
	mkdir -p $(TOP_VIEWS)
	TOP_RESULTS=$(TOP_FINAL) TOP_VIEWS=$(TOP_VIEWS) VSI_RULES=flow/common/rules.tcl \
	  openroad -no_init -no_splash -threads 4 -exit flow/vsi_top/abstract.tcl > $(TOP_VIEWS)/abstract.log 2>&1 \
	  || { tail -20 $(TOP_VIEWS)/abstract.log; exit 1; }
	grep -h 'FLW-095' $(TOP_VIEWS)/abstract.log || true
	ANTENNA_DB=$(TOP_FINAL)/6_final.odb ANTENNA_LEF=$(TOP_VIEWS)/vsi_top.lef \
	  openroad -python -no_init -no_splash scripts/lef_antenna.py > $(TOP_VIEWS)/antenna.log 2>&1 \
	  || { tail -20 $(TOP_VIEWS)/antenna.log; exit 1; }
	grep '^antenna' $(TOP_VIEWS)/antenna.log

top-view-%:
	mkdir -p $(TOP_VIEWS)
	VIEW_MODE=$(word 1,$(subst -, ,$*)) VIEW_CORNER=$(word 2,$(subst -, ,$*)) VIEW_OUT=$(TOP_VIEWS) \
	VIEW_SDC=$(HANDOFF)/vsi_top/vsi_top_$(word 1,$(subst -, ,$*)).sdc \
	  sta -no_init -no_splash -threads 2 -exit scripts/timing_view.tcl > $(TOP_VIEWS)/view_$*.log 2>&1 \
	  || { grep -v '^Warning' $(TOP_VIEWS)/view_$*.log | tail -20; exit 1; }
	grep '^view' $(TOP_VIEWS)/view_$*.log

# The top's views against the flat routed block at every port, both modes, slow and fast
# The views against the flat block, then a copy of one view with a setup arc made 0.1 ns optimistic,
# which the check must reject
PLANTED_VIEWS = build/timing_model_planted
timing-model:
	openroad -no_init -no_splash -exit scripts/timing_model_check.tcl > build/timing_model.log 2>&1 \
	  || { tail -40 build/timing_model.log; exit 1; }
	grep '^timing_model' build/timing_model.log
	mkdir -p $(PLANTED_VIEWS)/views
	cp $(HANDOFF)/vsi_top/vsi_top.lef $(PLANTED_VIEWS)/views/
	python3 scripts/plant_view_fault.py $(HANDOFF)/vsi_top/vsi_top_func_slow.lib \
	  $(PLANTED_VIEWS)/views/vsi_top_func_slow.lib prof0_tlast > $(PLANTED_VIEWS)/pin
	if TIMING_MODEL_VIEWS=$(PLANTED_VIEWS)/views TIMING_MODEL_OUT=$(PLANTED_VIEWS)/out TIMING_MODEL_MODES=func \
	  TIMING_MODEL_CORNERS=slow openroad -no_init -no_splash -exit scripts/timing_model_check.tcl \
	  > $(PLANTED_VIEWS)/check.log 2>&1; then \
	  echo "timing_model planted fault: the check passed a view with an optimistic setup arc"; exit 1; \
	fi
	grep -E "^timing_model FAIL: func slow: $$(cat $(PLANTED_VIEWS)/pin) [a-z]+ setup .* optimistic" $(PLANTED_VIEWS)/check.log

# The abstract's antenna figures against the database, then a copy with one pin's gate area removed,
# which the check must reject
antenna-check:
	mkdir -p build/reports
	openroad -no_init -no_splash -exit scripts/antenna_check.tcl > build/reports/antenna.log 2>&1 \
	  || { tail -20 build/reports/antenna.log; exit 1; }
	grep '^antenna' build/reports/antenna.log
	awk '/^  PIN / {pin = $$2} !removed && /ANTENNAGATEAREA/ && !/ANTENNAGATEAREA 0\.0000/ \
	  {removed = 1; print pin > "build/reports/antenna_planted.pin"; next} {print}' \
	  $(HANDOFF)/vsi_top/vsi_top.lef > build/reports/antenna_planted.lef
	if ANTENNA_LEF=build/reports/antenna_planted.lef openroad -no_init -no_splash -exit scripts/antenna_check.tcl \
	  > build/reports/antenna_planted.log 2>&1; then \
	  echo "antenna planted fault: the check passed a LEF with a figure removed"; exit 1; \
	fi
	grep -F "antenna FAIL: $$(cat build/reports/antenna_planted.pin) has no ANTENNAGATEAREA" build/reports/antenna_planted.log

# LONG MODEL RUNS, OUTSIDE CI
model-long:
	python3 -m model.drift

clean:
	rm -rf build/*

-include flow/flow.mk
-include flow/top.mk
-include flow/scan.mk
-include flow/flat.mk
-include flow/rules.mk
-include flow/eco.mk
