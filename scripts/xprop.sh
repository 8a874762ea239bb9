#!/usr/bin/env bash
set -euo pipefail

cd "$(dirname "$0")/.."
rtl=${1:-rtl}
build=build/tb/xprop
mkdir -p "$build"

# The kit has a Verilog model of the RVT clock gate only; the LVT cell has the same function.
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
{
  echo '`timescale 1ns/1ps'
  awk '/^primitive altos_latch \(/ {p = 1} p {print} p && /^endprimitive/ {exit}' "$kit"
  awk '/^module ICGx1_ASAP7_75t_R /,/^endmodule/' "$kit" | sed 's/ICGx1_ASAP7_75t_R/ICGx1_ASAP7_75t_L/'
} > "$build/kit_icg.v"
grep -q "module ICGx1_ASAP7_75t_L" "$build/kit_icg.v"

iverilog -g2012 -o "$build/xprop.vvp" -s xprop_tb tests/xprop_tb.sv "$rtl"/models/*.sv "$rtl"/*.sv "$build/kit_icg.v" > "$build/compile.log" 2>&1 || { tail -20 "$build/compile.log"; exit 1; }
timeout 300 vvp -n "$build/xprop.vvp" > "$build/xprop.log" 2>&1 || true
grep "XPROP" "$build/xprop.log" | head -25
[ "$(grep XPROP "$build/xprop.log" | tail -1)" = "XPROP PASS" ]
