#!/usr/bin/env bash
# ============================================================================
# signoff.sh : every level to GDS, then sign-off and own checks
# ============================================================================
# usage: scripts/signoff.sh [build | checks | all]
set -uo pipefail

cd "$(dirname "$0")/.."
what=${1:-all}
logs=build/signoff-logs
mkdir -p "$logs"

failed=()
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "== $name"
  if "$@" > "$logs/$name.log" 2>&1; then
    echo "   passed in $((SECONDS - start)) s"
  else
    echo "   FAILED in $((SECONDS - start)) s, see $logs/$name.log"
    tail -5 "$logs/$name.log" | sed 's/^/   /'
    failed+=("$name")
  fi
}

# ----------------------------------------------------------------------------
# Layouts
# ----------------------------------------------------------------------------

partitions() {
  make -f flow/flow.mk slice-gds > "$logs/slice-gds.log" 2>&1 &
  local slice=$!
  make -f flow/flow.mk center-gds > "$logs/center-gds.log" 2>&1 &
  local center=$!
  wait $slice
  local slice_status=$?
  wait $center
  local center_status=$?
  [ $slice_status -eq 0 ] && [ $center_status -eq 0 ]
}

if [ "$what" != checks ]; then
  step partitions partitions
  step top-abstract make -f flow/vlsu/top.mk top-abstract
  step top-gds make -f flow/vlsu/top.mk top-gds
  step pictures make -f flow/vlsu/top.mk slice-picture center-picture top-picture
fi

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

if [ "$what" != build ]; then
  for level in vlsu_slice vlsu_center vlsu; do
    step "signoff-$level" signoff run "signoff/$level.toml" --out "build/signoff/$level"
    grep -h "^SIGNOFF" "$logs/signoff-$level.log" | tail -1 | sed 's/^/   /'
  done

  # Power at the slow corner, the top counting the partitions' own
  power_slow() {
    for level in vlsu_slice vlsu_center; do
      signoff run "signoff/${level}_ss.toml" --only power --out "build/power/${level}_ss" || return 1
    done
    python3 scripts/power_macros.py &&
      signoff run signoff/vlsu_ss.toml --only power --out build/power/vlsu_ss
  }
  step power-slow power_slow

  step scan-flush scripts/scan_flush.sh full
  step xcheck scripts/xcheck.sh
  step own-checks scripts/own_checks.sh
fi

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if [ ${#failed[@]} -gt 0 ]; then
  echo "make signoff: ${#failed[@]} failed: ${failed[*]}"
  exit 1
fi
echo "make signoff: every step passed"
