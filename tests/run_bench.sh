#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

level=${1:?usage: tests/run_bench.sh channel|top [plusargs]}
shift
case $level in
  channel) design=vsi_channel ;;
  top) design=vsi_top ;;
  *) echo "unknown level $level" >&2; exit 2 ;;
esac
bench=${design}_tb
json=designs/$design.json
work=build/bench/$level
mkdir -p "$work"

# SOURCES
if [ -f "$json" ]; then
  mapfile -t rtl < <(python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['files']))" "$json")
else
  rtl=(rtl/vsi_pkg.sv $(ls rtl/*.sv | grep -v 'rtl/vsi_pkg.sv'))
fi
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=("$sram"/RM_IHPSG13_1P_core_behavioral_bm_bist.v)
for size in 64x64 512x64 1024x64 256x32; do
  models+=("$sram/RM_IHPSG13_1P_${size}_c2_bm_bist.v")
done
helpers=$(ls tb/*.sv | grep -v '_tb.sv$' || true)

# The kit's clock gate model needs timing checks to drive its delayed pins, so a plain one stands in.
cat > "$work/cells.v" <<'END'
module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);
  reg enable;
  always @(CLK or GATE or SCE)
    if (!CLK)
      enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
END

# BUILD
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --x-initial unique --x-assign unique \
    --top-module "$bench" --Mdir "$work/obj" -o bench -j 4 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    "${models[@]}" "$work/cells.v" "${rtl[@]}" $helpers "tb/$bench.sv" > "$work/build.log" 2>&1; then
  grep -m 5 '%Error' "$work/build.log"
  echo "BUILD FAIL, see $work/build.log"
  exit 1
fi

# RUNS
if [ $# -gt 0 ]; then
  runs=("$*")
elif [ -f "$json" ]; then
  mapfile -t runs < <(python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['bench']['plusargs']))" "$json")
elif [ "$level" = channel ]; then
  runs=("+test=workload" "+test=full_scale" "+test=random_row" "+test=reset +verilator+rand+reset+2 +verilator+seed+5"
        "+test=malformed" "+test=enable" "+test=config" "+test=backpressure")
else
  runs=("+test=workload" "+test=reset +verilator+rand+reset+2 +verilator+seed+7" "+test=apb" "+test=enable_one"
        "+test=dropped_profile" "+test=pixel_overflow" "+test=result_stall" "+test=table")
fi

failed=0
total=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/+//g; s/ /,/g')
  log=$work/run.$name.log
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$work/obj/bench" +verilator+seed+1 $run +period_ns=10 > "$log" 2>&1
  code=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  total=$(echo "$total + $seconds" | bc)
  last=$(grep -v '^- \|^FIGURE \|^$' "$log" | tail -1)
  if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|%Fatal' "$log"; then
    verdict=PASS
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  printf '%-60s %s %6.1f s\n' "$run" "$verdict" "$seconds"
  grep '^FIGURE ' "$log"
  [ "$verdict" = FAIL ] && grep -m 3 'BENCH ERROR\|BENCH FAIL\|%Error' "$log"
done
printf 'all runs %.1f s\n' "$total"
echo "$(( ${#runs[@]} - failed )) passed, $failed failed"
[ $failed -eq 0 ]
