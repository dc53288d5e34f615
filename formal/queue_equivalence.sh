#!/bin/bash
# usage: queue_equivalence.sh OUTDIR [TAG_FIFO RETURN_QUEUE]
set -euo pipefail

out=$1
tag_fifo=${2:-rtl/top/tag_fifo.sv}
return_queue=${3:-rtl/top/return_queue.sv}
mkdir -p "$out"

# queues before their head registers
gold=9b629ee
git show $gold:rtl/top/tag_fifo.sv | sed 's/^module tag_fifo/module tag_fifo_gold/' > "$out/tag_fifo_gold.sv"
git show $gold:rtl/top/return_queue.sv | sed 's/^module return_queue/module return_queue_gold/' > "$out/return_queue_gold.sv"

# registers of equal names are matched, and the head registers are proved
# from them. Undefined gold values only come from pointers past the depth,
# which no queue reaches.
prove() {
  local name=$1 module=$2 file=$3
  shift 3
  local overrides=""
  for parameter in "$@"; do
    overrides="$overrides -G $parameter"
  done
  yosys -q -l "$out/$name.log" -p "
    read_slang --top ${module}_gold --top $module $overrides $out/${module}_gold.sv $file
    proc
    opt_clean
    equiv_make ${module}_gold $module equiv
    hierarchy -top equiv
    equiv_simple -undef -seq 4
    equiv_induct -undef -seq 4
    equiv_status -assert
  " > /dev/null
  grep "Equivalence successfully proven" "$out/$name.log" | sed "s/^ */$name: /"
}

prove tag_fifo tag_fifo "$tag_fifo" DEPTH=20 POINTER_BITS=5 WIDTH=17
prove verdict_queue return_queue "$return_queue" DEPTH=6 POINTER_BITS=3 WIDTH=5 HEAD_REGISTER=1
prove evict_queue return_queue "$return_queue" DEPTH=2 POINTER_BITS=2 WIDTH=125 HEAD_REGISTER=0
