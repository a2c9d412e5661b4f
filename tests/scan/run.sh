#!/usr/bin/env bash
set -uo pipefail
repo=$(cd "$(dirname "$0")/../.." && pwd)

fail() {
  echo "$1"
  echo "scan: FAIL"
  exit 1
}

level=${1:-}
case "$level" in
  vsi_channel) define=() ;;
  vsi_top) define=(-DSCAN_TOP) ;;
  *) echo "usage: tests/scan/run.sh vsi_channel|vsi_top NETLIST [NETLIST...]"; exit 2 ;;
esac
shift
[ $# -ge 1 ] || fail "scan: no netlist given"
inputs=()
for input in "$@"; do
  [ -f "$input" ] || fail "scan: no netlist $input"
  inputs+=("$(cd "$(dirname "$input")" && pwd)/$(basename "$input")")
done
cd "$repo"

work=${SCAN_WORK:-build/scan/$level}
simulator=${SCAN_SIMULATOR:-icarus}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
liberty=${STDCELL_LIB_DIR:?set in flow/library.mk}/sg13g2_stdcell_typ_1p20V_25C.lib
[ -f "$liberty" ] || fail "scan: no Liberty $liberty"
echo "liberty $liberty revision $(sed -n 's/^ *revision *: *"\$Revision: *\([0-9.]*\).*/\1/p' "$liberty" | head -1)"
mkdir -p "$work"
rm -f "$work"/chains.txt "$work"/shift.log "$work"/scan.vvp "$work"/netlist_*.v

# NETLISTS
netlists=()
index=0
for input in "${inputs[@]}"; do
  index=$((index + 1))
  case "$input" in
    *.odb)
      written=$work/netlist_$index.v
      echo "read_db $input" > "$work/write_netlist_$index.tcl"
      echo "write_verilog $written" >> "$work/write_netlist_$index.tcl"
      openroad -no_init -no_splash -threads 1 -exit "$work/write_netlist_$index.tcl" \
        > "$work/write_netlist_$index.log" 2>&1 || fail "scan: openroad did not write $input, see $work/write_netlist_$index.log"
      [ -s "$written" ] || fail "scan: openroad wrote no netlist for $input"
      netlists+=("$written")
      ;;
    *)
      netlists+=("$input")
      ;;
  esac
  echo "scan: netlist $input ($(stat -c %y "$input" | cut -d. -f1))"
done

# SRAM MODELS
sram_models=("$sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
sram_libs=()
for macro in $(grep -ohE '\bRM_IHPSG13_[A-Za-z0-9_]+' "${netlists[@]}" | sort -u); do
  [ -f "$sram/verilog/$macro.v" ] || fail "scan: no Verilog model for $macro"
  sram_models+=("$sram/verilog/$macro.v")
  sram_libs+=(--liberty "$sram/lib/${macro}_typ_1p20V_25C.lib")
done

# CELL MODELS
python3 tests/scan/cells.py --liberty "$liberty" --out "$work/cells.v" > "$work/cells.log" 2>&1 \
  || fail "scan: cell models not written, see $work/cells.log"

# CHAINS
python3 tests/scan/chains.py --top "$level" --liberty "$liberty" "${sram_libs[@]}" \
  --out "$work/chains.txt" "${netlists[@]}" > "$work/chains.log" 2>&1
traced=$?
cat "$work/chains.log"
[ -s "$work/chains.txt" ] || fail "scan: no chains read from the netlist"

# BUILD
started=$SECONDS
sources=("${sram_models[@]}" "$work/cells.v" "${netlists[@]}" tests/scan/scan_tb.sv)
case "$simulator" in
  icarus)
    iverilog -g2012 -DFUNCTIONAL "${define[@]}" -o "$work/scan.vvp" -s scan_tb "${sources[@]}" \
      > "$work/build.log" 2>&1 || fail "scan: Icarus did not build the bench, see $work/build.log"
    run=(vvp -n "$work/scan.vvp")
    ;;
  verilator)
    verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL \
      "${define[@]/-D/+define+}" --top-module scan_tb -Mdir "$work/obj" -o scan_tb "${sources[@]}" \
      > "$work/build.log" 2>&1 || fail "scan: Verilator did not build the bench, see $work/build.log"
    run=("$work/obj/scan_tb")
    ;;
  *)
    fail "scan: unknown simulator $simulator"
    ;;
esac
built=$SECONDS

# SHIFT
timeout 7200 "${run[@]}" +chains="$work/chains.txt" > "$work/shift.log" 2>&1
code=$?
grep -E '^(shift:|SHIFT)' "$work/shift.log"
echo "scan: $simulator build $((built - started)) s, shift $((SECONDS - built)) s"

if [ $traced -ne 0 ]; then
  fail "scan: chain trace failed, see the chains lines above"
fi
if [ $code -ne 0 ] || [ "$(grep -E '^SHIFT (PASS|FAIL)' "$work/shift.log" | tail -1)" != "SHIFT PASS" ]; then
  fail "scan: shift failed (exit $code), see $work/shift.log"
fi
echo "scan: PASS"
