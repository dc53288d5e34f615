#!/bin/bash
set -eu
build_dir=$1
data_dir=$2
jobs=$3
shift 3
tests="$*"

rtl_packages="rtl/common/conntrack_pkg.sv $(ls rtl/*/*_pkg.sv | grep -v '^rtl/common/conntrack_pkg.sv$' | sort)"
rtl_files="$rtl_packages $(ls rtl/common/*.sv rtl/partition/*.sv rtl/top/*.sv | grep -v '_pkg\.sv$' | sort)"
model_files="sim/fakeram_256x128.v sim/fakeram7_256x32.v $(ls sim/cells/*.v | sort)"
bench_files="tb/conntrack_tb_pkg.sv tb/reference_model.sv tb/scoreboard.sv tb/tcp_flow.sv tb/ahb_master.sv tb/regulator.sv tb/conntrack_tb.sv"
binary=$build_dir/conntrack_tb

# rebuild when a source is newer
stale=1
if [ -x "$binary" ] && [ -z "$(find $rtl_files $model_files $bench_files -newer "$binary")" ]; then
  stale=0
fi
if [ $stale = 1 ]; then
  mkdir -p "$build_dir"
  start=$(date +%s)
  verilator --binary --timing --coverage-line -j "$jobs" -Wno-fatal -Wno-lint -Wno-style \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    --top-module conntrack_tb --Mdir "$build_dir/obj" -o ../conntrack_tb \
    $rtl_files $model_files $bench_files > "$build_dir/build.log" 2>&1 || { tail -40 "$build_dir/build.log"; exit 1; }
  echo "coverage build $(( $(date +%s) - start )) s"
fi

# runs, a few at a time
rm -rf "$data_dir"
mkdir -p "$data_dir"
start=$(date +%s)
printf '%s\n' $tests | xargs -P "$jobs" -I {} sh -c \
  "$binary +test={} +period_ns=1.176 +verilator+coverage+file+$data_dir/{}.dat > $data_dir/{}.log 2>&1; \
   grep -v -e '^- ' -e '^FIGURE ' $data_dir/{}.log | tail -n 1 | grep -qx 'BENCH PASS' || echo 'run {} did not pass'"
echo "coverage runs $(( $(date +%s) - start )) s"
for test in $tests; do
  if ! grep -v -e '^- ' -e '^FIGURE ' "$data_dir/$test.log" | tail -n 1 | grep -qx 'BENCH PASS'; then
    echo "run $test did not pass, see $data_dir/$test.log"
    exit 1
  fi
done

verilator_coverage --write "$data_dir/merged.dat" "$data_dir"/*.dat > "$data_dir/merge.log" 2>&1
