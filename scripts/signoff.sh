#!/usr/bin/env bash
# ============================================================================
# signoff.sh : every level to GDS, sign-off, own checks, views and release
# ============================================================================
# usage: scripts/signoff.sh [build | checks | handoff | release | all]
# SIGNOFF_RUN names the run in each level's stamp, which the hand-off
# manifest reads (default: unnamed).
set -uo pipefail

cd "$(dirname "$0")/.."
what=${1:-all}
logs=build/signoff-logs
mkdir -p "$logs"

# A step writes its exit status beside its log, so that steps run side by
# side are judged like the others.
steps=()
step() {
  local name=$1
  shift
  local start=$SECONDS
  rm -f "$logs/$name.status"
  "$@" > "$logs/$name.log" 2>&1
  local status=$?
  echo "$status" > "$logs/$name.status"
  if [ "$status" -eq 0 ]; then
    echo "== $name: passed in $((SECONDS - start)) s"
  else
    echo "== $name: FAILED in $((SECONDS - start)) s, see $logs/$name.log"
    tail -5 "$logs/$name.log" | sed 's/^/   /'
  fi
}

# Names the steps first, then runs them together
together() {
  local pids=()
  local entry
  for entry in "$@"; do
    steps+=("${entry%% *}")
    # shellcheck disable=SC2086
    step $entry &
    pids+=($!)
  done
  wait "${pids[@]}"
}

sequence() {
  steps+=("$1")
  step "$@"
}

verdict_of() {
  grep -h "^SIGNOFF" "$logs/$1.log" 2>/dev/null | tail -1 | sed 's/^/   /'
}

signoff_level() {
  signoff run "signoff/$1.toml" --out "build/signoff/$1"
}

# The release runs keep their own folders, so the top's levels check and the
# hand-off read the sign-off runs above
release_level() {
  signoff run "signoff/$1.toml" --release --out "build/signoff-release/$1"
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

if [ "$what" = build ] || [ "$what" = all ]; then
  sequence partitions partitions
  sequence top-abstract make -f flow/vlsu/top.mk top-abstract
  sequence top-gds make -f flow/vlsu/top.mk top-gds
  sequence pictures make -f flow/vlsu/top.mk slice-picture center-picture top-picture
fi

# ----------------------------------------------------------------------------
# Sign-off and own checks
# ----------------------------------------------------------------------------

# Power at the slow corner, the top counting the partitions' own
power_slow() {
  local level
  for level in vlsu_slice vlsu_center; do
    signoff run "signoff/${level}_ss.toml" --only power --out "build/power/${level}_ss" || return 1
  done
  python3 scripts/power_macros.py &&
    signoff run signoff/vlsu_ss.toml --only power --out build/power/vlsu_ss
}

if [ "$what" = checks ] || [ "$what" = all ]; then
  # The top's levels check reads the partitions' runs, so they come first
  together "signoff-vlsu_slice signoff_level vlsu_slice" "signoff-vlsu_center signoff_level vlsu_center"
  verdict_of signoff-vlsu_slice
  verdict_of signoff-vlsu_center
  together "signoff-vlsu signoff_level vlsu" "power-slow power_slow" \
    "scan-flush scripts/scan_flush.sh full" "xcheck scripts/xcheck.sh"
  verdict_of signoff-vlsu
  sequence own-checks scripts/own_checks.sh
fi

# ----------------------------------------------------------------------------
# Hand-off views, from the databases and extraction just signed off
# ----------------------------------------------------------------------------

if [ "$what" = handoff ] || [ "$what" = all ]; then
  sequence handoff make handoff
fi

# ----------------------------------------------------------------------------
# Release, only with every step above passed and nothing pending
# ----------------------------------------------------------------------------

failed_steps() {
  local name
  for name in "${steps[@]}"; do
    if [ "$(cat "$logs/$name.status" 2>/dev/null)" != 0 ]; then
      echo "$name"
    fi
  done
}

# A level with a row in signoff/pending is not released
pending_for() {
  grep -hE "^$1:" signoff/pending 2>/dev/null
}

release_or_hold() {
  local level=$1
  if [ -n "$(pending_for "$level")" ]; then
    echo "== release-$level: not run, signoff/pending lists:"
    pending_for "$level" | sed 's/^/   /'
    echo 1 > "$logs/release-$level.status"
    return
  fi
  step "release-$level" release_level "$level"
  verdict_of "release-$level"
}

if [ "$what" = release ] || [ "$what" = all ]; then
  blocked=$(failed_steps)
  steps+=(release-vlsu_slice release-vlsu_center release-vlsu)
  if [ -n "$blocked" ]; then
    echo "== release: not run, failed before it: $(echo $blocked)"
    for level in vlsu_slice vlsu_center vlsu; do
      echo 1 > "$logs/release-$level.status"
    done
  else
    release_or_hold vlsu_slice &
    first=$!
    release_or_hold vlsu_center &
    second=$!
    release_or_hold vlsu &
    third=$!
    wait $first $second $third
  fi
fi

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

blocked=$(failed_steps)
if [ -n "$blocked" ]; then
  echo "make signoff: failed: $(echo $blocked)"
  exit 1
fi
echo "make signoff: every step passed"
