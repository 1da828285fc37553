#!/usr/bin/env bash
# ============================================================================
# ci.sh : checks run on every landing
# ============================================================================
set -uo pipefail

cd "$(dirname "$0")/.."
log_dir=build/ci
mkdir -p "$log_dir"

# A step leaves its exit status and time beside its log, so that steps run
# in parallel groups are counted like the others.
step() {
  local name=$1
  shift
  local start=$SECONDS
  rm -f "$log_dir/$name.status"
  "$@" > "$log_dir/$name.log" 2>&1
  local status=$?
  echo "$status $((SECONDS - start))" > "$log_dir/$name.status"
  return $status
}

# Tools
for tool in verilator yosys openroad sta signoff python3; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL  tools: $tool is not installed"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

# Function sign-off per level
function_group() {
  local level
  for level in vlsu_slice vlsu_center vlsu; do
    step "function-$level" signoff run "signoff/$level.toml" \
      --only lock,design,bench,coverage,mutants --out "$log_dir/signoff-$level"
  done
}

# Release 1.1: the same function sign-off on the patched copy, and the
# slice unit bench of that copy
eco_group() {
  step eco-copy make eco-copy || return
  local level
  for level in vlsu_slice_eco vlsu_eco; do
    step "function-$level" signoff run "signoff/$level.toml" \
      --only lock,design,bench,coverage,mutants --out "$log_dir/signoff-$level"
  done
  step eco-unit build/eco/src/tests/unit/run_slice.sh
}

# Own simulations
simulation_group() {
  step lint make lint
  step unit make unit
  step depth make depth
  step center-shell make center-shell
  step kit-check-bad make kit-check-bad
  step kit-check-unread make kit-check-unread
  step margin-paths-check make margin-paths-check
}

# Flow, early sign-off, floorplan check
slice_group() {
  step flow-slice make ci-flow
  step early-vlsu_slice make early-vlsu_slice
  step floorplan make check-floorplan
}

# The top's early run needs both partitions placed, so it follows them
flow_group() {
  slice_group &
  local slice=$!
  step early-vlsu_center make early-vlsu_center
  wait $slice
  step early-vlsu make early-vlsu
}

steps=(function-vlsu_slice function-vlsu_center function-vlsu
  eco-copy function-vlsu_slice_eco function-vlsu_eco eco-unit
  lint unit depth center-shell kit-check-bad kit-check-unread margin-paths-check
  flow-slice early-vlsu_slice floorplan early-vlsu_center early-vlsu)

start=$SECONDS
function_group &
groups=($!)
simulation_group &
groups+=($!)
eco_group &
groups+=($!)
flow_group &
groups+=($!)
wait "${groups[@]}"

# Verdict, with a step that left no status counted as failed
passed=0
failed=0
failures=()
for name in "${steps[@]}"; do
  status_file=$log_dir/$name.status
  if [ -f "$status_file" ] && read -r status took < "$status_file" && [ "$status" = 0 ]; then
    passed=$((passed + 1))
    echo "PASS  $name ($took s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name, last lines of $log_dir/$name.log:"
    tail -25 "$log_dir/$name.log" 2>/dev/null | sed 's/^/      /'
  fi
done

echo
echo "wall time $((SECONDS - start)) s"
if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
