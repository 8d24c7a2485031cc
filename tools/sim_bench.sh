#!/bin/sh
# Testbench runs of the slice in Poppy, four-state, at BENCH_PERIOD (ns)
set -e
root=$(cd "$(dirname "$0")/.." && pwd)
build=${BENCH_BUILD:-build/tb/poppy}
rtl=${BENCH_RTL:-rtl}
cd "$root"
mkdir -p "$build"

{
  echo models/cells/ICGx1_ASAP7_75t_L.sv
  echo models/sf_sram_fault_pkg.sv
  echo models/fakeram_256x128.sv
  echo models/fakeregfile_128x64.sv
  echo $rtl/sf_pkg.sv
  echo $rtl/sf_bank_pkg.sv
  ls $rtl/*.sv | grep -v -e '_pkg.sv$'
  echo tb/sf_ref_pkg.sv
  echo tb/sf_slice_tb.sv
} > "$build/files.f"

runs=${BENCH_RUNS:-"+test=basic|+test=region|+test=races|+test=store|+test=ecc|+test=reset_mid|+test=reset_min|+test=random +seed=17|+test=random +seed=2|+test=workload|+test=latency|+test=sweep"}
status=0
IFS='|'
for run in $runs; do
  name=$(echo "$run" | tr -d '+' | tr ' ' ',')
  start=$(date +%s)
  unset IFS
  poppy sim --timescale 1ns/1ps --threads 2 --build-threads 2 --cache "$build/cache" \
    -f "$build/files.f" --top sf_slice_tb --seed 1 $run +period_ns=${BENCH_PERIOD:-1.111} > "$build/$name.log" 2>&1 || true
  IFS='|'
  end=$(date +%s)
  last=$(grep -v '^\s*$' "$build/$name.log" | tail -n 1)
  if grep -q '^BENCH PASS$' "$build/$name.log" && ! grep -q -e 'BENCH FAIL' -e 'rror' "$build/$name.log"; then
    verdict=pass
  else
    verdict=FAIL
    status=1
  fi
  printf '%-40s %s %5d s %s\n' "$name" "$verdict" "$((end - start))" "$(grep '^FIGURE' "$build/$name.log" | tr '\n' ' ')"
done
exit $status
