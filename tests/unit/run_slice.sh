#!/usr/bin/env bash
# ============================================================================
# run_slice.sh : build and run the slice unit testbench
# ============================================================================
set -euo pipefail

cd "$(dirname "$0")/../.."

# An edited copy of the package can be given to run other replay depths
package=${1:-rtl/vlsu_pkg.sv}
build=build/slice/unit/$(basename "$package" .sv)
mkdir -p "$build"

verilator --binary --timing --assert -j 3 \
  --timescale 1ns/1ps --x-initial unique \
  --top-module vlsu_slice_tb \
  --Mdir "$build" -o vlsu_slice_tb \
  "$package" \
  rtl/vlsu_switch.sv \
  rtl/vlsu_clock_gate.sv \
  rtl/vlsu_sram.sv \
  rtl/vlsu_address.sv \
  rtl/vlsu_lane_queue.sv \
  rtl/vlsu_lane_net.sv \
  rtl/vlsu_bank_net.sv \
  rtl/vlsu_bank.sv \
  rtl/vlsu_collect.sv \
  rtl/vlsu_slice.sv \
  tb/models/ICGx1_ASAP7_75t_R.sv \
  tb/models/fakeram7_256x32.sv \
  tests/unit/vlsu_slice_tb.sv \
  > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; exit 1; }

# Registers and memories start from random values
"$build/vlsu_slice_tb" +verilator+rand+reset+2 +verilator+seed+1 | tee "$build/run.log"
grep -q "^PASS" "$build/run.log"
