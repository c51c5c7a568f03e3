#!/usr/bin/env bash
# Unit tests of the front end, the fill with event control, and resolve
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/unit_datapath"
cd "$root"
mkdir -p "$build"
command -v verilator > /dev/null || { echo "FAIL datapath unit tests: verilator not found"; exit 1; }

models="rtl/models/ICGx1_ASAP7_75t_R.sv rtl/models/fakeregfile_128x64.sv"
units="rtl/dtc_input.sv rtl/dtc_config.sv rtl/dtc_extrap.sv rtl/dtc_prompt_hist.sv rtl/dtc_fill.sv rtl/dtc_event_ctrl.sv rtl/dtc_resolve.sv rtl/dtc_output.sv rtl/dtc_grid_sram.sv rtl/dtc_clock_gate.sv"

# Bench, parameters and seeds of each run
runs=(
  "frontend dtc_frontend_tb - 1 2 3"
  "fill dtc_fill_tb - 1 2 3"
  "resolve_48 dtc_resolve_tb -GLABEL_ENTRIES=48 1 2"
  "resolve_96 dtc_resolve_tb -GLABEL_ENTRIES=96 1"
)

failures=0
results=0
for run in "${runs[@]}"; do
  read -r name top parameter seeds <<< "$run"
  [ "$parameter" = "-" ] && parameter=""
  dir="$build/$name"
  rm -rf "$dir"
  # shellcheck disable=SC2086
  if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
      --top-module "$top" --Mdir "$dir" -o sim $parameter \
      $models $units "tests/unit/$top.sv" > "$build/$name.build.log" 2>&1; then
    echo "FAIL $name: build failed, see $build/$name.build.log"
    failures=$((failures + 1))
    continue
  fi
  for seed in $seeds; do
    log="$build/$name.seed$seed.log"
    timeout 300 "$dir/sim" "+seed=$seed" > "$log" 2>&1
    status=$?
    results=$((results + 1))
    if [ "$status" -eq 0 ] && [ "$(grep -E '^BENCH (PASS|FAIL)$' "$log" | tail -n 1)" = "BENCH PASS" ]; then
      echo "PASS $name seed $seed"
    else
      echo "FAIL $name seed $seed (exit $status), see $log"
      failures=$((failures + 1))
    fi
  done
done

if [ "$failures" -eq 0 ] && [ "$results" -gt 0 ]; then
  echo "PASS datapath unit tests: $results runs, no failures"
else
  echo "FAIL datapath unit tests: $failures failures in $results runs"
  exit 1
fi
