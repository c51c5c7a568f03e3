#!/usr/bin/env bash
# Unit tests of the front end, the fill with event control, and resolve, and broken copies that must fail
# Usage: tests/unit/run_datapath.sh [--no-mutants]
# DATAPATH_JOBS sets the number of broken copies built at once (2 by default, two threads each).
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/unit_datapath"
jobs=${DATAPATH_JOBS:-2}
mutants_wanted=1
for option in "$@"; do
  case $option in
    --no-mutants) mutants_wanted=0 ;;
    *) echo "FAIL datapath unit tests: unknown option $option"; exit 1 ;;
  esac
done
cd "$root"
mkdir -p "$build"
command -v verilator > /dev/null || { echo "FAIL datapath unit tests: verilator not found"; exit 1; }
command -v python3 > /dev/null || { echo "FAIL datapath unit tests: python3 not found"; exit 1; }

# Results of an earlier run must never stand in for this one's
rm -rf "$build/mutants"
rm -f "$build"/*.seed*.log

models="rtl/models/ICGx1_ASAP7_75t_R.sv rtl/models/fakeregfile_128x64.sv"
units="rtl/dtc_input.sv rtl/dtc_config.sv rtl/dtc_extrap.sv rtl/dtc_prompt_hist.sv rtl/dtc_fill.sv rtl/dtc_event_ctrl.sv rtl/dtc_resolve.sv rtl/dtc_output.sv rtl/dtc_grid_sram.sv rtl/dtc_clock_gate.sv"

# Bench, parameters and seeds of each run
runs=(
  "frontend dtc_frontend_tb - 1 2 3"
  "fill dtc_fill_tb - 1 2 3"
  "resolve_48 dtc_resolve_tb -GLABEL_ENTRIES=48 1 2"
  "resolve_96 dtc_resolve_tb -GLABEL_ENTRIES=96 1"
)

# Broken copies: each must make its run fail at the run's first seed
# name@unit@run@text to find@replacement
mutants=(
  "lag_compare_late@dtc_input@frontend@10'(SCAN_CYCLES - MAX_LAG) + 10'(lag_q)@10'(SCAN_CYCLES - MAX_LAG + 1) + 10'(lag_q)"
  "lag_compare_early@dtc_input@frontend@10'(SCAN_CYCLES - MAX_LAG) + 10'(lag_q)@10'(SCAN_CYCLES - MAX_LAG - 1) + 10'(lag_q)"
  "lag_value_off_by_one@dtc_input@frontend@assign lag_excess = 10'(lag_q) + 10'(SCAN_CYCLES) - 10'(gap_q);@assign lag_excess = 10'(lag_q) + 10'(SCAN_CYCLES - 1) - 10'(gap_q);"
  "lag_not_kept@dtc_input@frontend@lag_q <= lag_next;@lag_q <= '0;"
  "window_early@dtc_input@frontend@assign word_open = ~before_last_q | (gap_before_q == 9'(EVENT_PERIOD));@assign word_open = ~before_last_q | (gap_before_q >= 9'(EVENT_PERIOD - 1));"
  "window_late@dtc_input@frontend@gap_before_q <= (gap_q == 9'(EVENT_PERIOD)) ? gap_q : gap_q + 9'd1;@gap_before_q <= gap_q;"
  "window_passes_ends@dtc_input@frontend@assign word_eoe = pin_eoe_q & word_open;@assign word_eoe = pin_eoe_q;"
  "window_passes_packets@dtc_input@frontend@assign is_packet = word_valid & (pin_type_q == 2'b01);@assign is_packet = pin_valid_q & (pin_type_q == 2'b01);"
  "window_passes_tracks@dtc_input@frontend@assign is_track = word_valid & (pin_type_q == 2'b00);@assign is_track = pin_valid_q & (pin_type_q == 2'b00);"
  "record_of_both_buffers@dtc_input@frontend@end else if (accept_eoe && (parity_q == 1'(b))) begin@end else if (accept_eoe) begin"
  "snapshot_of_both_buffers@dtc_config@frontend@end else if (boundary && (boundary_buffer == 1'(b))) begin@end else if (boundary) begin"
  "snapshot_read_inverted@dtc_config@frontend@assign event_tag = snapshot_tag_q[snapshot_buffer];@assign event_tag = snapshot_tag_q[~snapshot_buffer];"
  "histogram_clear_wrong_buffer@dtc_prompt_hist@frontend@end else if (clear && (clear_buffer == 1'(b))) begin@end else if (clear && (clear_buffer != 1'(b))) begin"
  "histogram_clear_both@dtc_prompt_hist@frontend@end else if (clear && (clear_buffer == 1'(b))) begin@end else if (clear) begin"
  "handover_before_release@dtc_event_ctrl@fill@assign handover_now = (scan_any & ~before_release[~scan_buffer])@assign handover_now = (scan_any)"
  "handover_one_early@dtc_event_ctrl@fill@(timer_q[b] < 9'(RELEASE - 1))@(timer_q[b] < 9'(RELEASE - 2))"
  "no_handover_at_release@dtc_event_ctrl@fill@| (pending_q & (|release_due))@| 1'b0"
  "scan_start_without_lag@dtc_event_ctrl@fill@(timer_q[b] == 9'(SCAN_START - 1) + 9'(lag_q[b]))@(timer_q[b] == 9'(SCAN_START - 1))"
  "queue_hold_inverted@dtc_event_ctrl@fill@assign queue_hold = push_buffer != owner_q;@assign queue_hold = push_buffer == owner_q;"
  "row_buffer_of_owner@dtc_event_ctrl@fill@row_buffer <= scan_buffer_q;@row_buffer <= owner_q;"
  "prepare_late@dtc_event_ctrl@fill@localparam int PREPARE = LAST_PUSH + MAX_LAG + 2;@localparam int PREPARE = LAST_PUSH + MAX_LAG + 3;"
  "drain_check_early@dtc_event_ctrl@fill@check_due[b] = at(b, DRAIN_CHECK + 1);@check_due[b] = at(b, DRAIN_CHECK);"
  "resolve_bank_inverted@dtc_resolve@resolve_48@start_row[LABEL_ENTRIES*8*buffer_q +: LABEL_ENTRIES*8]@start_row[LABEL_ENTRIES*8*(!buffer_q) +: LABEL_ENTRIES*8]"
  "resolve_histogram_inverted@dtc_resolve@resolve_48@prompt_counts[128*buffer_q +: 128]@prompt_counts[128*(!buffer_q) +: 128]"
  "resolve_buffer_not_sampled@dtc_resolve@resolve_48@start_row[LABEL_ENTRIES*8*buffer_q +: LABEL_ENTRIES*8]@start_row[LABEL_ENTRIES*8*buffer +: LABEL_ENTRIES*8]"
  "resolve_bin_not_registered@dtc_resolve@resolve_48@lane_prompt[l] = event_prompt[4*lane_bin_q[l] +: 4];@lane_prompt[l] = event_prompt[4*lane_bin[l] +: 4];"
)

# Build NAME TOP DIR PARAMETER UNIT_FILES...
build_bench() {
  local name=$1 top=$2 dir=$3 parameter=$4
  shift 4
  rm -rf "$dir"
  # shellcheck disable=SC2086
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --top-module "$top" --Mdir "$dir" -o sim $parameter \
    $models "$@" "tests/unit/$top.sv" > "$build/$name.build.log" 2>&1
}

# Runs SIM with SEED; prints PASS or FAIL with the reason
run_seed() {
  local sim=$1 seed=$2 log=$3 status
  timeout 300 "$sim" "+seed=$seed" > "$log" 2>&1
  status=$?
  if [ "$status" -eq 0 ] && [ "$(grep -E '^BENCH (PASS|FAIL)$' "$log" | tail -n 1)" = "BENCH PASS" ]; then
    echo "PASS"
  else
    echo "FAIL (exit $status)"
  fi
}

failures=0
results=0
for run in "${runs[@]}"; do
  read -r name top parameter seeds <<< "$run"
  [ "$parameter" = "-" ] && parameter=""
  # shellcheck disable=SC2086
  if ! build_bench "$name" "$top" "$build/$name" "$parameter" $units; then
    echo "FAIL $name: build failed, see $build/$name.build.log"
    failures=$((failures + 1))
    continue
  fi
  for seed in $seeds; do
    log="$build/$name.seed$seed.log"
    results=$((results + 1))
    outcome=$(run_seed "$build/$name/sim" "$seed" "$log")
    if [ "$outcome" = "PASS" ]; then
      echo "PASS $name seed $seed"
    else
      echo "FAIL $name seed $seed $outcome, see $log"
      failures=$((failures + 1))
    fi
  done
done

# Broken copies, each built with its unit replaced
mutant_job() {
  local name=$1 unit=$2 run=$3 find=$4 replace=$5
  local dir="$build/mutants/$name" result="$build/mutants/$name.result"
  local entry rname top parameter seeds seed mutated_units
  mkdir -p "$dir"
  if ! FIND="$find" REPLACE="$replace" python3 - "rtl/$unit.sv" "$dir/$unit.sv" <<'PY'
import os, sys
text = open(sys.argv[1]).read()
find = os.environ["FIND"]
if text.count(find) != 1:
    sys.exit(1)
open(sys.argv[2], "w").write(text.replace(find, os.environ["REPLACE"], 1))
PY
  then
    echo "FAIL mutant $name: text not found once in rtl/$unit.sv" > "$result"
    return
  fi
  for entry in "${runs[@]}"; do
    read -r rname top parameter seeds <<< "$entry"
    [ "$rname" = "$run" ] || continue
    [ "$parameter" = "-" ] && parameter=""
    mutated_units=${units/rtl\/$unit.sv/$dir/$unit.sv}
    # shellcheck disable=SC2086
    if ! build_bench "mutants/$name" "$top" "$dir/obj" "$parameter" $mutated_units; then
      echo "FAIL mutant $name: build failed, see $build/mutants/$name.build.log" > "$result"
      return
    fi
    seed=${seeds%% *}
    if [ "$(run_seed "$dir/obj/sim" "$seed" "$dir/sim.log")" = "PASS" ]; then
      echo "FAIL mutant $name survived $run seed $seed, see $dir/sim.log" > "$result"
    else
      echo "PASS mutant $name caught by $run seed $seed: $(grep -m 1 -E 'MISMATCH|Error|error' "$dir/sim.log" | cut -c 1-160)" > "$result"
    fi
    return
  done
  echo "FAIL mutant $name: no run $run" > "$result"
}

if [ "$mutants_wanted" -eq 1 ]; then
  mkdir -p "$build/mutants"
  for mutant in "${mutants[@]}"; do
    IFS='@' read -r name unit run find replace <<< "$mutant"
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
      wait -n
    done
    mutant_job "$name" "$unit" "$run" "$find" "$replace" &
  done
  wait
  for mutant in "${mutants[@]}"; do
    IFS='@' read -r name _ <<< "$mutant"
    results=$((results + 1))
    result="$build/mutants/$name.result"
    if [ ! -s "$result" ]; then
      echo "FAIL mutant $name: no result"
      failures=$((failures + 1))
      continue
    fi
    cat "$result"
    grep -q '^PASS' "$result" || failures=$((failures + 1))
  done
fi

if [ "$failures" -eq 0 ] && [ "$results" -gt 0 ]; then
  echo "PASS datapath unit tests: $results results, no failures"
else
  echo "FAIL datapath unit tests: $failures failures in $results results"
  exit 1
fi
