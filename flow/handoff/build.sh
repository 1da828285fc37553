#!/usr/bin/env bash
# ============================================================================
# build.sh : hand-off views of every level from the routed databases
# ============================================================================
set -uo pipefail

cd "$(dirname "$0")/../.."
out=build/handoff
logs=$out/logs
start=$SECONDS
export PROJECT_ROOT=$PWD
export PLATFORM_DIR=$FLOW_HOME/platforms/asap7
flow=${HANDOFF_FLOW:-build/flow}

results() {
  echo "$flow/$1/results/asap7/$1/base"
}

# A session counts only with its last line, so a Tcl error fails even when
# the tool exits 0.
session() {
  local log=$1
  local done_pattern=$2
  shift 2
  if ! "$@" > "$log" 2>&1 || ! grep -qE "$done_pattern" "$log"; then
    echo "FAIL $(basename "$log" .log), see $log"
    grep -v "STA-1212" "$log" | tail -10
    exit 1
  fi
  echo "$(basename "$log" .log): $(grep -E "$done_pattern" "$log" | tail -1)"
}

# views LEVEL view CORNER, or views LEVEL sdc MODE
views() {
  local corner=SS
  local mode=func
  local last=lib
  if [ "$2" = sdc ]; then mode=$3; last=sdc; else corner=$3; fi
  if [ "$3" = SS ]; then last=v; fi
  session "$logs/$1_$3.log" "^Wrote .*\.$last$" env HANDOFF_LEVEL="$1" HANDOFF_STEP="$2" \
    HANDOFF_CORNER=$corner HANDOFF_MODE=$mode HANDOFF_DB="$(results "$1")/6_final.odb" \
    HANDOFF_SPEF="build/signoff/$1/parasitics/$corner.spef" HANDOFF_OUT="$out/$1" HANDOFF_ROOT="$out" \
    openroad -exit -no_init -no_splash -threads 4 flow/handoff/views.tcl
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

python3 flow/handoff/sources.py "$flow" build/signoff vlsu_slice vlsu_center vlsu || exit 1
rm -rf "$out"
mkdir -p "$logs"

# ----------------------------------------------------------------------------
# Views, partitions first
# ----------------------------------------------------------------------------

for level in vlsu_slice vlsu_center vlsu; do
  mkdir -p "$out/$level"
  for corner in SS TT FF; do
    views $level view $corner
  done
  for mode in func shift; do
    views $level sdc $mode
  done

  cp "$(results $level)/6_final.gds" "$out/$level/$level.gds" || exit 1
  for corner in SS TT FF; do
    cp "build/signoff/$level/parasitics/$corner.spef" "$out/$level/${level}_$corner.spef" || exit 1
  done
done

# ----------------------------------------------------------------------------
# Clock tree scripts and tap arrivals
# ----------------------------------------------------------------------------

# The clock scripts and the tap report script come from the commit, so that
# edits in the working tree that built no database stay out. Both clock
# scripts keep their path under FLOW_DIR/vlsu, where htree.tcl finds
# clock_balance.tcl.
tree=$out/vlsu/flow/vlsu
mkdir -p "$tree" "$logs/taps"
for script in htree.tcl clock_balance.tcl; do
  git show "HEAD:flow/vlsu/$script" > "$tree/$script" || exit 1
done
git show HEAD:flow/vlsu/tap_report.tcl > "$logs/taps/tap_report.tcl" || exit 1

# The tap report reads the SPEF beside its database, in the flow's form, so
# the top is extracted again with the platform's rules, as the flow does.
ln -sf "$(realpath "$(results vlsu)/6_final.odb")" "$logs/taps/vlsu.odb"
session "$logs/taps_extract.log" "^Wrote " env EXTRACT_DB="$logs/taps/vlsu.odb" \
  EXTRACT_SPEF="$logs/taps/vlsu.spef" \
  openroad -exit -no_init -no_splash -threads 4 flow/handoff/extract.tcl
for corner in slow typical fast; do
  session "$logs/taps_$corner.log" "^spread of the five partition taps" env TAP_CORNER=$corner \
    TAP_DB="$logs/taps/vlsu.odb" TAP_REPORT="$logs/taps/$corner.rpt" \
    BLOCK_DIR="$flow/blocks" FLOW_DIR="$out/vlsu/flow" \
    openroad -exit -no_init -no_splash -threads 4 "$logs/taps/tap_report.tcl"
done
{
  echo "# Tap arrivals of vlsu: written by flow/vlsu/tap_report.tcl, one session a corner"
  cat "$logs"/taps/{slow,typical,fast}.rpt
} > "$out/vlsu/vlsu_taps.rpt"

# ----------------------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------------------

HANDOFF_FLOW=$flow python3 flow/handoff/manifest.py "$out" $((SECONDS - start)) || exit 1
echo "make handoff: views written in $((SECONDS - start)) s, see $out/MANIFEST.txt"
