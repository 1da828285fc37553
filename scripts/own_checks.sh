#!/usr/bin/env bash
# ============================================================================
# own_checks.sh : physical targets and flat timing beside signoff
# ============================================================================
# usage: scripts/own_checks.sh [all | targets | flat | bad]
set -uo pipefail

cd "$(dirname "$0")/.."
build=build/own
what=${1:-all}
threads=4
failed=0
mkdir -p "$build/bad"

case $what in
  all | targets | flat | bad) ;;
  *)
    echo "FAIL unknown mode $what"
    exit 1
    ;;
esac

# ----------------------------------------------------------------------------
# Tool runs
# ----------------------------------------------------------------------------

# A run counts only when its last line is there, so a crash or a Tcl error
# fails even when the tool exits 0.
run_tool() {
  local log=$1
  local done_pattern=$2
  shift 2
  "$@" > "$log" 2>&1
  local status=$?
  grep -E '^(PASS|FAIL|INFO|N/A) ' "$log"
  if grep -q '^FAIL ' "$log"; then
    failed=1
  fi
  if ! grep -qE "$done_pattern" "$log"; then
    echo "FAIL $(basename "$log" .log) did not finish (exit $status), see $log"
    failed=1
  elif [ "$status" -ne 0 ] && ! grep -q '^FAIL ' "$log"; then
    echo "FAIL $(basename "$log" .log) exit $status, see $log"
    failed=1
  fi
}

targets() {
  local level=$1
  local log=$2
  shift 2
  run_tool "$log" "^targets: $level (passed|FAILED)" \
    env TARGETS_LEVEL="$level" "$@" \
    openroad -exit -no_init -no_splash -threads $threads scripts/targets.tcl
}

flat() {
  local corner=$1
  local mode=$2
  local log=$3
  shift 3
  run_tool "$log" "^flat ${corner}_$mode: (passed|FAILED)" \
    env CORNER="$corner" MODE="$mode" "$@" \
    sta -no_splash -exit -threads $threads scripts/flat_timing.tcl
}

# ----------------------------------------------------------------------------
# Databases
# ----------------------------------------------------------------------------

results() {
  echo "build/flow/$1/results/asap7/$1/base"
}

slice_routed=${OWN_SLICE_ODB:-$(results vlsu_slice)/6_final.odb}
slice_floorplan=${OWN_SLICE_FLOORPLAN:-$(results vlsu_slice)/2_floorplan.odb}
center_routed=${OWN_CENTER_ODB:-$(results vlsu_center)/6_final.odb}
center_floorplan=${OWN_CENTER_FLOORPLAN:-$(results vlsu_center)/2_floorplan.odb}
top_routed=${OWN_TOP_ODB:-$(results vlsu)/6_final.odb}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

if [ "$what" = all ] || [ "$what" = targets ]; then
  targets vlsu_slice "$build/targets_vlsu_slice.log" \
    TARGETS_DESIGN="$slice_routed" TARGETS_FLOORPLAN="$slice_floorplan"
  targets vlsu_center "$build/targets_vlsu_center.log" \
    TARGETS_DESIGN="$center_routed" TARGETS_FLOORPLAN="$center_floorplan"
  targets vlsu "$build/targets_vlsu.log" \
    TARGETS_DESIGN="$top_routed"
fi

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------

if [ "$what" = all ] || [ "$what" = flat ]; then
  flat_out=${FLAT_OUT:-$build/flat}
  mkdir -p "$flat_out"
  rm -f "$flat_out/summary.txt"
  for corner in slow fast; do
    for mode in func shift; do
      flat $corner $mode "$flat_out/${corner}_$mode.log" FLAT_OUT="$flat_out"
    done
  done
  cat "$flat_out/summary.txt" 2>/dev/null
fi

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------

# Each check must report FAIL with a figure on its bad input. A FAIL for a
# missing input does not count.
expect_fail() {
  local log=$1
  shift
  for name in "$@"; do
    if grep -qE "^FAIL +$name +-?[0-9]" "$log"; then
      echo "PASS bad input rejected by $name"
    else
      echo "FAIL bad input not rejected by $name, see $log"
      missed=1
    fi
  done
}

if [ "$what" = bad ]; then
  cases=tests/cases/targets
  lef=$FLOW_HOME/platforms/asap7/lef
  lefs="$lef/asap7_tech_1x_201209.lef $lef/asap7sc7p5t_28_R_1x_220121a.lef"
  lefs="$lefs $lef/asap7sc7p5t_28_SL_1x_220121a.lef $cases/blocks.lef"
  missed=0

  targets vlsu_center "$build/bad/cells.log" \
    TARGETS_DESIGN=$cases/mix.def TARGETS_LEFS="$lefs" TARGETS_CHECKS="cells scan" > /dev/null
  expect_fail "$build/bad/cells.log" \
    vlsu_center.hold_buffer_area_pct vlsu_center.slvt_cell_pct vlsu_center.scan_chain_sync_ends

  targets vlsu_slice "$build/bad/outline.log" \
    TARGETS_DESIGN=$cases/mix.def TARGETS_LEFS="$lefs" TARGETS_CHECKS="utilization scan" \
    TARGETS_FLOORPLAN="$slice_floorplan" TARGETS_LIMITS=$cases/tight.toml > /dev/null
  expect_fail "$build/bad/outline.log" \
    vlsu_slice.outline_utilization_pct vlsu_slice.scan_chain_flops

  targets vlsu "$build/bad/channels.log" \
    TARGETS_DESIGN=$cases/channels.def TARGETS_LEFS="$lefs" TARGETS_CHECKS=channels > /dev/null
  expect_fail "$build/bad/channels.log" vlsu.west_channel_um vlsu.east_channel_um

  # A missing database must fail by itself
  targets vlsu "$build/bad/missing.log" TARGETS_DESIGN=$cases/missing.odb > /dev/null
  if grep -qE '^FAIL +vlsu.design ' "$build/bad/missing.log"; then
    echo "PASS missing database reported"
  else
    echo "FAIL missing database not reported, see $build/bad/missing.log"
    missed=1
  fi

  flat slow func "$build/bad/flat.log" \
    FLAT_OUT="$build/bad/flat" FLAT_LIMITS=$cases/tight.toml \
    FLAT_EXTRA_SDC="$cases/flat_bad.sdc tests/cases/flat/func_scan_free.sdc" > /dev/null
  expect_fail "$build/bad/flat.log" \
    flat.slow_func.setup_slack_ps flat.slow_func.hold_slack_ps \
    flat.slow_func.slice_to_center_hold_ps flat.slow_func.center_to_slice_hold_ps \
    flat.slow_func.insertion_delay_ps flat.slow_func.clock_skew_ps \
    flat.slow_func.tap_spread_ps flat.slow_func.clock_slew_ps \
    flat.slow_func.scan_enable_off_mode_pins flat.slow_func.port_reference_in_partitions

  flat slow shift "$build/bad/flat_shift.log" \
    FLAT_OUT="$build/bad/flat" FLAT_EXTRA_SDC=tests/cases/flat/shift_scan_held.sdc > /dev/null
  expect_fail "$build/bad/flat_shift.log" flat.slow_shift.scan_enable_off_mode_pins

  # Top SPEF less one routed net, cut from the sign-off extraction here
  cut=$build/bad/cut_net
  mkdir -p "$cut"
  rm -f "$cut/net.txt"
  awk -v named="$cut/net.txt" -f tests/cases/flat/cut_net.awk \
    build/signoff/vlsu/parasitics/SS.spef > "$cut/SS.spef"
  net=$(cat "$cut/net.txt" 2> /dev/null)
  flat slow func "$build/bad/flat_cut.log" \
    FLAT_OUT="$build/bad/flat_cut" FLAT_TOP_SPEF="$cut/SS.spef" > /dev/null
  expect_fail "$build/bad/flat_cut.log" flat.slow_func.unannotated_outside_classes
  if [ -n "$net" ] && grep -qF " of net $net is in no wireless class" "$build/bad/flat_cut.log"; then
    echo "PASS cut net $net named"
  else
    echo "FAIL cut net ${net:-(none)} not named, see $build/bad/flat_cut.log"
    missed=1
  fi

  # Every bad run fails, so only the expectations decide
  failed=$missed
fi

exit $failed
