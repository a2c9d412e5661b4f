#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")"
root=$(cd ../.. && pwd)

build=${BUILD:?set BUILD to the build folder}
cases=${CASES:?set CASES to the case folder}
read -ra models <<< "${MODELS:?set MODELS to the macro and cell models}"

# ASSERTIONS
write_slot='assert (rows_tagged && rows_recent && row_fresh);'
bank_port='assert (!(read_bank'
rotation_port='assert (!(read && write));'

# FAULTS
# name|case|file of the intended assertion|its text|edit
faults=(
  "write_slot_held|random|chan_engine.sv|$write_slot|held row released in slot 4, one slot early"
  "write_slot_held_late|random|chan_engine.sv|$write_slot|held row released in slot 0 of the next word, one slot late"
  "write_slot_row3|random|chan_engine.sv|$write_slot|row 3 of the new p rounded by lane 0 in slot 4, not 3"
  "write_back_early|random|chan_engine.sv|$write_slot|WRITE_BACK_DELAY 7"
  "write_back_late|random|chan_engine.sv|$write_slot|WRITE_BACK_DELAY 9"
  "bank_port|random|chan_window.sv|$bank_port|WRITE_BACK_DELAY 12"
  "rotation_port|random|chan_rotation_memory.sv|$rotation_port|V write enable one cycle early"
  "rotation_port_delay|random|chan_rotation_memory.sv|$rotation_port|WRITE_BACK_DELAY 7, write-slot assertion removed"
  "switch_drain|random|chan_rotation_memory.sv|$rotation_port|SWITCH drain of 2 cycles instead of 8"
)

# SNAPSHOT
# Every fault is planted on one copy of rtl/, so an edit made there during the run cannot leak in.
# The copies dereference links, because an edit through a linked file would land in rtl/ itself.
work=$build/faults
rm -rf "$work"
mkdir -p "$work"
cp -RL "$root/rtl" "$work/rtl"

# Replaces the one occurrence of a text in a file of the fault's copy, and fails on none or several.
replace() {
  python3 - "$copy/$1" "$2" "$3" <<'END'
import sys
path, old, new = sys.argv[1:]
text = open(path).read()
if text.count(old) != 1:
    sys.exit(f"{path}: {text.count(old)} matches for {old!r}")
open(path, "w").write(text.replace(old, new))
END
}

# Swaps the lane 0 branches of two slots in the rotation table of lane_plan.
swap_lane0() {
  python3 - "$copy/vsi_pkg.sv" "$1" "$2" <<'END'
import re
import sys
path, first, second = sys.argv[1:]
text = open(path).read()
start = text.index("PATTERN_ROTATE: begin")
branch = r" {10}3'd%s: begin\n {12}if \(lane == 0\) begin\n(.*?)(?= {12}end else if \(lane == 1\) begin)"
a, b = (re.compile(branch % slot, re.S).search(text, start) for slot in (first, second))
if a is None or b is None:
    sys.exit(f"{path}: no lane 0 branch in slot {first} or {second}")
text = text[:a.start(1)] + b.group(1) + text[a.end(1):b.start(1)] + a.group(1) + text[b.end(1):]
open(path, "w").write(text)
END
}

plant() {
  case $1 in
    write_slot_held)
      replace vsi_pkg.sv "plan.release_ = lane == 1 && op.both;" "plan.release_ = 1'b0;" &&
      replace vsi_pkg.sv "plan.action = op.both ? ACTION_ROUND : ACTION_NONE;
              plan.select = 2'd1;" "plan.action = op.both ? ACTION_ROUND : ACTION_NONE;
              plan.release_ = op.both;
              plan.select = 2'd1;" ;;
    write_slot_held_late)
      replace vsi_pkg.sv "plan.release_ = lane == 1 && op.both;" "plan.release_ = 1'b0;" &&
      replace vsi_pkg.sv "plan.action = ACTION_LOAD;
            plan.y_source = Y_COSINE;" "plan.action = ACTION_LOAD;
            plan.release_ = lane == 1 && op.both;
            plan.y_source = Y_COSINE;" ;;
    write_slot_row3)
      swap_lane0 3 4 ;;
    write_back_early)
      replace vsi_pkg.sv "WRITE_BACK_DELAY = 8;" "WRITE_BACK_DELAY = 7;" ;;
    write_back_late)
      replace vsi_pkg.sv "WRITE_BACK_DELAY = 8;" "WRITE_BACK_DELAY = 9;" ;;
    bank_port)
      replace vsi_pkg.sv "WRITE_BACK_DELAY = 8;" "WRITE_BACK_DELAY = 12;" ;;
    rotation_port)
      replace chan_engine.sv "assign back_rotation = back.write_back && back.rotation;" \
        "assign back_rotation = returning[WRITE_BACK_DELAY - 2].write_back && returning[WRITE_BACK_DELAY - 2].rotation;" ;;
    rotation_port_delay)
      replace vsi_pkg.sv "WRITE_BACK_DELAY = 8;" "WRITE_BACK_DELAY = 7;" &&
      replace chan_engine.sv "$write_slot" ";" ;;
    switch_drain)
      replace chan_sequencer.sv "if (drain == 4'd7) begin
            phase <= PAIRS;" "if (drain == 4'd1) begin
            phase <= PAIRS;" ;;
    *)
      echo "no edit for fault $1" >&2
      return 1 ;;
  esac
}

# RUN
selected=" $* "
failed=0
for entry in "${faults[@]}"; do
  IFS='|' read -r name case file assertion edit <<< "$entry"
  if [ $# -ne 0 ] && [[ $selected != *" $name "* ]]; then
    continue
  fi
  fault=$work/$name
  copy=$fault/rtl
  mkdir -p "$fault"
  cp -RL "$work/rtl" "$copy"

  if ! plant "$name" 2> "$fault/edit.log" || diff -r "$work/rtl" "$copy" > "$fault/edit.diff"; then
    echo "fault $name: NOT CAUGHT, the edit did not apply ($(cat "$fault/edit.log"))"
    failed=1
    continue
  fi

  sources=()
  while read -r source; do
    sources+=("$fault/$source")
  done < sources.f
  if ! verilator --binary --timing -j 4 -O2 -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL \
      --top-module engine_tb --Mdir "$fault/obj" "${sources[@]}" "${models[@]}" engine_tb.sv \
      > "$fault/build.log" 2>&1; then
    echo "fault $name: NOT CAUGHT, the build failed (see $fault/build.log)"
    failed=1
    continue
  fi

  "$fault/obj/Vengine_tb" +case="$cases/$case" > "$fault/run.log" 2>&1
  code=$?

  # The first assertion message must name the intended file and one of its assertion lines.
  error=$(grep -m1 'Assertion failed' "$fault/run.log")
  fired=$(grep -o '[A-Za-z0-9_]*\.sv:[0-9]*' <<< "$error" | head -1)
  caught=0
  for line in $(grep -nF -- "$assertion" "$copy/$file" | cut -d: -f1); do
    if [ $code -ne 0 ] && [ "$fired" = "$file:$line" ]; then
      caught=1
    fi
  done

  if [ $caught -eq 1 ]; then
    # Verilator gives the time in ps. The clock has a 10 ns period with its first rising edge at 5 ns.
    time=$(( $(grep -o '^\[[0-9]*\]' <<< "$error" | tr -d '[]') / 1000 ))
    echo "fault $name: fired $fired at $time ns (cycle $(( (time - 5) / 10 + 1 ))), $edit"
  else
    echo "fault $name: NOT CAUGHT, ${fired:-no assertion} fired and the bench exited with $code, $edit"
    failed=1
  fi
done

exit $failed
