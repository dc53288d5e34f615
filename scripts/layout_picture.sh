#!/bin/bash
set -euo pipefail

odb=$1
png=$2
width=$3
aspect=$4
shift 4

# layout as DEF
work=$(mktemp -d)
echo "read_db $odb; write_def $work/layout.def" > "$work/def.tcl"
openroad -no_init -exit "$work/def.tcl" > "$work/def.log" 2>&1

# picture
DEF=$work/layout.def PNG=$png WIDTH=$width ASPECT=$aspect EXTRA_LEF="$*" \
  klayout -zz -r scripts/layout_picture.py
rm -rf "$work"
