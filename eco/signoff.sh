#!/usr/bin/env bash
# ============================================================================
# signoff.sh : release 1.1 rebuilt from release 1.0.1 and signed off
# ============================================================================
# usage: eco/signoff.sh
# SIGNOFF_RUN names the run in each level's stamp.
set -uo pipefail

cd "$(dirname "$0")/.."
# Absolute, since a step may run in another folder (the release tree)
logs=$PWD/build/signoff-logs
mkdir -p "$logs"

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
  return "$status"
}

# A step is named before it starts, so that a branch stopped early still
# counts it as failed
named() {
  steps+=("$@")
}

passed() {
  [ "$(cat "$logs/$1.status" 2>/dev/null)" = 0 ]
}

verdict_of() {
  grep -h "^SIGNOFF" "$logs/$1.log" 2>/dev/null | tail -1 | sed 's/^/   /'
}

pending_for() {
  grep -hE "^$1:" signoff/pending 2>/dev/null
}

# ----------------------------------------------------------------------------
# Release 1.0.1, rebuilt by the frozen flow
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

# The top's rebuild is the longest step. The slice ECO and its sign-off,
# and the center's sign-off, run beside it.
top_branch() {
  step top-abstract make -f flow/vlsu/top.mk top-abstract &&
    step top-gds make -f flow/vlsu/top.mk top-gds
}

# The slice ECO's release run needs nothing from the top, so it runs here;
# release 1.1 is declared only if every other step passes too.
slice_branch() {
  step eco-slice make eco-slice &&
    step eco-slice-views make eco-slice-views &&
    step signoff-vlsu_slice_eco signoff run signoff/vlsu_slice_eco.toml --out build/signoff/vlsu_slice_eco
  verdict_of signoff-vlsu_slice_eco
  if passed signoff-vlsu_slice_eco && [ -z "$(pending_for vlsu_slice_eco)" ]; then
    step release-vlsu_slice_eco signoff run signoff/vlsu_slice_eco.toml --release \
      --out build/signoff-release/vlsu_slice_eco
    verdict_of release-vlsu_slice_eco
  fi
}

center_branch() {
  step signoff-vlsu_center signoff run signoff/vlsu_center.toml --out build/signoff/vlsu_center
  verdict_of signoff-vlsu_center
}

# Power at the slow corner of release 1.1, in its own tree. The body is a
# subshell, so that its change of folder ends with it.
power_slow() (
  cd build/eco/release || exit 1
  for level in vlsu_slice vlsu_center; do
    signoff run "signoff/${level}_ss.toml" --only power --out "build/power/${level}_ss" || exit 1
  done
  python3 scripts/power_macros.py &&
    signoff run signoff/vlsu_ss.toml --only power --out build/power/vlsu_ss
)

in_tree() {
  (cd build/eco/release && "$@")
}

# The hand-off of release 1.1 in its tree. The slice ECO run read its
# database as build/eco/flow/.../eco/6_final.odb, and under the slice's own
# path it names release 1.0.1's database, its frozen start. The source
# check must refuse that pairing, then take the ECO's path
# (eco/handoff.patch on the tree's copy of flow/).
ECO_SLICE_DB=build/eco/flow/vlsu_slice/results/asap7/vlsu_slice/eco/6_final.odb
handoff() (
  # The manifest names the checkout's commit and state, wherever build/ is
  export GIT_DIR=$PWD/.git GIT_WORK_TREE=$PWD
  cd "${1:-build/eco/release}" || exit 1
  if python3 flow/handoff/sources.py build/flow build/signoff vlsu_slice; then
    echo "handoff: the source check took the slice ECO run as a run on release 1.0.1's slice"
    exit 1
  fi
  echo "handoff: the source check refused the slice ECO run under release 1.0.1's path, as it must"
  HANDOFF_SIGNOFF_DB="vlsu_slice=$ECO_SLICE_DB" make handoff
)

named kit partitions top-abstract top-gds eco-slice eco-slice-views signoff-vlsu_slice_eco \
  release-vlsu_slice_eco signoff-vlsu_center eco-start eco-top eco-release-tree signoff-vlsu_eco \
  power-slow scan-flush xcheck own-checks handoff release-vlsu_eco

# The kit, flow scripts and tools against eco/kit.sha1 (design review,
# ECO-12). A difference fails the verdict but does not stop the rebuild, so
# that the start check still shows whether the layouts came out the same.
step kit make kit-check

if step partitions partitions; then
  top_branch &
  top=$!
  slice_branch &
  slice=$!
  center_branch &
  center=$!
  wait $top $slice $center

  # The ECO goes on only from release 1.0.1's exact layouts. The top's
  # sign-off and the checks on the release tree run side by side, then the
  # top's release run beside the flat timing and the hand-off.
  if passed top-gds && passed signoff-vlsu_slice_eco && passed signoff-vlsu_center &&
     step eco-start make eco-start && step eco-top make eco-top-gds eco-gds-check &&
     step eco-release-tree eco/release_tree.sh; then
    step signoff-vlsu_eco signoff run signoff/vlsu_eco.toml --out build/signoff/vlsu_eco &
    step power-slow power_slow &
    step scan-flush in_tree scripts/scan_flush.sh full &
    step xcheck in_tree scripts/xcheck.sh &
    wait
    verdict_of signoff-vlsu_eco
    if passed signoff-vlsu_eco && [ -z "$(pending_for vlsu_eco)" ]; then
      step release-vlsu_eco signoff run signoff/vlsu_eco.toml --release \
        --out build/signoff-release/vlsu_eco &
    fi
    step own-checks in_tree scripts/own_checks.sh && step handoff handoff
    wait
    verdict_of release-vlsu_eco
  fi
fi

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

# Release 1.0.1's own release runs are left out: its layouts are proven
# equal to R6's by the start check, and R6 passed them. Release 1.1 is
# declared only when every step and both release runs passed.
failed=()
for name in "${steps[@]}"; do
  passed "$name" || failed+=("$name")
done
if [ ${#failed[@]} -ne 0 ]; then
  echo "make signoff: failed or not run: ${failed[*]}"
  exit 1
fi
echo "make signoff: every step passed"
