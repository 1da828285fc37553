#!/usr/bin/env bash
# ============================================================================
# run.sh : tree report must stop on an unrouted trunk
# ============================================================================
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${1:-$root/build/flow/vlsu/taps_bad}
source_db=${TAP_SOURCE_DB:-$root/build/flow/vlsu/results/asap7/vlsu/base/6_final.odb}
source_db=$(cd "$(dirname "$source_db")" && pwd)/$(basename "$source_db")
mkdir -p "$out"

# Bad database, with the routed parasitics beside it
TAP_SOURCE_DB=$source_db TAP_BAD_DB=$out/6_final.odb \
  openroad -exit -no_init -no_splash "$here/unrouted_trunk.tcl" > "$out/unrouted_trunk.log" 2>&1
if [ ! -f "$out/6_final.odb" ]; then
  echo "no bad database, see $out/unrouted_trunk.log"
  exit 1
fi
ln -sf "${source_db%.odb}.spef" "$out/6_final.spef"

TAP_CORNER=slow TAP_DB=$out/6_final.odb TAP_REPORT=$out/slow.rpt \
BLOCK_DIR=$root/build/flow/blocks PROJECT_ROOT=$root FLOW_DIR=$root/flow \
PLATFORM_DIR=$FLOW_HOME/platforms/asap7 \
  openroad -exit -no_init -no_splash -threads 4 "$root/flow/vlsu/tap_report.tcl" > "$out/slow.log" 2>&1
status=$?

if [ "$status" -eq 0 ]; then
  echo "tap report passed an unrouted trunk, see $out/slow.log"
  exit 1
fi
if ! grep -q "^FAIL segment htree_south_net has no routed wire" "$out/slow.log"; then
  echo "tap report failed for another reason, see $out/slow.log"
  exit 1
fi
echo "tap report rejected the unrouted trunk (exit $status)"
