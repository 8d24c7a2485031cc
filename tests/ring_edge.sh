#!/bin/sh
# Ring clock edges of a lost-edge case in three simulators: tests/ring_edge.sh CASE.sv OUT_DIR
root=$(cd "$(dirname "$0")/.." && pwd)
case_file=$(realpath "$1")
out=$(realpath -m "$2")
cd "$root"
rm -rf "$out"
mkdir -p "$out"

# sign-off's simulator, built with the options of sign-off's bench check
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
  -MAKEFLAGS OPT_FAST=-O1 -MAKEFLAGS OPT_GLOBAL=-O1 \
  --Mdir "$out/verilator" --top-module ring_edge_lost -o sim "$case_file" > "$out/verilator_build.log" 2>&1
"$out/verilator/sim" +verilator+seed+1 > "$out/verilator.log" 2>&1

iverilog -g2012 -o "$out/icarus.vvp" "$case_file" > "$out/icarus_build.log" 2>&1
vvp -n "$out/icarus.vvp" > "$out/icarus.log" 2>&1

echo "$case_file" > "$out/files.f"
tools/fourstate.sh "$out/files.f" ring_edge_lost "$out/fourstate" > "$out/fourstate.log" 2>&1

# edges made less edges seen, or "none" without a count
lost() {
  awk '/ring rising edges: made/ { found = 1; print $5 + 0 - $7 } END { if (!found) print "none" }' "$out/$1.log"
}

echo "$(verilator --version | cut -d' ' -f1-3), $(iverilog -V 2>&1 | head -n 1 | cut -d' ' -f1-4)"
for simulator in verilator icarus fourstate; do
  count=$(grep -h 'ring rising edges: made' "$out/$simulator.log")
  printf '%-11s %s\n' "$simulator:" "${count:-no count, see $out/$simulator.log}"
done

if [ "$(lost icarus)" != 0 ] || [ "$(lost fourstate)" != 0 ]; then
  echo "check ring-edge: FAIL Icarus or the four-state simulator does not count every edge"
  exit 1
fi
verilator_lost=$(lost verilator)
if [ "$verilator_lost" = none ] || [ "$verilator_lost" -le 0 ]; then
  echo "check ring-edge: FAIL no edge lost in the sign-off's simulator"
  exit 1
fi
echo "check ring-edge: pass (edges lost in the sign-off's simulator: $verilator_lost)"
