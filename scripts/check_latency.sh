#!/usr/bin/env bash
# Usage: check_latency.sh [RTL_DIR] [BUILD_DIR]
set -uo pipefail

cd "$(dirname "$0")/.."
rtl=${1:-rtl}
build=${2:-build/checks/latency}
runs=("+test=workload" "+test=mapwrite" "+test=regs" "+test=long_short")
failures=0

item() {
  printf '%s  %-16s %s\n' "$1" "$2" "$3"
  [ "$1" = PASS ] || failures=$((failures + 1))
}

for tool in verilator awk; do
  if ! command -v $tool > /dev/null; then
    echo "FAIL  latency: $tool not found"
    exit 2
  fi
done
if [ ! -f "$rtl/edec_lane.sv" ]; then
  echo "FAIL  latency: no RTL in $rtl"
  exit 2
fi
mkdir -p "$build"
bench_lanes=$(sed -n 's/^ *localparam int LANES *= *\([0-9]*\);.*/\1/p' tb/edec_tb.sv)
if [ -z "$bench_lanes" ]; then
  echo "FAIL  latency: no LANES in tb/edec_tb.sv"
  exit 2
fi

# CLOCK GATE MODEL
# The kit models only the RVT clock gate, and the LVT cell has the same function.
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
{
  echo '`timescale 1ns/1ps'
  awk '/^primitive altos_latch \(/ {p = 1} p {print} p && /^endprimitive/ {exit}' "$kit"
  awk '/^module ICGx1_ASAP7_75t_R /,/^endmodule/' "$kit" | sed 's/ICGx1_ASAP7_75t_R/ICGx1_ASAP7_75t_L/'
} > "$build/kit_icg.v"
if ! grep -q "module ICGx1_ASAP7_75t_L" "$build/kit_icg.v"; then
  echo "FAIL  latency: no clock gate model in $kit"
  exit 2
fi

# BUILD
# A build from scratch takes about a minute on the project's machine.
if ! timeout 1800 verilator --binary --timing -j 4 -MAKEFLAGS "-f $PWD/scripts/edec_tb.mk" -Wno-fatal --timescale 1ns/1ps \
    --top-module edec_tb -Mdir "$build/obj" -o edec_tb \
    tb/edec_tb.sv "$rtl"/models/*.sv "$rtl"/*.sv "$build/kit_icg.v" > "$build/build.log" 2>&1; then
  tail -20 "$build/build.log"
  echo "FAIL  latency: the bench does not build, see $build/build.log"
  exit 2
fi

# RUNS
# Each run must pass with no latency error, and every lane must have words
# judged. A lane prints a LATENCY line whenever it sees a longer latency.
for args in "${runs[@]}"; do
  name=${args#+test=}
  log="$build/$name.log"
  # shellcheck disable=SC2086
  timeout 120 "$build/obj/edec_tb" $args +period_ns=1.111 > "$log" 2>&1
  status=$?
  if [ $status -eq 124 ]; then
    echo "FAIL  latency: run $name timed out"
    exit 2
  fi
  errors=$(grep -c "cycles after its address register" "$log")
  if [ "$errors" -gt 0 ]; then
    item FAIL "$name" "$(grep -m1 "cycles after its address register" "$log" | sed 's/^.*lane/lane/')"
    continue
  fi
  lanes=$(grep "^LATENCY lane" "$log" | awk '{print $3}' | sort -u | wc -l)
  worst=$(awk '/^LATENCY lane/ {if ($7 > worst) worst = $7} END {print worst + 0}' "$log")
  if [ "$(grep -v '^- ' "$log" | tail -1)" != "BENCH PASS" ]; then
    item FAIL "$name" "the run did not pass: $(grep -m1 'BENCH FAIL' "$log")"
  elif [ "$lanes" -ne "$bench_lanes" ]; then
    item FAIL "$name" "$lanes of $bench_lanes lanes had a word judged"
  else
    item PASS "$name" "every lane had words judged, longest $worst cycles (bound 6)"
  fi
done

if [ $failures -gt 0 ]; then
  echo "FAIL  latency check of $rtl: $failures of ${#runs[@]} runs failing"
  exit 1
fi
echo "PASS  latency check of $rtl: ${#runs[@]} runs"
