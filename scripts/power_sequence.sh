#!/bin/bash
# usage: power_sequence.sh OUTDIR [--netlist FILE]... [--define NAME[=VALUE]]... [plusargs...]
# FILE is a netlist (.v) or a list of netlists, one a line.
set -euo pipefail

out=$1
shift
netlists=""
defines=()
while [ $# -gt 0 ]; do
  case $1 in
    --netlist)
      case $2 in
        *.v|*.sv) netlists="$netlists $2" ;;
        *) netlists="$netlists $(grep -v '^\s*\(#\|$\)' "$2")" ;;
      esac
      shift 2 ;;
    --define) defines+=("-D$2"); shift 2 ;;
    *) break ;;
  esac
done
mkdir -p "$out"
rm -f "$out/power_sequence.log"

macros="sim/fakeram_256x128.v sim/fakeram7_256x32.v"

if [ -z "$netlists" ]; then
  packages="rtl/common/conntrack_pkg.sv $(ls rtl/*/*_pkg.sv | grep -v '/conntrack_pkg.sv$')"
  modules=$(ls rtl/common/*.sv rtl/partition/*.sv rtl/top/*.sv | grep -v '_pkg.sv$')
  design="$packages $modules $macros sim/cells/*.v"
else
  # The kit's models exist for the R flavour only. The L and SL flavours
  # are the same functions, so renamed copies stand in for them.
  cells="$out/cells"
  mkdir -p "$cells"
  models=$(ls "$FLOW_HOME"/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v)
  for flavour in R L SL; do
    for model in $models; do
      sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_${flavour}/g" "$model" > "$cells/${flavour}_$(basename "$model")"
    done
  done
  design="$netlists $macros $cells/R_*.v $cells/L_*.v $cells/SL_*.v"
  defines+=("-DNETLIST")
fi

start=$(date +%s)
iverilog -g2012 -o "$out/power_sequence.vvp" -s power_sequence_tb "${defines[@]}" \
  $design tests/power_sequence/power_sequence_tb.sv 2> "$out/compile.log" || {
  grep -v "sorry: constant selects" "$out/compile.log" | head -40
  exit 1
}

vvp -n "$out/power_sequence.vvp" "$@" | tee "$out/power_sequence.log"
echo "run time $(( $(date +%s) - start )) s" | tee -a "$out/power_sequence.log"
grep -q "^POWER-SEQUENCE PASS" "$out/power_sequence.log"
