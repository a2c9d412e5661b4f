#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

work=build/xcheck
mkdir -p "$work"
override=${1:-}

# SOURCES
rtl=()
for file in rtl/vsi_pkg.sv $(ls rtl/*.sv | grep -v 'rtl/vsi_pkg.sv'); do
  if [ -n "$override" ] && [ -f "$override/$(basename "$file")" ]; then
    rtl+=("$override/$(basename "$file")")
  else
    rtl+=("$file")
  fi
done
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=("$sram"/RM_IHPSG13_1P_core_behavioral_bm_bist.v)
for size in 64x64 512x64 1024x64 256x32; do
  models+=("$sram/RM_IHPSG13_1P_${size}_c2_bm_bist.v")
done

# BUILD
design=("${rtl[@]}")
if ! iverilog -g2012 -DFUNCTIONAL -o "$work/xcheck.vvp" -s xcheck_tb \
    "${models[@]}" tests/xcheck/sg13g2_slgcp_1.v "${design[@]}" tests/xcheck/xcheck_tb.sv > "$work/build.log" 2>&1; then
  echo "Icarus does not read the RTL as written:"
  grep ': error' "$work/build.log" | sort -u | head -20

  # Slang elaborates each level and Yosys writes it as plain Verilog, with the macros and the clock gate left as cells.
  echo "running on the RTL as converted by read_slang and write_verilog"
  design=()
  for top in vsi_top vsi_channel; do
    if ! yosys -q -l "$work/convert_$top.log" -p "read_verilog -lib -DFUNCTIONAL ${models[*]:1} tests/xcheck/sg13g2_slgcp_1.v;
        read_slang ${rtl[*]} --top $top; hierarchy -top $top; proc; techmap t:\$bwmux;
        write_verilog -noattr $work/$top.v" > /dev/null 2>&1; then
      echo "XCHECK FAIL: Yosys did not convert $top, see $work/convert_$top.log"
      exit 1
    fi
    design+=("$work/$top.v")
  done
  if ! iverilog -g2012 -DFUNCTIONAL -o "$work/xcheck.vvp" -s xcheck_tb \
      "${models[@]}" tests/xcheck/sg13g2_slgcp_1.v "${design[@]}" tests/xcheck/xcheck_tb.sv > "$work/build.log" 2>&1; then
    grep ': error' "$work/build.log" | head
    echo "XCHECK FAIL: Icarus did not compile the converted design, see $work/build.log"
    exit 1
  fi
fi

# RUN
timeout 1200 vvp -n "$work/xcheck.vvp" > "$work/run.log" 2>&1
code=$?
grep '^XCHECK' "$work/run.log"
if [ $code -ne 0 ] || [ "$(grep '^XCHECK \(PASS\|FAIL\)' "$work/run.log" | tail -1)" != "XCHECK PASS" ]; then
  echo "four-state check failed (exit $code), see $work/run.log"
  exit 1
fi
