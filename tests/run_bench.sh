#!/usr/bin/env bash
# ============================================================================
# run_bench.sh : top-level testbench at a chosen replay depth
# ============================================================================
# usage: tests/run_bench.sh DEPTH OUTDIR [PLUSARG...]
# Without plusargs every standard run is made.
set -euo pipefail

if [ $# -lt 2 ]; then
  echo "usage: $0 DEPTH OUTDIR [PLUSARG...]" >&2
  exit 2
fi
depth=$1
outdir=$2
shift 2

if [ "$depth" -lt 2 ] || [ "$depth" -gt 8 ]; then
  echo "run_bench: replay depth $depth is outside 2 to 8" >&2
  exit 2
fi

cd "$(dirname "$0")/.."
mkdir -p "$outdir"

# Package copy at the chosen depth
sed -E "s/(localparam int REPLAY_DEPTH *= *)[0-9]+;/\1$depth;/" rtl/vlsu_pkg.sv > "$outdir/vlsu_pkg.sv"
if ! grep -Eq "localparam int REPLAY_DEPTH *= *$depth;" "$outdir/vlsu_pkg.sv"; then
  echo "run_bench: REPLAY_DEPTH not found in rtl/vlsu_pkg.sv" >&2
  exit 1
fi

# Build
sources=("$outdir/vlsu_pkg.sv")
for file in rtl/*.sv; do
  if [ "$file" != rtl/vlsu_pkg.sv ]; then
    sources+=("$file")
  fi
done
sources+=(tb/models/*.sv model/vlsu_model.sv tb/vlsu_tb.sv)

# The build is skipped when no source has changed since the last one
stamp=$(cat "${sources[@]}" | md5sum | cut -d' ' -f1)
if [ ! -x "$outdir/obj/vlsu_tb" ] || [ "$(cat "$outdir/sources.md5" 2>/dev/null)" != "$stamp" ]; then
  rm -f "$outdir/sources.md5"
  verilator --binary --timing -j 3 -Wno-fatal --top-module vlsu_tb \
    -Mdir "$outdir/obj" -o vlsu_tb "${sources[@]}" > "$outdir/build.log" 2>&1 || {
    grep -E "%Error" "$outdir/build.log" | head -20 >&2
    echo "run_bench: build failed, see $outdir/build.log" >&2
    exit 1
  }
  echo "$stamp" > "$outdir/sources.md5"
fi

# Runs
if [ $# -gt 0 ]; then
  runs=("$*")
else
  runs=(
    "+test=workload"
    "+test=onebank"
    "+test=conflict +seed=1"
    "+test=conflict +seed=2"
    "+test=loops"
    "+test=config"
    "+test=fault"
    "+test=replay"
    "+test=reset +verilator+rand+reset+2 +verilator+seed+5"
    "+test=mixed +seed=3"
    "+test=mixed +seed=4 +verilator+rand+reset+2 +verilator+seed+9"
    "+test=start +seed=7 +verilator+rand+reset+2 +verilator+seed+7"
  )
fi

status=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed -E 's/^\+//; s/ \+/,/g; s/[^A-Za-z0-9=,+_.-]/_/g')
  log="$outdir/$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 120 "$outdir/obj/vlsu_tb" $run "+queue_entries=$((12 + depth))" +period_ns=0.943 > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)

  # Verilator's own closing report starts with "- "
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -Eq "BENCH FAIL|%Error|Assertion failed" "$log"; then
    verdict=PASS
  else
    verdict=FAIL
    status=1
  fi
  figures=$(grep -E "^FIGURE" "$log" | awk '{printf " %s=%s", $2, $3}' || true)
  printf "%-4s %-60s %6.2f s%s\n" "$verdict" "$run" "$seconds" "$figures"
  if [ "$verdict" = FAIL ]; then
    grep -E "ERROR|BENCH FAIL|%Error" "$log" | head -3 | sed 's/^/     /'
  fi
done
exit $status
