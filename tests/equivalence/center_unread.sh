#!/usr/bin/env bash
# ============================================================================
# center_unread.sh : sequential equivalence of the center without unread bits
# ============================================================================
# usage: tests/equivalence/center_unread.sh [OUTDIR [bad]]
set -uo pipefail

cd "$(dirname "$0")/../.."
outdir=${1:-build/equivalence/center_unread}
mode=${2:-good}
base=${BASE:-40ca8ae650956b251edf61d411ae62d90dea0b2a}
frames=11

files="vlsu_pkg.sv vlsu_switch.sv vlsu_route_complete.sv vlsu_route_level16.sv vlsu_route_level8.sv
       vlsu_route_level4.sv vlsu_middle_net.sv vlsu_center.sv"

rm -rf "$outdir"
mkdir -p "$outdir/before" "$outdir/after"
outdir=$(cd "$outdir" && pwd)

# ============================================================================
# Sources
# ============================================================================

# The center before the change is taken from the commit ahead of it, and the
# center after it from the working tree
for file in $files; do
  git show "$base:rtl/$file" > "$outdir/before/$file" || { echo "FAIL no $file at $base"; exit 1; }
  cp "rtl/$file" "$outdir/after/$file" || { echo "FAIL no rtl/$file"; exit 1; }
done
cp tests/equivalence/center_unread.ys tests/equivalence/center_unread_miter.sv "$outdir/"

# Bad input: route_lane_set[12] inverted
case $mode in
  good) ;;
  bad)
    sed -i 's/assign route_lane_set\[4\*s\] *= lane_swap_q\[2\*s\];/assign route_lane_set[4*s]     = lane_swap_q[2*s] ^ (s == 3);/' \
      "$outdir/after/vlsu_center.sv"
    grep -q "lane_swap_q\[2\*s\] ^ (s == 3);" "$outdir/after/vlsu_center.sv" \
      || { echo "FAIL bad input not made"; exit 1; }
    ;;
  *) echo "usage: $0 [OUTDIR [bad]]" >&2; exit 2 ;;
esac

# ============================================================================
# Proofs
# ============================================================================

# settle: both centers start from any state, and the ports must agree from
#         edge 10 on. The pipeline has no feedback, so an unrolling from any
#         state that reaches edge 10 covers every later edge too.
# zero:   both centers start with every flip-flop at 0, and the ports must
#         agree at edges 0 to 10.
failed=0
for task in settle zero; do
  start=$SECONDS
  dir=$outdir/$task
  mkdir -p "$dir"

  if [ "$task" = settle ]; then
    settle=10
    init=""
  else
    settle=0
    init="zinit -all"
  fi

  (cd "$outdir" && yosys -q -l "$dir/yosys.log" -p "
    script center_unread.ys
    hierarchy -top center_unread_miter -chparam SETTLE $settle
    prep -top center_unread_miter
    flatten
    $init
    memory_nordff
    async2sync
    chformal -assume -early
    opt_clean
    formalff -setundef -clk2ff -ff2anyinit -hierarchy
    chformal -live -fair -cover -remove
    opt_clean
    check -assert
    setundef -undriven -anyseq
    setattr -unset keep
    opt -full
    techmap
    opt -fast
    formalff -clk2ff -ff2anyinit
    simplemap
    dffunmap
    aigmap
    opt_clean
    stat
    write_aiger -I -B -zinit -map $dir/miter.aim $dir/miter.aig
  " > /dev/null 2>&1) || { tail -20 "$dir/yosys.log"; echo "FAIL $task: yosys"; failed=1; continue; }

  # Twelve port compares must reach the AIG as bad states
  header=$(head -1 "$dir/miter.aig")
  read -r _ _ inputs latches _ _ bad _ <<< "$header"
  if [ "$bad" != 12 ]; then
    echo "FAIL $task: $bad bad states in the AIG, 12 expected"
    failed=1
    continue
  fi

  # Unrolled from the initial state, then proved by SAT sweeping
  timeout 1800 yosys-abc -c "read_aiger $dir/miter.aig; fold; strash; print_stats;
    frames -F $frames -i; orpos; strash; print_stats; iprove -v" > "$dir/abc.log" 2>&1
  status=$?
  if [ $status -eq 124 ]; then
    result=TIMEOUT
  elif grep -q "^UNSATISFIABLE" "$dir/abc.log"; then
    result=PASS
  elif grep -q "^SATISFIABLE" "$dir/abc.log"; then
    result=FAIL
  else
    result=UNDECIDED
  fi

  echo "$result $task: $inputs inputs, $latches latches, $frames frames ($((SECONDS - start)) s)"
  [ "$result" = PASS ] || failed=1
done

exit $failed
