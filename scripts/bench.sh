#!/usr/bin/env bash
set -euo pipefail

cd "$(dirname "$0")/.."

# BENCH_LANES builds the design and bench at another lane count, in a build folder of its own, from copies of
# rtl/edec.sv and tb/edec_tb.sv whose LANES is that count. The runs in design.json are written for four lanes; at
# another count only the merge and zeros parts of long_short are given unless runs are named.
lanes=${BENCH_LANES:-4}
build=build/tb
sources=(tb/edec_tb.sv rtl/models/*.sv rtl/*.sv)
if [ "$lanes" != 4 ]; then
  build=build/tb$lanes
  mkdir -p "$build/src"
  sed "s/^  parameter int LANES = 4$/  parameter int LANES = $lanes/" rtl/edec.sv > "$build/src/edec.sv"
  sed "s/^  localparam int LANES = 4;$/  localparam int LANES = $lanes;/" tb/edec_tb.sv > "$build/src/edec_tb.sv"
  grep -qx "  parameter int LANES = $lanes" "$build/src/edec.sv" || { echo "LANES of rtl/edec.sv not set to $lanes"; exit 1; }
  grep -qx "  localparam int LANES = $lanes;" "$build/src/edec_tb.sv" || { echo "LANES of tb/edec_tb.sv not set to $lanes"; exit 1; }
  sources=("$build/src/edec_tb.sv" rtl/models/*.sv)
  for file in rtl/*.sv; do
    if [ "$file" = rtl/edec.sv ]; then
      sources+=("$build/src/edec.sv")
    else
      sources+=("$file")
    fi
  done
fi
mkdir -p "$build"

runs=("$@")
if [ ${#runs[@]} -eq 0 ]; then
  if [ "$lanes" = 4 ]; then
    mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
  else
    runs=("+test=long_short +only=merge" "+test=long_short +only=zeros")
  fi
fi

# The kit has a Verilog model of the RVT clock gate only; the LVT cell has the same function.
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
{
  echo '`timescale 1ns/1ps'
  awk '/^primitive altos_latch \(/ {p = 1} p {print} p && /^endprimitive/ {exit}' "$kit"
  awk '/^module ICGx1_ASAP7_75t_R /,/^endmodule/' "$kit" | sed 's/ICGx1_ASAP7_75t_R/ICGx1_ASAP7_75t_L/'
} > "$build/kit_icg.v"
grep -q "module ICGx1_ASAP7_75t_L" "$build/kit_icg.v"

# BUILD
verilator --binary --timing -j 4 -MAKEFLAGS "-f $PWD/scripts/edec_tb.mk" -Wno-fatal --timescale 1ns/1ps \
  --top-module edec_tb -Mdir "$build/obj" -o edec_tb \
  "${sources[@]}" "$build/kit_icg.v" > "$build/build.log" 2>&1 || {
  tail -30 "$build/build.log"
  echo "bench build failed, see $build/build.log"
  exit 1
}

# RUNS
period=1.111
failed=0
total_start=$(date +%s.%N)
printf '%-28s %-6s %8s  %s\n' run result seconds figures
for args in "${runs[@]}"; do
  name=$(echo "$args" | sed 's/^+//; s/ +/,/g')
  log="$build/${name//[^A-Za-z0-9_=,.-]/_}.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 120 "$build/obj/edec_tb" $args +period_ns=$period > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | tail -1 || true)
  if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    result=PASS
  else
    result=FAIL
    failed=$((failed + 1))
  fi
  figures=$(grep '^FIGURE' "$log" | sed 's/^FIGURE //' | tr '\n' ' ' || true)
  printf '%-28s %-6s %8.2f  %s\n' "$name" "$result" "$seconds" "$figures"
  if [ $result = FAIL ]; then
    grep "BENCH FAIL" "$log" | head -5 | sed 's/^/    /' || true
  fi
done
total=$(echo "$(date +%s.%N) - $total_start" | bc)
printf 'total run time %.1f s, %d of %d runs failed\n' "$total" "$failed" "${#runs[@]}"

# The full set of runs must stay within its time budget, build excluded.
limit=${BENCH_TIME_LIMIT:-45}
if [ "$(echo "$total > $limit" | bc)" -eq 1 ]; then
  echo "total run time over the $limit s limit"
  exit 1
fi
[ $failed -eq 0 ]
