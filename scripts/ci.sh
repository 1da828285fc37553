#!/usr/bin/env bash
# ============================================================================
# ci.sh : checks run on every landing
# ============================================================================
set -uo pipefail

cd "$(dirname "$0")/.."
log_dir=build/ci
mkdir -p "$log_dir"

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name ($((SECONDS - start)) s), last lines of $log_dir/$name.log:"
    tail -25 "$log_dir/$name.log" | sed 's/^/      /'
  fi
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
for level in vlsu_slice vlsu_center vlsu; do
  step "function-$level" signoff run "signoff/$level.toml" \
    --only lock,design,bench,coverage,mutants --out "$log_dir/signoff-$level"
done

# Own simulations
step lint make lint
step unit make unit
step depth make depth
step center-shell make center-shell

# Flow, early sign-off, floorplan check
step flow-slice make ci-flow
for level in vlsu_slice vlsu_center vlsu; do
  step "early-$level" make "early-$level"
done
step floorplan make check-floorplan

echo
if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
