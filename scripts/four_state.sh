#!/bin/bash
set -euo pipefail

out=$1
shift
mkdir -p "$out"

files=$(python3 scripts/design_files.py designs/conntrack_top.json)
iverilog -g2012 -o "$out/four_state.vvp" -s four_state_tb \
  $files sim/fakeram_256x128.v sim/fakeram7_256x32.v sim/cells/*.v \
  tests/four_state/four_state_tb.sv 2> "$out/compile.log"

vvp -n "$out/four_state.vvp" "$@" | tee "$out/four_state.log"
grep -q "^FOUR-STATE PASS" "$out/four_state.log"
