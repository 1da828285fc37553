#!/usr/bin/env bash
# ============================================================================
# mutant_proofs.sh : proofs that reset and routing mutants change no port
# ============================================================================
# usage: tests/equivalence/mutant_proofs.sh [OUTDIR [CASE...]]
set -euo pipefail

cd "$(dirname "$0")/../.."
root=$PWD
outdir=${1:-build/equivalence/mutants}
shift || true
jobs=${JOBS:-4}
mkdir -p "$outdir"
outdir=$(cd "$outdir" && pwd)

# ============================================================================
# Cases
# ============================================================================

# name | proof | task | expected | file | sed expression on the mutant copy
# A case expected to FAIL is a bad input: the proof must find its difference.
# A task of - runs the proof's one task, and an edit of - proves the RTL as
# it is. The colouring mutant (bit 0 of entry 3 of window 3 inverted at one
# compare) is proven in two steps: no window holds the two lanes of one input
# switch (colour_perm), and with that rule the mutant changes no setting
# (colour_window).
cases=$(cat <<'EOF'
center_reset1_all|center_mutant|proof|PASS|vlsu_center.sv|s/if (!reset_n\[1\]) begin/if (1'b0) begin/
center_reset1_launch|center_mutant|proof|PASS|vlsu_center.sv|s/launch_delay\[3:2\] *<= '0;/launch_delay[3:2] <= launch_delay[2:1];/
center_reset1_last|center_mutant|proof|PASS|vlsu_center.sv|s/last_delay\[3:2\] *<= '0;/last_delay[3:2] <= last_delay[2:1];/
center_reset1_load|center_mutant|proof|PASS|vlsu_center.sv|s/load_delay\[3:2\] *<= '0;/load_delay[3:2] <= load_delay[2:1];/
center_middle_delay|center_mutant|proof|PASS|vlsu_center.sv|s/if (!reset_n\[5\]) begin/if (1'b0) begin/
center_bank_swap|center_mutant|induct|PASS|vlsu_route_level16.sv|s/bank_swap <= '0;/bank_swap <= out_swap;/
center_lane_swap|center_mutant|induct|PASS|vlsu_route_level16.sv|s/lane_swap <= '0;/lane_swap <= colour;/
center_destination|center_mutant|proof|PASS|vlsu_route_level16.sv|s/upper_destination <= upper_destination_next;/upper_destination <= upper_destination_next ^ 24'h000010;/
center_reset1_short|center_mutant|short|FAIL|vlsu_center.sv|s/if (!reset_n\[1\]) begin/if (1'b0) begin/
center_reset2|center_mutant|proof|FAIL|vlsu_center.sv|s/if (!reset_n\[2\])/if (1'b0)/g
center_bank_swap_busy|center_mutant|busy|FAIL|vlsu_route_level16.sv|s/bank_swap <= '0;/bank_swap <= out_swap;/
colour_window_k0|colour_window|-|PASS|vlsu_route_level16.sv|s/if (j != k \&\& window\[t\]\[j\] < window\[t\]\[k\])/if (j != k \&\& ((t == 3 \&\& j == 3 \&\& k == 0) ? window[t][j] ^ 4'd1 : window[t][j]) < window[t][k])/
colour_window_k1|colour_window|-|PASS|vlsu_route_level16.sv|s/if (j != k \&\& window\[t\]\[j\] < window\[t\]\[k\])/if (j != k \&\& ((t == 3 \&\& j == 3 \&\& k == 1) ? window[t][j] ^ 4'd1 : window[t][j]) < window[t][k])/
colour_window_k2|colour_window|-|PASS|vlsu_route_level16.sv|s/if (j != k \&\& window\[t\]\[j\] < window\[t\]\[k\])/if (j != k \&\& ((t == 3 \&\& j == 3 \&\& k == 2) ? window[t][j] ^ 4'd1 : window[t][j]) < window[t][k])/
colour_window_k4|colour_window|-|PASS|vlsu_route_level16.sv|s/if (j != k \&\& window\[t\]\[j\] < window\[t\]\[k\])/if (j != k \&\& ((t == 3 \&\& j == 3 \&\& k == 4) ? window[t][j] ^ 4'd1 : window[t][j]) < window[t][k])/
colour_window_k5|colour_window|-|PASS|vlsu_route_level16.sv|s/if (j != k \&\& window\[t\]\[j\] < window\[t\]\[k\])/if (j != k \&\& ((t == 3 \&\& j == 3 \&\& k == 5) ? window[t][j] ^ 4'd1 : window[t][j]) < window[t][k])/
colour_window_bit1|colour_window|-|FAIL|vlsu_route_level16.sv|s/if (j != k \&\& window\[t\]\[j\] < window\[t\]\[k\])/if (j != k \&\& ((t == 3 \&\& j == 3 \&\& k == 0) ? window[t][j] ^ 4'd2 : window[t][j]) < window[t][k])/
colour_perm_window3|colour_perm|-|PASS|vlsu_route_level16.sv|-
colour_perm_partner|colour_perm|-|FAIL|vlsu_route_level16.sv|s/window\[t\]\[2\] <= step2\[2\*t + 1\] ^ 4'd1;/window[t][2] <= step2[2*t + 1];/
slice_set_delay_all|slice_return|proof|PASS|vlsu_lane_net.sv|/Held straight in reset/,/end else begin/ s/if (!rst_n) begin/if (1'b0) begin/
slice_set_delay_stage0|slice_return|proof|PASS|vlsu_lane_net.sv|s/lane_set_delay\[stage\] <= '0;/lane_set_delay[stage] <= stage == 0 ? route_lane_set : 4'd0;/
slice_set_delay_stage1|slice_return|proof|PASS|vlsu_lane_net.sv|s/lane_set_delay\[stage\] <= '0;/lane_set_delay[stage] <= stage == 1 ? lane_set_delay[0] : 4'd0;/
slice_set_delay_stage2|slice_return|proof|PASS|vlsu_lane_net.sv|s/lane_set_delay\[stage\] <= '0;/lane_set_delay[stage] <= stage == 2 ? lane_set_delay[1] : 4'd0;/
slice_set_delay_stage3|slice_return|proof|PASS|vlsu_lane_net.sv|s/lane_set_delay\[stage\] <= '0;/lane_set_delay[stage] <= stage == 3 ? lane_set_delay[2] : 4'd0;/
slice_set_delay_stage4|slice_return|proof|PASS|vlsu_lane_net.sv|s/lane_set_delay\[stage\] <= '0;/lane_set_delay[stage] <= stage == 4 ? lane_set_delay[3] : 4'd0;/
slice_set_value_stage0|slice_return|proof|PASS|vlsu_lane_net.sv|s/lane_set_delay\[stage\] <= '0;/lane_set_delay[stage] <= stage == 0 ? 4'd1 : 4'd0;/
slice_set_value_stage1|slice_return|proof|PASS|vlsu_lane_net.sv|s/lane_set_delay\[stage\] <= '0;/lane_set_delay[stage] <= stage == 1 ? 4'd1 : 4'd0;/
slice_set_value_stage2|slice_return|proof|PASS|vlsu_lane_net.sv|s/lane_set_delay\[stage\] <= '0;/lane_set_delay[stage] <= stage == 2 ? 4'd1 : 4'd0;/
slice_set_value_stage3|slice_return|proof|PASS|vlsu_lane_net.sv|s/lane_set_delay\[stage\] <= '0;/lane_set_delay[stage] <= stage == 3 ? 4'd1 : 4'd0;/
slice_set_value_stage4|slice_return|proof|PASS|vlsu_lane_net.sv|s/lane_set_delay\[stage\] <= '0;/lane_set_delay[stage] <= stage == 4 ? 4'd1 : 4'd0;/
slice_set_value_early|slice_return|early|FAIL|vlsu_lane_net.sv|s/lane_set_delay\[stage\] <= '0;/lane_set_delay[stage] <= stage == 0 ? 4'd1 : 4'd0;/
slice_collect|slice_return|proof|FAIL|vlsu_collect.sv|s/if (!rst_n || respond) begin/if (respond) begin/
EOF
)

center_files="vlsu_pkg.sv vlsu_switch.sv vlsu_route_complete.sv vlsu_route_level16.sv vlsu_route_level8.sv
              vlsu_route_level4.sv vlsu_middle_net.sv vlsu_center.sv"
slice_files="vlsu_switch.sv vlsu_lane_net.sv vlsu_collect.sv"
level16_files="vlsu_route_level16.sv"

if [ $# -gt 0 ]; then
  selected=$(for name in "$@"; do grep "^$name|" <<< "$cases" || { echo "unknown case $name" >&2; exit 2; }; done)
else
  selected=$cases
fi

# ============================================================================
# One case
# ============================================================================

run_case() {
  local name=$1 proof=$2 task=$3 expected=$4 file=$5 edit=$6
  local dir=$outdir/$name
  local files status

  rm -rf "$dir"
  mkdir -p "$dir/gold" "$dir/mutant"
  case $proof in
    center_mutant) files=$center_files ;;
    slice_return) files=$slice_files ;;
    *) files=$level16_files ;;
  esac
  cp "tests/equivalence/${proof}_miter.sv" "tests/equivalence/$proof.sby" "$dir/"
  for f in $files; do
    cp "rtl/$f" "$dir/gold/"
    cp "rtl/$f" "$dir/mutant/"
  done

  # The edit must change the copy, or the case proves nothing
  if [ "$edit" != - ]; then
    sed -i -e "$edit" "$dir/mutant/$file"
    if diff "$dir/gold/$file" "$dir/mutant/$file" > "$dir/mutant.diff"; then
      echo "FAIL $name: the edit does not match rtl/$file"
      return 1
    fi
  fi

  local run=${proof}_$task
  if [ "$task" = - ]; then
    task=
    run=$proof
  fi
  # shellcheck disable=SC2086
  (cd "$dir" && timeout 1800 sby -f "$proof.sby" $task > sby.log 2>&1) || true
  status=$(cut -d' ' -f1 "$dir/$run/status" 2>/dev/null || true)
  status=${status:-ERROR}
  if [ "$status" = "$expected" ]; then
    echo "PASS $name: $status as expected"
    return 0
  fi
  echo "FAIL $name: $status, expected $expected (see $dir/sby.log)"
  return 1
}

# ============================================================================
# All cases
# ============================================================================

results=$outdir/results.txt
: > "$results"
while IFS='|' read -r name proof task expected file edit; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n || true
  done
  (run_case "$name" "$proof" "$task" "$expected" "$file" "$edit" >> "$results") &
done <<< "$selected"
wait

sort "$results"
passed=$(grep -c '^PASS' "$results" || true)
failed=$(grep -c '^FAIL' "$results" || true)
total=$(grep -c . <<< "$selected")
if [ $((passed + failed)) -ne "$total" ]; then
  echo "mutant_proofs: $((passed + failed)) results for $total cases"
  failed=$((total - passed))
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
