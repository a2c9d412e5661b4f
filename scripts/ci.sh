#!/bin/bash
# Runs every CI step, prints each verdict and a closing count, and fails if any step fails.
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
declare -A pids

# STEP RUNNER
step() {
  local name=$1
  shift
  ( "$@" >"build/ci/$name.log" 2>&1 ) &
  pids[$name]=$!
}

finish() {
  local name=$1
  if wait "${pids[$name]}"; then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name (last lines of build/ci/$name.log follow)"
    tail -n 30 "build/ci/$name.log" | sed 's/^/    /'
    failed=$((failed + 1))
  fi
}

# FUNCTION: LOCK, DESIGN, BENCH, MUTANTS AND COVERAGE AT BOTH LEVELS
step channel_function signoff run signoff/vsi_channel.toml -j 5 --only lock,design,bench,mutants,coverage --out build/signoff/ci_vsi_channel
step top_function signoff run signoff/vsi_top.toml -j 5 --only lock,design,bench,mutants,coverage --out build/signoff/ci_vsi_top

# PARTITION FLOW THROUGH GLOBAL PLACEMENT, EARLY SIGN-OFF AND FLOORPLAN CHECK
step channel_flow bash -c 'make channel-ci \
  && signoff run signoff/vsi_channel.toml -j 4 --early build/vsi_channel/ci/placed.odb --out build/signoff/ci_vsi_channel_early \
  && openroad -no_splash -exit -threads 4 scripts/check_floorplan.tcl'

# TOP: EARLY SIGN-OFF ON THE SYNTHESIZED NETLIST
step top_early bash -c 'make top-synth \
  && signoff run signoff/vsi_top.toml -j 2 --early build/vsi_top/synth.v --out build/signoff/ci_vsi_top_early'

# FOUR-STATE CHECK
step xcheck bash tests/xcheck/run.sh

# TOP UNIT BENCH, TABLE WRITES CUT BY A CORE RESET INCLUDED
step top_unit env TOP_SCRATCH=$PWD/build/top_unit bash tests/top/run.sh

# NO ASYNCHRONOUS RESET AT THE RANGE-INDEX TABLE'S PORT, WITH ITS PLANT
step table_port python3 scripts/table_port_check.py rtl rtl build/ci/table_port

# PLANTED SLOT FAULTS, EACH CAUGHT BY ITS OWN ASSERTION
step slot_faults make -C tests/engine BUILD=$PWD/build/engine CASES=$PWD/build/engine/cases faults

for name in channel_function top_function channel_flow top_early xcheck top_unit table_port slot_faults; do
  finish "$name"
done

echo "ci: $passed passed, $failed failed"
test "$failed" -eq 0
