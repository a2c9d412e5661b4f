ROOT := $(abspath ../..)
BUILD ?= /var/cache/catskill-vsi/scratch/engine/build
CASES ?= /var/cache/catskill-vsi/scratch/engine/cases
SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SOURCES := $(addprefix $(ROOT)/,$(shell cat sources.f))
MODELS := $(SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
          $(SRAM)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
          $(SRAM)/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
          sg13g2_slgcp_1.sv
PYTHON := cd $(ROOT) && PYTHONPATH=$(ROOT) python3

.PHONY: all model engine units fourstate faults clean

all: model units engine fourstate

model:
	$(PYTHON) -m model.engine_check

$(BUILD)/engine/Vengine_tb: $(SOURCES) $(MODELS) engine_tb.sv
	mkdir -p $(BUILD)/engine
	verilator --binary --timing -j 4 -O2 -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL \
	  --top-module engine_tb --Mdir $(BUILD)/engine $(SOURCES) $(MODELS) engine_tb.sv

$(CASES)/%/count.txt: $(ROOT)/model/engine.py make_case.py
	$(PYTHON) tests/engine/make_case.py --out $(CASES)/$* $(CASE_ARGUMENTS_$*)

CASE_ARGUMENTS_random := --kind random --frames 3 --sweeps 1 --components 1 2 3 --seed 1
CASE_ARGUMENTS_fullscale := --kind fullscale --frames 3 --sweeps 1 --components 1
CASE_ARGUMENTS_twosweeps := --kind random --frames 2 --sweeps 2 1 --components 3 1 --seed 9
CASE_ARGUMENTS_zero := --kind zero --frames 2 --sweeps 1 --components 1

ENGINE_CASES := random fullscale twosweeps zero

# the random case again after a frame abandoned in its sweeps, then in its output
RERUNS := 200000 742000

engine: $(BUILD)/engine/Vengine_tb $(foreach case,$(ENGINE_CASES),$(CASES)/$(case)/count.txt)
	@for case in $(ENGINE_CASES); do \
	  echo "== $$case"; \
	  $(BUILD)/engine/Vengine_tb +case=$(CASES)/$$case | tee $(BUILD)/$$case.log | grep -v "^FIGURE frame_cycles"; \
	  grep -q "^BENCH PASS" $(BUILD)/$$case.log || exit 1; \
	  ! grep -q "BENCH FAIL\|%Error" $(BUILD)/$$case.log || exit 1; \
	done
	@for cycles in $(RERUNS); do \
	  echo "== random, abandon after $$cycles"; \
	  $(BUILD)/engine/Vengine_tb +case=$(CASES)/random +abandon=$$cycles | tee $(BUILD)/abandon$$cycles.log | grep -v "^FIGURE\|^phase"; \
	  grep -q "^BENCH PASS" $(BUILD)/abandon$$cycles.log || exit 1; \
	  ! grep -q "BENCH FAIL\|%Error" $(BUILD)/abandon$$cycles.log || exit 1; \
	done

# planted slot faults, each of which must fire its own assertion
faults: $(CASES)/random/count.txt
	@BUILD=$(BUILD) CASES=$(CASES) MODELS="$(MODELS)" ./faults.sh

$(BUILD)/cordic/Vcordic_tb: $(ROOT)/rtl/vsi_pkg.sv $(ROOT)/rtl/chan_cordic.sv cordic_tb.sv
	mkdir -p $(BUILD)/cordic
	verilator --binary --timing -j 4 -O2 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module cordic_tb --Mdir $(BUILD)/cordic $^

$(CASES)/cordic/count.txt: $(ROOT)/model/engine.py make_cordic.py
	$(PYTHON) tests/engine/make_cordic.py --out $(CASES)/cordic

units: $(BUILD)/cordic/Vcordic_tb $(CASES)/cordic/count.txt
	$(BUILD)/cordic/Vcordic_tb +case=$(CASES)/cordic | tee $(BUILD)/cordic.log
	grep -q "^BENCH PASS" $(BUILD)/cordic.log

$(BUILD)/icarus/engine.vvp: $(SOURCES) $(MODELS) engine_tb.sv
	mkdir -p $(BUILD)/icarus
	iverilog -g2012 -DFUNCTIONAL -s engine_tb -o $@ $(SOURCES) $(MODELS) engine_tb.sv 2>&1 \
	  | grep -v "constant selects in always_\|cannot be synthesized" || true

CASE_ARGUMENTS_single := --kind random --frames 1 --sweeps 1 --components 2 --seed 4

fourstate: $(BUILD)/icarus/engine.vvp $(CASES)/single/count.txt
	vvp -n $(BUILD)/icarus/engine.vvp +case=$(CASES)/single | tee $(BUILD)/fourstate.log | grep -v "^FIGURE\|^phase"
	grep -q "^BENCH PASS" $(BUILD)/fourstate.log

clean:
	rm -rf $(BUILD) $(CASES)
