# Catskill-VSI build and check entry points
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
signoff: channel-signoff top-signoff

channel-signoff:
	$(SIGNOFF) run signoff/vsi_channel.toml

top-signoff: channel-signoff
	$(SIGNOFF) run signoff/vsi_top.toml

# LONG MODEL RUNS, OUTSIDE CI
model-long:
	python3 -m model.drift

clean:
	rm -rf build/*

-include flow/flow.mk
-include flow/top.mk
