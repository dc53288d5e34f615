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
declare -A codes=([slow]=SS [typical]=TT [fast]=FF)

# sessions, two at a time
for mode in $modes; do
  for corner in $corners; do
    echo "$mode $corner${spef:+ ${spef//CORNER/${codes[$corner]}}}"
  done
done | xargs -P 2 -L 1 bash -c '
  env BLOCK='"$block"' OUT_DIR='"$out"' THREADS=1 CLOCK_ODB='"$odb"' CLOCK_MODE=$0 CLOCK_CORNER=$1 \
    CLOCK_REPORT='"$out"'/$0_$1.rpt ${2:+CLOCK_SPEF=$2} timeout 1800 openroad -no_init -exit scripts/clock_check.tcl \
    > '"$out"'/$0_$1.log 2>&1
  grep "^clock_check:" '"$out"'/$0_$1.log || echo "clock_check: $0 $1: FAIL the session stopped, see '"$out"'/$0_$1.log"' \
  | tee -a "$summary"

# SLVT share and floorplan
# a session that stops after some passing lines still fails
CHECK_ODB=$odb timeout 600 openroad -no_init -exit scripts/check_vt_share.tcl > "$out/vt_share.log" 2>&1
status=$?
grep "^check_vt_share:" "$out/vt_share.log" | tee -a "$summary"
[ $status -eq 0 ] || grep -q "^check_vt_share: FAIL" "$out/vt_share.log" ||
  echo "check_vt_share: FAIL the session ended with status $status, see $out/vt_share.log" | tee -a "$summary"

BLOCK=$block OUT_DIR=$out THREADS=1 CHECK_ODB=$odb timeout 600 openroad -no_init -exit scripts/check_floorplan.tcl > "$out/floorplan.log" 2>&1
status=$?
grep "^check_floorplan:" "$out/floorplan.log" | tee -a "$summary"
[ $status -eq 0 ] || grep -q "^check_floorplan: FAIL" "$out/floorplan.log" ||
  echo "check_floorplan: FAIL the session ended with status $status, see $out/floorplan.log" | tee -a "$summary"

if grep -q "FAIL" "$summary"; then
  echo "CLOCK-CHECK FAIL" | tee -a "$summary"
  exit 1
fi
echo "CLOCK-CHECK PASS" | tee -a "$summary"
