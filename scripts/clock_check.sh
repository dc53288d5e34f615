#!/bin/bash
set -uo pipefail

# script arguments
out=$1
block=$2
odb=$3
spef=${4:-}
corners=${CLOCK_CORNERS:-slow typical fast}
mkdir -p "$out"
summary=$out/summary.txt
: > "$summary"

modes=$(echo "set design $block; source flow/$block/setup.tcl; foreach file \$sdc_files {puts [file rootname [file tail \$file]]}" | tclsh)
[ $? -eq 0 ] && [ -n "$modes" ] ||
  echo "clock_check: FAIL no modes read from flow/$block/setup.tcl" | tee -a "$summary"
declare -A codes=([slow]=SS [typical]=TT [fast]=FF)

# sessions, two at a time; one that stops before its verdict fails
for mode in $modes; do
  for corner in $corners; do
    echo "$mode $corner${spef:+ ${spef//CORNER/${codes[$corner]}}}"
  done
done | xargs -P 2 -L 1 bash -c '
  env BLOCK='"$block"' OUT_DIR='"$out"' THREADS=1 CLOCK_ODB='"$odb"' CLOCK_MODE=$0 CLOCK_CORNER=$1 \
    CLOCK_REPORT='"$out"'/$0_$1.rpt ${2:+CLOCK_SPEF=$2} timeout 1800 openroad -no_init -exit scripts/clock_check.tcl \
    > '"$out"'/$0_$1.log 2>&1
  code=$?
  grep "^clock_check:" '"$out"'/$0_$1.log
  grep -q "^clock_check: .*: FAIL" '"$out"'/$0_$1.log || { [ $code -eq 0 ] && grep -q "^clock_check: .*: pass$" '"$out"'/$0_$1.log; } ||
    echo "clock_check: $0 $1: FAIL the session stopped with status $code before its verdict, see '"$out"'/$0_$1.log"' \
  | tee -a "$summary"

# SLVT share and floorplan
CHECK_ODB=$odb timeout 600 openroad -no_init -exit scripts/check_vt_share.tcl > "$out/vt_share.log" 2>&1
status=$?
grep "^check_vt_share:" "$out/vt_share.log" | tee -a "$summary"
grep -q "^check_vt_share: FAIL" "$out/vt_share.log" ||
  { [ $status -eq 0 ] && grep -q "^check_vt_share: pass SLVT" "$out/vt_share.log"; } ||
  echo "check_vt_share: FAIL the session ended with status $status before its verdict, see $out/vt_share.log" | tee -a "$summary"

BLOCK=$block OUT_DIR=$out THREADS=1 CHECK_ODB=$odb timeout 600 openroad -no_init -exit scripts/check_floorplan.tcl > "$out/floorplan.log" 2>&1
status=$?
grep "^check_floorplan:" "$out/floorplan.log" | tee -a "$summary"
grep -q "^check_floorplan: FAIL" "$out/floorplan.log" ||
  { [ $status -eq 0 ] && grep -q "^check_floorplan: done, 0 failures" "$out/floorplan.log"; } ||
  echo "check_floorplan: FAIL the session ended with status $status before its verdict, see $out/floorplan.log" | tee -a "$summary"

if grep -q "FAIL" "$summary"; then
  echo "CLOCK-CHECK FAIL" | tee -a "$summary"
  exit 1
fi
echo "CLOCK-CHECK PASS" | tee -a "$summary"
