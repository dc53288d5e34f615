#!/bin/bash
set -uo pipefail

# script arguments
out=$1
top_netlist=$2
partition_netlist=$3
top_spef=$4
shift 4
partition_spefs=("$@")
modes=${FLAT_MODES:-func_on func_off scan_shift}
corners=${FLAT_CORNERS:-slow fast}
mkdir -p "$out"
summary=$out/summary.txt
: > "$summary"

# inputs of each corner
declare -A codes=([slow]=SS [fast]=FF)
status=0
for corner in $corners; do
  code=${codes[$corner]}
  top=${top_spef//CORNER/$code}
  spefs=()
  for spef in "${partition_spefs[@]}"; do
    spefs+=("${spef//CORNER/$code}")
  done
  missing=0
  for file in "$top_netlist" "$partition_netlist" "$top" "${spefs[@]}"; do
    if [ ! -s "$file" ]; then
      echo "flat_timing: $corner: FAIL missing input $file" | tee -a "$summary"
      missing=1
    fi
  done
  if [ $missing -eq 1 ]; then
    status=1
    continue
  fi

  # nets across placement edges
  placements=($(awk '$1 == "conntrack_partition" {print $2}' "$top_netlist" | sort -V))
  if [ ${#spefs[@]} -ne 1 ] && [ ${#spefs[@]} -ne ${#placements[@]} ]; then
    echo "flat_timing: $corner: FAIL ${#placements[@]} placements but ${#spefs[@]} partition parasitics files" | tee -a "$summary"
    status=1
    continue
  fi
  pairs=()
  for index in "${!placements[@]}"; do
    pairs+=("${placements[$index]}=${spefs[$(( ${#spefs[@]} == 1 ? 0 : index ))]}")
  done
  python3 scripts/flat_timing_stitch.py "$top" "$out/boundary_$corner.spef" "${pairs[@]}" \
    > "$out/stitch_$corner.log" 2>&1 || { cat "$out/stitch_$corner.log" | tee -a "$summary"; status=1; continue; }

  # sessions, two at a time
  for mode in $modes; do
    echo "$mode $corner"
  done | xargs -P 2 -L 1 bash -c '
    FLAT_MODE=$0 FLAT_CORNER=$1 FLAT_TOP_NETLIST='"$top_netlist"' FLAT_PARTITION_NETLIST='"$partition_netlist"' \
    FLAT_TOP_SPEF='"$top"' FLAT_PARTITION_SPEF="'"${spefs[*]}"'" FLAT_BOUNDARY_SPEF='"$out/boundary_$corner.spef"' \
    FLAT_REPORT='"$out"'/$0_$1.rpt timeout 1800 sta -no_init -no_splash -threads 2 -exit scripts/flat_timing.tcl \
      > '"$out"'/$0_$1.log 2>&1
    code=$?
    grep "^flat_timing:" '"$out"'/$0_$1.log
    grep -q "^flat_timing: .*: FAIL" '"$out"'/$0_$1.log || { [ $code -eq 0 ] && grep -q "^flat_timing: .*: pass, " '"$out"'/$0_$1.log; } ||
      echo "flat_timing: $0 $1: FAIL the session stopped with status $code before its verdict, see '"$out"'/$0_$1.log"' \
    | tee -a "$summary"
done

if grep -q "FAIL" "$summary" || [ $status -ne 0 ]; then
  echo "FLAT-TIMING FAIL" | tee -a "$summary"
  exit 1
fi
echo "FLAT-TIMING PASS" | tee -a "$summary"
