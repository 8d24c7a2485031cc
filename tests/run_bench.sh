#!/bin/sh
# Build the slice testbench in Verilator and run every bench run from the project root
set -e
root=$(cd "$(dirname "$0")/.." && pwd)
build=${BENCH_BUILD:-/var/cache/fuchu-sf/tb/verilator}
cd "$root"

rtl="rtl/sf_pkg.sv rtl/sf_bank_pkg.sv $(ls rtl/*.sv | grep -v -e '_pkg.sv$')"
models="models/sf_sram_fault_pkg.sv models/fakeram_256x128.sv models/fakeregfile_128x64.sv"
bench="tb/sf_ref_pkg.sv tb/sf_slice_tb.sv"

mkdir -p "$build"
verilator --binary --timing --timescale 1ns/1ps -j 8 -Wno-fatal --top-module sf_slice_tb \
  -Mdir "$build" models/cells/ICGx1_ASAP7_75t_L.sv $models $rtl $bench > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }

runs=${BENCH_RUNS:-"+test=basic|+test=region|+test=races|+test=store|+test=ecc|+test=reset_mid|+test=reset_min +verilator+rand+reset+2 +verilator+seed+7|+test=random +seed=17|+test=random +seed=2|+test=workload|+test=latency|+test=sweep"}
status=0
total_start=$(date +%s.%N)
IFS='|'
for run in $runs; do
  name=$(echo "$run" | tr -d '+' | tr ' ' ',')
  start=$(date +%s.%N)
  unset IFS
  "$build/Vsf_slice_tb" $run +period_ns=1.111 > "$build/$name.log" 2>&1 || true
  IFS='|'
  end=$(date +%s.%N)
  # the simulator's own report follows $finish
  last=$(grep -v '^- ' "$build/$name.log" | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$build/$name.log"; then
    verdict=pass
  else
    verdict=FAIL
    status=1
  fi
  figures=$(grep '^FIGURE' "$build/$name.log" | tr '\n' ' ')
  printf '%-50s %s %6.2f s %s\n' "$name" "$verdict" "$(echo "$end - $start" | bc)" "$figures"
done
total_end=$(date +%s.%N)
printf 'total %.2f s\n' "$(echo "$total_end - $total_start" | bc)"
exit $status
