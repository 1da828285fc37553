#!/usr/bin/env bash
# ============================================================================
# start_check.sh : rebuilt release 1.0.1 against the R6 hashes
# ============================================================================
# usage: eco/start_check.sh [FLOW_DIR [LEVEL...]]   (default build/flow, every level)
set -uo pipefail

cd "$(dirname "$0")/.."
flow_dir=${1:-build/flow}
shift $(( $# > 0 ? 1 : 0 ))
levels=("$@")
list=eco/release_1.0.1.sha1

# GDS files are left out because the stream-out writes the date into them.
checked=0
failed=0
while read -r hash path; do
  case "$hash" in ''|'#'*) continue ;; esac
  if [ ${#levels[@]} -gt 0 ] && [[ ! " ${levels[*]} " =~ " ${path%%/*} " ]]; then
    continue
  fi
  checked=$((checked + 1))
  if [ ! -f "$flow_dir/$path" ]; then
    echo "FAIL start: $path is missing"
    failed=$((failed + 1))
    continue
  fi
  actual=$(sha1sum "$flow_dir/$path" | cut -d ' ' -f 1)
  if [ "$actual" = "$hash" ]; then
    echo "PASS start: $path ${hash:0:8}"
  else
    echo "FAIL start: $path is ${actual:0:8}, release 1.0.1 has ${hash:0:8}"
    failed=$((failed + 1))
  fi
done < "$list"

expected=$(( ${#levels[@]} > 0 ? 3 * ${#levels[@]} : 9 ))
if [ "$checked" -ne "$expected" ]; then
  echo "FAIL start: $list holds $checked hashes for ${levels[*]:-every level}, not $expected"
  exit 1
fi
if [ "$failed" -ne 0 ]; then
  echo "FAIL start: $failed of $checked files differ from release 1.0.1; the ECO stops here"
  exit 1
fi
echo "PASS start: all $checked files equal release 1.0.1 (R6)"
