#!/bin/sh
# Random runs of the slice testbench over many seeds and core periods, in Verilator
set -e
root=$(cd "$(dirname "$0")/.." && pwd)
build=${SEEDS_BUILD:-build/bench_order/seeds}
rtl=${SEEDS_RTL:-rtl}
bench=${SEEDS_TB:-tb}
seeds=${SEEDS_COUNT:-120}
periods=${SEEDS_PERIODS:-"1.111 1.0"}
jobs=${SEEDS_JOBS:-4}
cd "$root"

# one run (the script calls itself): period, seed, verdict, first failure
if [ "$1" = run ]; then
  log="$build/logs/random_seed$3_$2.log"
  "$build/obj/bench" +verilator+seed+1 +test=random +seed=$3 +period_ns=$2 > "$log" 2>&1 || true
  if [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] &&
     ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log"; then
    echo "$2 $3 pass"
  else
    echo "$2 $3 FAIL $(grep -m 1 -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log" | cut -c1-160)"
  fi
  exit 0
fi

mkdir -p "$build/logs"

# built as sign-off's bench check builds it: two states, X values random,
# and the same compiler settings
files="models/cells/ICGx1_ASAP7_75t_L.sv models/sf_sram_fault_pkg.sv models/fakeram_256x128.sv models/fakeregfile_128x64.sv
  $rtl/sf_pkg.sv $rtl/sf_bank_pkg.sv $(ls $rtl/*.sv | grep -v -e '_pkg.sv$') $bench/sf_ref_pkg.sv $bench/sf_slice_tb.sv"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
  --output-split 20000 --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  -j "$jobs" --top-module sf_slice_tb -Mdir "$build/obj" -o bench $files > "$build/build.log" 2>&1 ||
  { tail -30 "$build/build.log"; exit 1; }

results="$build/results.txt"
for period in $periods; do
  seq 1 "$seeds" | sed "s/^/$period /"
done | SEEDS_BUILD="$build" xargs -P "$jobs" -L 1 "$root/tests/bench_seeds.sh" run |
  sort -k1,1r -k2,2n > "$results"

# table: a row per seed, a column per period
printf '%-6s' seed
for period in $periods; do printf ' %-8s' "$period"; done
echo
for seed in $(seq 1 "$seeds"); do
  printf '%-6s' "$seed"
  for period in $periods; do
    printf ' %-8s' "$(awk -v p="$period" -v s="$seed" '$1 == p && $2 == s { print $3 }' "$results")"
  done
  echo
done

status=0
for period in $periods; do
  failed=$(awk -v p="$period" '$1 == p && $3 != "pass"' "$results" | wc -l)
  echo "period $period ns: $failed of $seeds seeds fail"
  [ "$failed" -eq 0 ] || status=1
done
awk '$3 != "pass"' "$results"
exit $status
