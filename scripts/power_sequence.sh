#!/bin/bash
set -euo pipefail

# script arguments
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

# RTL, or netlists with cell models
if [ -z "$netlists" ]; then
  packages="rtl/common/conntrack_pkg.sv $(ls rtl/*/*_pkg.sv | grep -v '/conntrack_pkg.sv$')"
  modules=$(ls rtl/common/*.sv rtl/partition/*.sv rtl/top/*.sv | grep -v '_pkg.sv$')
  design="$packages $modules $macros sim/cells/*.v"
else
  # copy the kit's R-only models for each flavour with 10 ps from clock to output, since their flops
  # switch in the clock's own time step and a flop behind tree buffers would see data of the same edge
  cells="$out/cells"
  mkdir -p "$cells"
  for flavour in R L SL; do
    for model in "$FLOW_HOME"/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v; do
      sed -E -e "s/_ASAP7_75t_R\b/_ASAP7_75t_${flavour}/g" \
        -e 's/^\tbuf \((QN?), (int_fwire_IQN?)\);/\tbuf #(0.01) (\1, \2);/' \
        "$model" > "$cells/${flavour}_$(basename "$model")"
    done
  done

  # physical-only cells of a routed netlist
  : > "$cells/physical.v"
  for cell in $(awk '$1 ~ /^(TAPCELL|FILLER|DECAP)[A-Za-z0-9]*_ASAP7_75t_/ {print $1}' $netlists | sort -u); do
    echo "module $cell; endmodule" >> "$cells/physical.v"
  done

  # partitions without a netlist run as RTL, since the run judges the top's clamps and bypass while
  # they are off
  partition=""
  if ! grep -q "^module conntrack_partition\b" $netlists; then
    partition="rtl/common/conntrack_pkg.sv rtl/partition/partition_pkg.sv
      $(ls rtl/common/*.sv rtl/partition/*.sv | grep -v '_pkg.sv$')"
  fi
  design="$partition $netlists $macros $cells/*.v"
  defines+=("-DNETLIST")
fi

# compile and run
start=$(date +%s)
iverilog -g2012 -o "$out/power_sequence.vvp" -s power_sequence_tb "${defines[@]}" \
  $design tests/power_sequence/power_sequence_tb.sv 2> "$out/compile.log" || {
  grep -v "sorry: constant selects" "$out/compile.log" | head -40
  exit 1
}

vvp -n "$out/power_sequence.vvp" "$@" | tee "$out/power_sequence.log"
echo "run time $(( $(date +%s) - start )) s" | tee -a "$out/power_sequence.log"
grep -q "^POWER-SEQUENCE PASS" "$out/power_sequence.log"
