#!/usr/bin/env bash
# ============================================================================
# check.sh : read-back check of the hand-off folder
# ============================================================================
# usage: flow/handoff/check.sh [HANDOFF_DIR]
set -uo pipefail

cd "$(dirname "$0")/../.."
dir=${1:-build/handoff}
logs=$dir/check
table=$dir/readback.txt
export PLATFORM_DIR=$FLOW_HOME/platforms/asap7
export HANDOFF_DIR=$dir
failed=()
rm -rf "$logs" "$table"
mkdir -p "$logs"

fail() {
  echo "FAIL $1: $2"
  failed+=("$1")
}

# A run counts only with its last line, so a crash or a Tcl error fails
# even when the tool exits 0.
run() {
  local name=$1
  local done_pattern=$2
  shift 2
  "$@" > "$logs/$name.log" 2>&1
  local status=$?
  if [ $status -ne 0 ] || ! grep -qE "$done_pattern" "$logs/$name.log"; then
    fail "$name" "exit $status, see $logs/$name.log"
    grep -E "^(FAIL|Error)|\[ERROR" "$logs/$name.log" | head -20
    return 1
  fi
}

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

for level in vlsu_slice vlsu_center vlsu; do
  names="$level.gds $level.lef $level.v ${level}_func.sdc ${level}_shift.sdc"
  for corner in SS TT FF; do
    names="$names ${level}_$corner.lib ${level}_$corner.spef"
  done
  if [ $level = vlsu ]; then
    names="$names vlsu_taps.rpt flow/vlsu/htree.tcl flow/vlsu/clock_balance.tcl"
  fi
  for name in $names; do
    [ -s "$dir/$level/$name" ] || fail files "missing or empty $dir/$level/$name"
  done
done
[ -s "$dir/MANIFEST.txt" ] || fail files "missing or empty $dir/MANIFEST.txt"

taps=$dir/vlsu/vlsu_taps.rpt
for corner in slow typical fast; do
  if ! grep -q "^corner $corner$" "$taps" 2>/dev/null; then
    fail taps "no $corner section in $taps"
  fi
done
if [ "$(grep -c '^spread of the five partition taps' "$taps" 2>/dev/null)" != 3 ]; then
  fail taps "$taps does not give the spread at three corners"
fi

# ----------------------------------------------------------------------------
# Views: corner, pins, load, layout
# ----------------------------------------------------------------------------

run views "^views_check: passed" python3 flow/handoff/views_check.py "$dir"

# Any warning from reading the views counts, since a mangled file often
# reads with warnings only.
if run load "^LOAD done" openroad -exit -no_init -no_splash -threads 4 flow/handoff/load.tcl; then
  if grep -E "WARNING|Warning" "$logs/load.log"; then
    fail load "warnings in $logs/load.log"
  fi
  grep "^LOAD lef" "$logs/load.log"
fi

run gds "^gds_check: passed" "${PYTHON_EXE:-python3}" flow/handoff/gds_check.py "$dir" fakeram7_256x32 \
  && grep -v "^gds_check" "$logs/gds.log"

# A name in an SDC that matches nothing is only a warning
for level in vlsu_slice vlsu_center vlsu; do
  if run sdc_$level "^READBACK sdc $level shift" env READBACK_KIND=sdc READBACK_CORNER=SS \
      READBACK_LEVEL=$level sta -no_splash -exit -threads 4 flow/handoff/readback.tcl; then
    if grep -E "Warning|Error" "$logs/sdc_$level.log" | grep -v "Warning 1212"; then
      fail sdc_$level "warnings in $logs/sdc_$level.log"
    fi
  fi
done

# ----------------------------------------------------------------------------
# Timing of the top: partition views against every netlist
# ----------------------------------------------------------------------------

declare -A figure
for corner in SS FF; do
  for kind in views flat; do
    run ${kind}_$corner "^READBACK $kind $corner " env READBACK_KIND=$kind READBACK_CORNER=$corner \
      sta -no_splash -exit -threads 4 flow/handoff/readback.tcl || continue
    read -r _ _ _ _ setup _ hold _ unannotated < <(grep "^READBACK $kind $corner " "$logs/${kind}_$corner.log")
    figure[$kind,$corner,setup]=$setup
    figure[$kind,$corner,hold]=$hold
    figure[$kind,$corner,unannotated]=$unannotated
    outside=$(sed -n "s/^READBACK unannotated $kind $corner outside \([0-9]*\)$/\1/p" "$logs/${kind}_$corner.log")
    figure[$kind,$corner,outside]=$outside
    if [ "$outside" != 0 ]; then
      fail ${kind}_$corner "unannotated drivers outside the wireless classes: ${outside:-not reported}"
    fi
  done
done

{
  echo "Read-back timing of vlsu in mode func (ps), written by flow/handoff/check.sh"
  echo "views: vlsu.v, the partitions' Liberty and vlsu_<corner>.spef"
  echo "flat:  every level's netlist and SPEF (each partition's by instance path)"
  echo "Both read vlsu_func.sdc. Logs in check/."
  echo
  printf "%-7s %-6s %10s %10s %14s\n" corner slack views flat "views - flat"
  for corner in SS FF; do
    for check in setup hold; do
      views=${figure[views,$corner,$check]:-}
      flat=${figure[flat,$corner,$check]:-}
      if [ -n "$views" ] && [ -n "$flat" ]; then
        difference=$(awk -v a="$views" -v b="$flat" 'BEGIN { printf "%+.1f", a - b }')
      else
        difference=-
      fi
      printf "%-7s %-6s %10s %10s %14s\n" $corner $check "${views:--}" "${flat:--}" "$difference"
    done
  done
  echo
  for corner in SS FF; do
    echo "unannotated drivers at $corner:" \
      "views ${figure[views,$corner,unannotated]:--} (${figure[views,$corner,outside]:--} outside the classes)," \
      "flat ${figure[flat,$corner,unannotated]:--} (${figure[flat,$corner,outside]:--} outside the classes)"
  done
  echo
  echo "Liberty views, one registered output each"
  grep -vE "^(FAIL|views_check)" "$logs/views.log" 2>/dev/null
} > "$table"
cat "$table"

# ----------------------------------------------------------------------------
# Clock tree path arcs
# ----------------------------------------------------------------------------

# The views' arcs against the tap report and the read-back's flat timing of
# the same corner (arcs_check.py, which states what it compares)
run arcs "^arcs_check: passed" python3 flow/handoff/arcs_check.py "$dir" "$logs"
{
  echo
  grep -v "^arcs_check" "$logs/arcs.log"
} | tee -a "$table"

# Bad inputs: copies of the views in which one view carries another
# corner's arcs must fail on each comparison named, with a figure. A FAIL
# for a missing input does not count.
arcs_bad() {
  local name=$1 level=$2 corner=$3 source=$4
  shift 4
  local log=$logs/arcs_bad_$name.log
  if ! python3 flow/handoff/arcs_check.py swap "$dir" "$logs/arcs_bad_$name" $level $corner $source > "$log" 2>&1; then
    fail arcs_bad "could not write the bad views of $name, see $log"
    return
  fi
  if python3 flow/handoff/arcs_check.py "$logs/arcs_bad_$name" "$logs" >> "$log" 2>&1; then
    fail arcs_bad "$name passed the check, see $log"
    return
  fi
  if grep -qE "^FAIL +[^ ]+ +no " "$log"; then
    fail arcs_bad "$name missed an input, see $log"
  fi
  local name_check
  for name_check in "$@"; do
    if grep -qE "^FAIL +$name_check +[-+]?[0-9]" "$log"; then
      echo "PASS bad input $name rejected by $name_check"
    else
      fail arcs_bad "$name not rejected by $name_check, see $log"
    fi
  done
}
arcs_bad top_FF_with_SS vlsu FF SS \
  vlsu.FF.tap.max_rise vlsu.FF.tap.min_rise vlsu.FF.flat.max_rise vlsu.FF.flat.min_fall vlsu.corners.max_rise
arcs_bad slice_SS_with_FF vlsu_slice SS FF \
  vlsu_slice.SS.tap.mean_insertion vlsu_slice.SS.flat.u_slice2.max_rise vlsu_slice.SS.flat.u_slice0.min_fall \
  vlsu_slice.corners.min_rise
arcs_bad center_TT_with_FF vlsu_center TT FF \
  vlsu_center.corners.max_rise vlsu_center.corners.min_rise

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if [ ${#failed[@]} -gt 0 ]; then
  echo "handoff-check: FAILED (${#failed[@]}): ${failed[*]}"
  exit 1
fi
echo "handoff-check: passed"
