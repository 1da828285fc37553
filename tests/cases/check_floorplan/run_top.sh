#!/usr/bin/env bash
# ============================================================================
# run_top.sh : check_floorplan must reject a stray port register
# ============================================================================
# usage: tests/cases/check_floorplan/run_top.sh PLACED_ODB LOG
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
placed=$1
log=$2
work=$(dirname "$log")/check_floorplan_bad
mkdir -p "$work"

# A copy of the placed top with the first channel register moved 100 um
# south, into the top region
cat > "$work/move.tcl" <<TCL
read_db $placed
set block [ord::get_db_block]
foreach inst [\$block getInsts] {
  if {[string match u_channel/spine_base* [\$inst getName]]} {
    lassign [\$inst getLocation] x y
    \$inst setLocation \$x [expr {\$y - [ord::microns_to_dbu 100]}]
    puts "moved [\$inst getName]"
    break
  }
}
write_db $work/bad.odb
TCL
openroad -exit -no_init -no_splash "$work/move.tcl" > "$work/move.log" 2>&1 || { cat "$work/move.log"; exit 1; }
moved=$(sed -n 's/^moved //p' "$work/move.log")
if [ -z "$moved" ]; then
  echo "no channel register found to move"
  exit 1
fi

CHECK_LEVEL=vlsu CHECK_DESIGN=$work/bad.odb \
CHECK_CONFIG="$root/flow/common/config.mk $root/flow/vlsu/config.mk" \
  openroad -exit -no_init -no_splash "$root/scripts/check_floorplan.tcl" > "$log" 2>&1
status=$?

if [ "$status" -eq 0 ]; then
  echo "check_floorplan passed a stray port register"
  exit 1
fi
if ! grep -qF "FAIL port register $moved is" "$log"; then
  echo "not reported: port register $moved"
  exit 1
fi
echo "check_floorplan rejected the stray port register $moved (exit $status)"
