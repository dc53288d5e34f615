#!/bin/bash
set -euo pipefail

out=$1
block=$2
chain_file=$3
partition_chain_file=$4
shift 4
mkdir -p "$out"

# netlists and plusargs
netlists=()
plusargs=()
for item in "$@"; do
  case $item in
    +*) plusargs+=("$item") ;;
    *.odb)
      netlist=$out/$(basename "$item" .odb).v
      SCAN_ODB=$item SCAN_NETLIST=$netlist openroad -no_init -exit scripts/scan_shift_netlist.tcl \
        > "$out/netlist_$(basename "$item" .odb).log" 2>&1 || { tail -5 "$out/netlist_$(basename "$item" .odb).log"; exit 1; }
      netlists+=("$netlist") ;;
    *) netlists+=("$item") ;;
  esac
done
for file in "$chain_file" "${netlists[@]}"; do
  test -s "$file" || { echo "scan_shift: FAIL missing input $file"; exit 1; }
done

# expected chains
tclsh scripts/scan_shift_chains.tcl "$block" "$chain_file" "$partition_chain_file" > "$out/chains.args"
chained=$(awk -F= '/^\+level_flops=/ {print $2}' "$out/chains.args")
flops=$(awk -v top="$block" '$1 == "module" {inside = ($2 == top)} inside && $1 ~ /^SDFH/ {count++} END {print count + 0}' \
  "${netlists[@]}")
echo "scan_shift: $block has $flops scan flops, its own chains list $chained"

# the partition's own run proves its netlist against its chain file, so the top takes each
# placement's chain from a model of that length
models=()
if [ "$block" = conntrack_top ] && ! grep -q "^module conntrack_partition" "${netlists[@]}"; then
  models+=(tests/scan_shift/partition_chain_model.sv)
  plusargs+=("+partition_chain_length=$(awk '{sum += $4} END {print sum + 0}' "$partition_chain_file")")
fi

# cell models from Liberty functions
libs=()
for group in AO OA SIMPLE INVBUF SEQ; do
  for vt in LVT RVT SLVT; do
    libs+=($(ls "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib* | head -1))
  done
done
own_cells=$(basename -a -s .v sim/cells/*.v | tr '\n' ' ')
yosys -q -p "$(printf 'read_liberty -ignore_miss_func %s; ' "${libs[@]}") delete $own_cells; write_verilog -noattr $out/cells.v" \
  > "$out/cells.log" 2>&1 || { tail -5 "$out/cells.log"; exit 1; }

# empty modules for physical-only cells
defined=$(cat "$out/cells.v" sim/cells/*.v sim/fakeram_256x128.v sim/fakeram7_256x32.v "${models[@]}" "${netlists[@]}" \
  | awk '$1 == "module" {sub(/\(.*/, "", $2); print $2}' | sort -u)
used=$(awk '/^ [A-Za-z][A-Za-z0-9_]* +[^ ]+ +\(/ {print $1}' "${netlists[@]}" | sort -u)
: > "$out/physical.v"
for cell in $(comm -13 <(echo "$defined") <(echo "$used")); do
  if [[ $cell =~ ^(TAPCELL|FILLER|DECAP) ]]; then
    echo "module $cell; endmodule" >> "$out/physical.v"
  else
    echo "scan_shift: FAIL no model for cell $cell"
    exit 1
  fi
done

# compile
level=${block#conntrack_}
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
  --top-module scan_shift_${level}_tb --Mdir "$out/obj" -o simulation \
  rtl/common/conntrack_pkg.sv tests/scan_shift/scan_shift_checker.sv tests/scan_shift/scan_shift_${level}_tb.sv \
  "${models[@]}" "${netlists[@]}" "$out/cells.v" "$out/physical.v" sim/cells/*.v sim/fakeram_256x128.v sim/fakeram7_256x32.v \
  > "$out/compile.log" 2>&1 || { grep -m5 -i error "$out/compile.log"; exit 1; }

# shift
"$out/obj/simulation" +verilator+rand+reset+2 $(cat "$out/chains.args") "${plusargs[@]}" | tee "$out/scan_shift.log"
if [ "$flops" -ne "$chained" ]; then
  echo "scan_shift: FAIL $flops scan flops but $chained on the chains" | tee -a "$out/scan_shift.log"
  exit 1
fi
grep -q "^SCAN-SHIFT PASS" "$out/scan_shift.log"
