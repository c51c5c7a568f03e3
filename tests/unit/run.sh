#!/usr/bin/env bash
# Unit tests of the cluster core: lint, testbenches, and broken copies that must fail.
# Usage: tests/unit/run.sh [--full] [--no-mutants]
# The default runs each testbench at LABEL_ENTRIES 48; --full adds 64 and 96.
# UNIT_JOBS sets the number of builds run at once (3 by default). --full also adds
# four more broken copies of the labeler.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/unit2"
jobs=${UNIT_JOBS:-3}
full=0
mutants_wanted=1
for option in "$@"; do
  case $option in
    --full) full=1 ;;
    --no-mutants) mutants_wanted=0 ;;
    *) echo "FAIL unit tests: unknown option $option"; exit 1 ;;
  esac
done
mkdir -p "$build"
cd "$root"

# Results of an earlier run must never stand in for this one's
rm -f "$build"/*.result
rm -rf "$build/mutants"

command -v verilator > /dev/null || { echo "FAIL unit tests: verilator not found"; exit 1; }
command -v python3 > /dev/null || { echo "FAIL unit tests: python3 not found"; exit 1; }

tb_flags=(--binary -Wall -Wno-UNUSEDSIGNAL -Wno-DECLFILENAME -Wno-WIDTH
  --x-assign unique --x-initial unique -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0")

# Lint of the units
failures=0
for unit in dtc_union dtc_op_queue dtc_labeler; do
  if verilator --lint-only -Wall "rtl/$unit.sv" --top-module "$unit" > "$build/$unit.lint.log" 2>&1; then
    echo "PASS lint $unit"
  else
    echo "FAIL lint $unit, see $build/$unit.lint.log"
    failures=$((failures + 1))
  fi
done

configs=(
  "union_48 dtc_union_tb tests/unit/dtc_union_tb.sv rtl/dtc_union.sv -GLABEL_ENTRIES=48"
  "merge_queue dtc_op_queue_tb tests/unit/dtc_op_queue_tb.sv rtl/dtc_op_queue.sv -GWIDTH=14 -GPOP_PORTS=1"
  "deposit_queue dtc_op_queue_tb tests/unit/dtc_op_queue_tb.sv rtl/dtc_op_queue.sv -GWIDTH=27 -GPOP_PORTS=2"
  "labeler_48 dtc_labeler_tb tests/unit/dtc_labeler_tb.sv rtl/dtc_labeler.sv -GLABEL_ENTRIES=48"
)
if [ "$full" -eq 1 ]; then
  configs+=(
    "union_64 dtc_union_tb tests/unit/dtc_union_tb.sv rtl/dtc_union.sv -GLABEL_ENTRIES=64"
    "union_96 dtc_union_tb tests/unit/dtc_union_tb.sv rtl/dtc_union.sv -GLABEL_ENTRIES=96"
    "labeler_64 dtc_labeler_tb tests/unit/dtc_labeler_tb.sv rtl/dtc_labeler.sv -GLABEL_ENTRIES=64"
    "labeler_96 dtc_labeler_tb tests/unit/dtc_labeler_tb.sv rtl/dtc_labeler.sv -GLABEL_ENTRIES=96"
  )
fi

# Broken copies: each must make its testbench fail
# name@unit@testbench config@text to find@replacement
mutants=(
  "totals_on_every_run@dtc_labeler@labeler_48@keep_total[s] = plan_first_current_q[s]@keep_total[s] = plan_current_run_q[s]"
  "blob_deposit_of_own_run@dtc_labeler@labeler_48@? '0 : carried_after[(s+1) % SLOTS];@? '0 : carried_after[s];"
  "previous_row_not_reset@dtc_labeler@labeler_48@previous_occupancy_q <= '0;@previous_occupancy_q <= '1;"
  "no_null_label@dtc_labeler@labeler_48@fresh_null[s] = 7'(plan_rank_q[s]) >= label_room_q;@fresh_null[s] = 1'b0;"
  "pair_with_own_label@dtc_labeler@labeler_48@ & (prev_label_q[s] != blob_label[s]);@;"
  "larger_root_wins@dtc_union@union_48@assign a_wins = root_a < root_b;@assign a_wins = root_a > root_b;"
  "fold_reads_winner@dtc_union@union_48@fold_add_count = fold_add_count | (fold_loser_q[i] ? count_q[i] : 8'd0);@fold_add_count = fold_add_count | (fold_winner_q[i] ? count_q[i] : 8'd0);"
  "coinciding_adds_lost@dtc_union@union_48@assign combine = deposit_ok[0] & deposit_ok[1] & (deposit_target[0] == deposit_target[1]);@assign combine = 1'b0;"
  "no_redirect@dtc_union@union_48@redirect[p] = relink & (a_wins ? (deposit_root[p] == root_b) : (deposit_root[p] == root_a));@redirect[p] = 1'b0;"
  "room_without_pops@dtc_op_queue@deposit_queue@assign room = LEVEL_BITS'(DEPTH) - level_q + pops;@assign room = LEVEL_BITS'(DEPTH) - level_q;"
  "overflow_not_set@dtc_op_queue@merge_queue@if (dropped && !hold) begin@if (1'b0) begin"
  "no_rotation@dtc_op_queue@deposit_queue@bank_place[b] = 4'(b) - tail_q[3:0];@bank_place[b] = 4'(b);"
  "held_entries_pop@dtc_op_queue@merge_queue@assign live = level_q - held_q;@assign live = level_q;"
  "held_entries_pop_deposit@dtc_op_queue@deposit_queue@assign live = level_q - held_q;@assign live = level_q;"
  "handover_keeps_leftovers@dtc_op_queue@deposit_queue@head_q <= head_q + POINTER_BITS'(live);@head_q <= head_q;"
  "pop_at_handover@dtc_op_queue@merge_queue@assign pops = handover ? '0 : @assign pops = 1'b0 ? '0 : "
  "held_overflow_lost@dtc_op_queue@merge_queue@overflow_q <= held_overflow_q | dropped;@overflow_q <= dropped;"
  "held_overflow_on_live@dtc_op_queue@deposit_queue@if (dropped && !hold) begin@if (dropped) begin"
  "empty_counts_held@dtc_op_queue@merge_queue@assign empty = live == '0;@assign empty = level_q == '0;"
  "held_released_when_hold_falls@dtc_op_queue@deposit_queue@if (hold) begin@held_q <= '0; if (hold) begin"
  "labels_not_reset_at_flush@dtc_labeler@labeler_48@if (plan_flush_q) begin@if (1'b0) begin"
  "overflow_not_reset_at_flush@dtc_labeler@labeler_48@        overflow_q <= 1'b0;@        overflow_q <= overflow_q;"
  "live_label_count@dtc_labeler@labeler_48@assign labels_issued = labels_issued_q;@assign labels_issued = next_label_q;"
  "labels_taken_every_row@dtc_labeler@labeler_48@end else if (plan_valid_q && plan_flush_q) begin@end else if (plan_valid_q) begin"
  "push_buffer_early@dtc_labeler@labeler_48@push_buffer_q <= plan_buffer_q;@push_buffer_q <= early_buffer_q;"
  "start_bank_inverted@dtc_union@union_48@start_write[i] && (new_label_buffer == 1'(b))@start_write[i] && (new_label_buffer != 1'(b))"
  "start_rows_both_banks@dtc_union@union_48@end else if (start_write[i] && (new_label_buffer == 1'(b))) begin@end else if (start_write[i]) begin"
)
if [ "$full" -eq 1 ]; then
  mutants+=(
    "sums_cross_blobs@dtc_labeler@labeler_48@          suffix_gates[k][SLOTS-1-j] = ~span[SLOTS-1-j];@          suffix_gates[k][SLOTS-1-j] = 1'b1;"
    "any_previous_run_selected@dtc_labeler@labeler_48@leftmost_select[s][u] = early_first_previous_q[u]@leftmost_select[s][u] = early_previous_run_q[u]"
    "rank_from_one@dtc_labeler@labeler_48@new_rank[s] = 4'(new_before[s] - 5'd1);@new_rank[s] = 4'(new_before[s]);"
    "repeated_pairs_kept@dtc_labeler@labeler_48@          pair[s] = 1'b0;@          pair[s] = pair_formed[s];"
  )
fi

# Job NAME TOP TB RTL [-Gparam ...]: builds, then runs from an all-ones and from a random
# start (reset modes 1 and 2), and writes one result line per run to NAME.result.
job() {
  local name=$1 top=$2 tb=$3 rtl=$4
  shift 4
  local dir="$build/$name" result="$build/$name.result"
  rm -rf "$dir" "$result"
  if ! verilator "${tb_flags[@]}" -j 1 "$@" --top-module "$top" -Mdir "$dir" -o sim \
      "$tb" "$rtl" > "$build/$name.build.log" 2>&1; then
    echo "FAIL $name: build failed, see $build/$name.build.log" > "$result"
    return
  fi
  local mode log status line
  for mode in 1 2; do
    log="$build/$name.reset$mode.log"
    timeout 300 "$dir/sim" "+verilator+rand+reset+$mode" "+verilator+seed+$mode" > "$log" 2>&1
    status=$?
    line=$(grep -E '^(PASS|FAIL) ' "$log" | tail -n 1)
    if [ -z "$line" ]; then
      line="FAIL $name: no result line (exit $status), see $log"
    elif [ "$status" -ne 0 ] && [[ $line == PASS* ]]; then
      line="FAIL $name: exit $status after a PASS line, see $log"
    fi
    echo "$line (reset mode $mode)" >> "$result"
  done
}

# Runs a job in the background, at most $jobs at a time
start() {
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  job "$@" &
}

for config in "${configs[@]}"; do
  read -r name top tb rtl params <<< "$config"
  # shellcheck disable=SC2086
  start "$name" "$top" "$tb" "$rtl" $params
done

declare -A mutant_config
if [ "$mutants_wanted" -eq 1 ]; then
  for mutant in "${mutants[@]}"; do
    IFS='@' read -r name unit config find replace <<< "$mutant"
    dir="$build/mutants/$name"
    rm -rf "$dir" "$dir.result"
    mkdir -p "$dir"
    if ! FIND="$find" REPLACE="$replace" python3 - "rtl/$unit.sv" "$dir/$unit.sv" <<'PY'
import os, sys
text = open(sys.argv[1]).read()
find = os.environ["FIND"]
replace = os.environ["REPLACE"]
if text.count(find) < 1:
    sys.exit(1)
open(sys.argv[2], "w").write(text.replace(find, replace, 1))
PY
    then
      echo "FAIL mutant $name: text not found in rtl/$unit.sv" > "$build/mutants/$name.result"
      continue
    fi
    found=0
    for entry in "${configs[@]}"; do
      read -r cname top tb rtl params <<< "$entry"
      [ "$cname" = "$config" ] || continue
      found=1
      mutant_config[$name]=$config
      # shellcheck disable=SC2086
      start "mutants/$name/sim" "$top" "$tb" "$dir/$unit.sv" $params
    done
    if [ "$found" -eq 0 ]; then
      echo "FAIL mutant $name: no testbench configuration $config" > "$build/mutants/$name.result"
    fi
  done
fi
wait

# Results
results=0
for config in "${configs[@]}"; do
  read -r name _ <<< "$config"
  if [ ! -s "$build/$name.result" ]; then
    echo "FAIL $name: no result"
    failures=$((failures + 1))
    results=$((results + 1))
    continue
  fi
  while read -r line; do
    echo "$line"
    results=$((results + 1))
    [[ $line == PASS* ]] || failures=$((failures + 1))
  done < "$build/$name.result"
done

if [ "$mutants_wanted" -eq 1 ]; then
  for mutant in "${mutants[@]}"; do
    IFS='@' read -r name _ <<< "$mutant"
    results=$((results + 1))
    result="$build/mutants/$name.result"
    [ -s "$result" ] || result="$build/mutants/$name/sim.result"
    if [ ! -s "$result" ]; then
      echo "FAIL mutant $name: no result"
      failures=$((failures + 1))
    elif grep -q "build failed\|text not found\|no testbench" "$result"; then
      echo "FAIL mutant $name: $(head -n 1 "$result")"
      failures=$((failures + 1))
    elif grep -q '^PASS' "$result"; then
      echo "FAIL mutant $name survived: $(grep '^PASS' "$result" | head -n 1)"
      failures=$((failures + 1))
    else
      echo "PASS mutant $name caught: $(head -n 1 "$result")"
    fi
  done
fi

echo
if [ "$failures" -eq 0 ]; then
  echo "PASS unit tests: $results results, no failures"
  exit 0
fi
echo "FAIL unit tests: $failures failures in $results results"
exit 1
