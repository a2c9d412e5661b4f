#!/bin/sh
# Builds the top unit bench in a scratch folder and runs every case. RTL_DIR selects another RTL folder.
set -e
repo=$(cd "$(dirname "$0")/../.." && pwd)
build=${TOP_SCRATCH:-/var/cache/catskill-vsi/scratch/top_rtl}/unit
rtl=${RTL_DIR:-$repo/rtl}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"

python3 "$repo/tests/top/make_cases.py" "$build/cases"

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL \
  --top-module top_tb -Mdir "$build/obj" -o top_tb \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$rtl/vsi_pkg.sv" "$rtl/vsi_sync.sv" "$rtl/vsi_reset_sync.sv" \
  "$rtl/vsi_sram_256x32.sv" "$rtl/vsi_sram_512x64.sv" \
  "$rtl"/top_*.sv "$rtl/vsi_top.sv" \
  "$repo/tests/top/channel_passthrough.sv" "$repo/tests/top/top_tb.sv" > "$build/build.log"

status=0
for run in "+test=case +case=$build/cases/sum_saturation.txt" \
           "+test=case +case=$build/cases/alignment.txt" \
           "+test=resets" \
           "+test=table_reset +clk_period=10 +pclk_period=20" \
           "+test=table_reset +clk_period=17.7 +pclk_period=20.2" \
           "+test=table_reset +clk_period=10 +pclk_period=40" \
           "+test=table_reset +clk_period=20 +pclk_period=20" \
           "+test=apb_reset +clk_period=10 +pclk_period=20" \
           "+test=apb_reset +clk_period=150 +pclk_period=20" \
           "+test=apb_reset +clk_period=200 +pclk_period=20" \
           "+test=apb_reset +clk_period=300 +pclk_period=20" \
           "+test=apb_reset +clk_period=500 +pclk_period=20"; do
  result=$("$build/obj/top_tb" $run | tee "$build/last.log" | grep BENCH | tail -1)
  echo "$run: $result"
  grep -E '^(table|apb)_reset' "$build/last.log" || true
  grep ERROR "$build/last.log" | head -8 || true
  [ "$result" = "BENCH PASS" ] || status=1
done

# presetn without its clk term, which must be caught
run="+test=apb_reset +clk_period=200 +pclk_period=20 +apb_reset_pclk_only"
result=$("$build/obj/top_tb" $run | tee "$build/last.log" | grep BENCH | tail -1)
echo "$run: $result (presetn held 8 pclk cycles only, a bad input that must fail)"
grep '^apb_reset' "$build/last.log" || true
grep ERROR "$build/last.log" | head -4 || true
case "$result" in
  "BENCH FAIL "*" errors") echo "bad input failed as expected" ;;
  *) echo "ERROR bad input was not caught"; status=1 ;;
esac
exit $status
