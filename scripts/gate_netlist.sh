#!/usr/bin/env bash
# ============================================================================
# gate_netlist.sh : routed netlist and cell models for simulation
# ============================================================================
# usage: scripts/gate_netlist.sh [MODULE]
set -euo pipefail

cd "$(dirname "$0")/.."
module=${1:-}
build=build/dft

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# Yosys leaves out the clock gate, whose model comes from tb/models. The
# scan flush and the four-state check run side by side in make signoff, so
# the models are built under a lock by whichever comes first.
cells=$build/cells/cells.v
mkdir -p "$build/cells"
exec 9> "$build/cells.lock"
flock 9
if [ ! -s "$cells" ]; then
  nldm=$FLOW_HOME/platforms/asap7/lib/NLDM
  for vt in LVT RVT SLVT; do
    for group in AO OA SIMPLE INVBUF; do
      for file in "$nldm"/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz; do
        zcat "$file" > "$build/cells/$(basename "$file" .gz)"
      done
    done
    cp "$nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib" "$build/cells/"
  done
  yosys -q -l "$build/cells/yosys.log" \
    -p "read_liberty -ignore_miss_func $build/cells/*.lib; write_verilog -noattr $cells.tmp"
  mv "$cells.tmp" "$cells"
fi
flock -u 9

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

if [ -z "$module" ]; then
  exit 0
fi

# The routed database, so that the tree's and the ECO stages' cells are
# simulated too
database=build/flow/$module/results/asap7/$module/base/6_final.odb
if [ ! -f "$database" ]; then
  echo "FAIL $module: no routed database $database"
  exit 1
fi

mkdir -p "$build/netlist"
netlist=$build/netlist/$module.v
if [ ! -s "$netlist" ] || [ "$database" -nt "$netlist" ]; then
  cat > "$build/netlist/$module.tcl" <<TCL
read_db $database
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $netlist.tmp
TCL
  openroad -no_init -exit "$build/netlist/$module.tcl" > "$build/netlist/$module.log" 2>&1 \
    || { echo "FAIL $module: write_verilog, see $build/netlist/$module.log"; exit 1; }
  mv "$netlist.tmp" "$netlist"
fi
