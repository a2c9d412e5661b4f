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
.PHONY: channel-signoff top-signoff own-checks clock-reports handoff top-views top-abstract timing-model antenna-check \
  handoff-channel-lef antenna-proof view-pairs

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

# The chip trial and the antenna proof read only the hand-off files, so they run beside the others,
# each into its own log.
BESIDE_CHECKS = chip-trial antenna-proof
own-checks:
	@mkdir -p build/reports; status=0; \
	for target in $(BESIDE_CHECKS); do \
	  rm -f build/reports/$$target.status; \
	  ( $(MAKE) $$target > build/reports/$$target.log 2>&1; echo $$? > build/reports/$$target.status ) & \
	done; \
	for target in scan-shift flat-timing rules-check rules-fault rules-drc table-port clock-reports timing-model antenna-check; do \
	  $(MAKE) $$target || { echo "own check $$target FAILED"; status=1; }; \
	done; \
	wait; \
	for target in $(BESIDE_CHECKS); do \
	  echo "own check $$target (build/reports/$$target.log):"; \
	  grep -E '^(chip-trial|planted|antenna)' build/reports/$$target.log; \
	  [ "$$(cat build/reports/$$target.status 2>/dev/null)" = 0 ] || { echo "own check $$target FAILED"; status=1; }; \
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
VIEW_ADDED = slow_early typ_early fast_late
handoff:
	mkdir -p $(HANDOFF)/vsi_channel $(HANDOFF)/vsi_top
	cp $(CHANNEL_FINAL)/6_final.gds $(HANDOFF)/vsi_channel/vsi_channel.gds
	cp $(CHANNEL_FINAL)/6_final.v $(HANDOFF)/vsi_channel/vsi_channel.v
	cp build/vsi_channel/views/$(FINAL_VARIANT)/vsi_channel.lef build/vsi_channel/views/$(FINAL_VARIANT)/vsi_channel_*.lib $(HANDOFF)/vsi_channel/
	$(MAKE) handoff-channel-lef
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
	cp $(TOP_VIEWS)/vsi_top.lef $(foreach mode,$(VIEW_MODES),$(foreach view,$(VIEW_CORNERS) $(VIEW_ADDED),$(TOP_VIEWS)/vsi_top_$(mode)_$(view).lib)) $(HANDOFF)/vsi_top/
	cp scripts/vsi_top_read_views.tcl $(HANDOFF)/vsi_top/
	$(MAKE) view-pairs

# Each pair of views against each other, then a copy of one added view with a check value changed,
# which the comparison must reject
view-pairs:
	for mode in $(VIEW_MODES); do \
	  for pair in slow:slow_early typ:typ_early fast:fast_late; do \
	    python3 scripts/compare_view_pair.py $(HANDOFF)/vsi_top/vsi_top_$${mode}_$${pair%%:*}.lib \
	      $(HANDOFF)/vsi_top/vsi_top_$${mode}_$${pair#*:}.lib || exit 1; \
	  done; \
	done
	mkdir -p build/view_pairs
	awk '!done && /_constraint\(vsi_check\)/ {armed = 1} armed && !done && /values\(/ {sub(/values\("/, "values(\"9"); done = 1} {print}' \
	  $(HANDOFF)/vsi_top/vsi_top_func_slow_early.lib > build/view_pairs/vsi_top_func_slow_early.lib
	if python3 scripts/compare_view_pair.py $(HANDOFF)/vsi_top/vsi_top_func_slow.lib \
	  build/view_pairs/vsi_top_func_slow_early.lib > build/view_pairs/planted.log; then \
	  echo "view pair planted fault: a changed check value passed"; exit 1; \
	fi
	grep -E 'FAIL \(line [0-9]+ differs outside the clock-to-output tables \(pin [^,]+, (setup|hold)_rising' build/view_pairs/planted.log

# The top's LEF abstract with antenna figures on its pins, and a pair of Liberty views for each mode
# and corner, each pair written in a session of its own from the flat routed block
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

# VIEW TABLE AXES
# Transitions (ns) at the top view's data and clock pins. The view's check, clock-to-output and
# clock-tree tables run over them, and the view check times the block at both ends of each.
export VIEW_DATA_TRANSITIONS = 0.005 0.1 0.5
export VIEW_CLOCK_TRANSITIONS = 0.05 0.35

# The top's views against the flat routed block in every mode, corner and read, then two copies of the
# func slow views that the check must reject by port name: one with every setup value of an input 0.1 ns
# smaller, one whose early file has an output's clock-to-output delays 0.1 ns larger. The copies are
# compared with the block figures of the first run. Every step runs, and the target fails if any did.
TIMING_MODEL_VIEWS ?= $(HANDOFF)/vsi_top
PLANTED_VIEWS = build/timing_model_planted
timing-model:
	@status=0; \
	TIMING_MODEL_VIEWS=$(TIMING_MODEL_VIEWS) openroad -no_init -no_splash -exit scripts/timing_model_check.tcl \
	  > build/timing_model.log 2>&1 || status=1; \
	grep '^timing_model' build/timing_model.log || tail -40 build/timing_model.log; \
	rm -rf $(PLANTED_VIEWS); \
	for plant in setup:vsi_top_func_slow.lib:vsi_top_func_slow_early.lib:prof0_tlast \
	             early:vsi_top_func_slow_early.lib:vsi_top_func_slow.lib:pready; do \
	  kind=$${plant%%:*}; rest=$${plant#*:}; planted=$${rest%%:*}; rest=$${rest#*:}; kept=$${rest%%:*}; pin=$${rest#*:}; \
	  folder=$(PLANTED_VIEWS)/$$kind; mkdir -p $$folder/views; \
	  cp $(TIMING_MODEL_VIEWS)/vsi_top.lef $(TIMING_MODEL_VIEWS)/$$kept $$folder/views/ \
	    && python3 scripts/plant_view_fault.py $$kind $(TIMING_MODEL_VIEWS)/$$planted $$folder/views/$$planted $$pin \
	      > $$folder/pin \
	    || { echo "timing_model planted fault $$kind: no copy of $$planted with $$pin planted, FAIL"; status=1; continue; }; \
	  if TIMING_MODEL_VIEWS=$$folder/views TIMING_MODEL_OUT=$$folder/out TIMING_MODEL_BLOCK=build/timing_model \
	    TIMING_MODEL_MODES=func TIMING_MODEL_CORNERS=slow openroad -no_init -no_splash -exit scripts/timing_model_check.tcl \
	    > $$folder/check.log 2>&1; then \
	    echo "timing_model planted fault $$kind: the check passed $$planted with $$pin 0.1 ns optimistic, FAIL"; status=1; \
	    continue; \
	  fi; \
	  case $$kind in setup) expected="[a-z]+ [a-z0-9]+: $$pin input setup ";; *) expected="(pair|swapped) [a-z0-9]+: $$pin output hold ";; esac; \
	  if rejected=$$(grep -E "^FAIL: func slow $$expected.* optimistic" $$folder/out/summary.txt); then \
	    count=$$(echo "$$rejected" | wc -l); first=$$(echo "$$rejected" | head -1 | cut -d' ' -f2-); \
	    echo "timing_model planted fault $$kind: $$planted with $$pin 0.1 ns optimistic rejected at $$count figures, $$first"; \
	  else \
	    echo "timing_model planted fault $$kind: the check failed $$planted but not at $$pin, FAIL"; status=1; \
	  fi; \
	done; \
	exit $$status

# Both levels' hand-off LEF against their databases, then two planted faults the check must reject by
# name: a copy of the top's LEF with one pin's gate area removed, and a copy of the partition's with one
# pin's partial metal areas removed
ANTENNA_PLANTED = build/reports/antenna_planted
antenna-check:
	mkdir -p build/reports $(ANTENNA_PLANTED)
	for level in vsi_top vsi_channel; do \
	  ANTENNA_LEVEL=$$level ANTENNA_DB=build/$$level/results/ihp-sg13g2/$$level/$(FINAL_VARIANT)/6_final.odb \
	  ANTENNA_LEF=$(HANDOFF)/$$level/$$level.lef ANTENNA_REPORTS=build/reports/antenna_$$level \
	    openroad -no_init -no_splash -exit scripts/antenna_check.tcl > build/reports/antenna_$$level.log 2>&1 \
	    || { tail -20 build/reports/antenna_$$level.log; exit 1; }; \
	  grep '^antenna' build/reports/antenna_$$level.log; \
	done
	awk '/^  PIN / {pin = $$2} !removed && /ANTENNAGATEAREA/ && !/ANTENNAGATEAREA 0\.0000/ \
	  {removed = 1; print pin > "$(ANTENNA_PLANTED)/gate.pin"; next} {print}' \
	  $(HANDOFF)/vsi_top/vsi_top.lef > $(ANTENNA_PLANTED)/gate.lef
	if ANTENNA_LEVEL=vsi_top ANTENNA_DB=$(TOP_FINAL)/6_final.odb ANTENNA_LEF=$(ANTENNA_PLANTED)/gate.lef \
	  ANTENNA_REPORTS=$(ANTENNA_PLANTED)/gate openroad -no_init -no_splash -exit scripts/antenna_check.tcl \
	  > $(ANTENNA_PLANTED)/gate.log 2>&1; then \
	  echo "antenna planted fault: the check passed a LEF with a gate area removed"; exit 1; \
	fi
	grep -F "antenna FAIL: vsi_top/$$(cat $(ANTENNA_PLANTED)/gate.pin) has no ANTENNAGATEAREA" $(ANTENNA_PLANTED)/gate.log
	awk '/^  PIN / {pin = $$2} /ANTENNAPARTIALMETALAREA/ && (chosen == "" || pin == chosen) \
	  {if (chosen == "") {chosen = pin; print pin > "$(ANTENNA_PLANTED)/metal.pin"}; next} {print}' \
	  $(HANDOFF)/vsi_channel/vsi_channel.lef > $(ANTENNA_PLANTED)/metal.lef
	if ANTENNA_LEVEL=vsi_channel ANTENNA_DB=$(CHANNEL_FINAL)/6_final.odb ANTENNA_LEF=$(ANTENNA_PLANTED)/metal.lef \
	  ANTENNA_REPORTS=$(ANTENNA_PLANTED)/metal openroad -no_init -no_splash -exit scripts/antenna_check.tcl \
	  > $(ANTENNA_PLANTED)/metal.log 2>&1; then \
	  echo "antenna planted fault: the check passed a LEF with partial metal areas removed"; exit 1; \
	fi
	grep -F "antenna FAIL: vsi_channel/$$(cat $(ANTENNA_PLANTED)/metal.pin) has no ANTENNAPARTIALMETALAREA" \
	  $(ANTENNA_PLANTED)/metal.log

# The partition's hand-off LEF with the antenna figures of its routed database. Only the hand-off copy
# is annotated, because the top's flow reads the partition's own LEF.
handoff-channel-lef:
	ANTENNA_DB=$(CHANNEL_FINAL)/6_final.odb ANTENNA_LEF=$(HANDOFF)/vsi_channel/vsi_channel.lef \
	  openroad -python -no_init -no_splash scripts/lef_antenna.py > $(HANDOFF)/vsi_channel_antenna.log 2>&1 \
	  || { tail -20 $(HANDOFF)/vsi_channel_antenna.log; exit 1; }
	grep '^antenna' $(HANDOFF)/vsi_channel_antenna.log

# ANTENNA FIGURES ON A LAYOUT
# The chip's antenna checker reads only gate and diffusion areas from a macro pin, so the top's figures
# are proven with the kit's own deck. The top's LEF is placed in a die, two input pins get a Metal2 chip
# wire, one at 80 % and one at 125 % of the longest wire their figures allow, and the chip is streamed
# with the block's GDS. The deck must flag the long wire's gate and not the other.
ANTENNA_PROOF = build/antenna_proof
ANTENNA_DECK = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc
ANTENNA_DECK_THREADS ?= 8
antenna-proof:
	mkdir -p $(ANTENNA_PROOF)
	PROOF_LEF=$(HANDOFF)/vsi_top/vsi_top.lef PROOF_DB=$(TOP_FINAL)/6_final.odb PROOF_OUT=$(ANTENNA_PROOF) \
	  openroad -python -no_init -no_splash scripts/antenna_proof.py > $(ANTENNA_PROOF)/chip.log 2>&1 \
	  || { tail -20 $(ANTENNA_PROOF)/chip.log; exit 1; }
	grep '^antenna_proof' $(ANTENNA_PROOF)/chip.log
	$(PYTHON_EXE) scripts/antenna_proof_stream.py $(HANDOFF)/vsi_top/vsi_top.gds $(ANTENNA_PROOF)/wires.tsv \
	  $(ANTENNA_PROOF)/antenna_proof.gds
	rm -f $(ANTENNA_PROOF)/antenna_proof.lyrdb
	start=$$(date +%s); \
	timeout 3600 klayout -b -r $(ANTENNA_DECK) -rd input=$(CURDIR)/$(ANTENNA_PROOF)/antenna_proof.gds \
	  -rd topcell=antenna_proof -rd report=$(CURDIR)/$(ANTENNA_PROOF)/antenna_proof.lyrdb \
	  -rd log=$(CURDIR)/$(ANTENNA_PROOF)/deck.log -rd run_mode=deep -rd threads=$(ANTENNA_DECK_THREADS) \
	  > $(ANTENNA_PROOF)/deck.out 2>&1 \
	  || { tail -20 $(ANTENNA_PROOF)/deck.out; echo "antenna_proof FAIL: the deck stopped"; exit 1; }; \
	echo "antenna_proof deck: $$(( $$(date +%s) - start )) s on the merged GDS"
	$(PYTHON_EXE) scripts/antenna_proof_check.py $(ANTENNA_PROOF)/wires.tsv $(ANTENNA_PROOF)/antenna_proof.lyrdb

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
-include flow/chip_trial.mk
