#!/bin/bash
# Four-state run of the top-level testbench under Icarus Verilog
set -euo pipefail

out=${OUT_DIR:-build/reset_x}
tests=${TESTS:-reset workload}
seconds=${TEST_SECONDS:-120}
rtl=${RTL_FILES:-$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')}

fail() {
    echo "RESET X CHECK FAIL: $1"
    exit 1
}

for tool in iverilog vvp timeout; do
    command -v $tool > /dev/null || fail "$tool not found"
done
[ -n "$rtl" ] || fail "no RTL files"
models="rtl/models/ICGx1_ASAP7_75t_R.sv rtl/models/fakeregfile_128x64.sv"
for file in $models $rtl tb/dtc_engine_tb.sv; do
    [ -f "$file" ] || fail "missing file $file"
done
mkdir -p "$out"
# Labeler through Yosys
# Icarus cannot index the labeler's two-dimensional packed arrays with loop
# variables, so the labeler goes in as Yosys elaborates it (read_slang and
# proc, no optimization). Its registers keep their resets and enables, and
# its muxes pass an unknown select on as unknown.
# The elaborated module keeps the top's table size as a parameter that it
# no longer reads, so the top's instance still binds.
# The labeler and the top are taken from the list, wherever it points.
command -v yosys > /dev/null || fail "yosys not found"
labeler=$(printf '%s\n' $rtl | grep '/dtc_labeler.sv$' || true)
top=$(printf '%s\n' $rtl | grep '/dtc_engine.sv$' || true)
[ $(printf '%s\n' $labeler | grep -c .) -eq 1 ] || fail "the RTL list names no single dtc_labeler.sv"
[ $(printf '%s\n' $top | grep -c .) -eq 1 ] || fail "the RTL list names no single dtc_engine.sv"
entries=$(sed -n 's/^ *parameter int LABEL_ENTRIES = \([0-9]*\).*/\1/p' "$top")
[ -n "$entries" ] || fail "no LABEL_ENTRIES in $top"
if ! yosys -q -p "read_slang $labeler --top dtc_labeler -G LABEL_ENTRIES=$entries; hierarchy -top dtc_labeler; proc; write_verilog -noattr $out/dtc_labeler.v" > "$out/yosys.log" 2>&1; then
    fail "Yosys cannot read $labeler, see $out/yosys.log"
fi
sed -i "0,/^  input clk;/s//  parameter LABEL_ENTRIES = $entries;\n  input clk;/" "$out/dtc_labeler.v"
grep -q "parameter LABEL_ENTRIES = $entries;" "$out/dtc_labeler.v" || fail "no clock input in the elaborated labeler"
rtl=$(echo " $rtl " | sed "s| $labeler | $out/dtc_labeler.v |")

# Build
# Icarus warns that an always_comb with a constant part-select is sensitive
# to the whole vector; that costs only speed, so the warning is filtered.
if ! timeout $seconds iverilog -g2012 -s dtc_engine_tb -o "$out/bench.vvp" $models $rtl tb/dtc_engine_tb.sv > "$out/iverilog.log" 2>&1; then
    grep -v 'sorry: constant selects' "$out/iverilog.log" | head -20
    fail "Icarus cannot build the bench, see $out/iverilog.log"
fi

# Runs
failed=0
for test in $tests; do
    log="$out/$test.log"
    start=$(date +%s)
    status=0
    timeout $seconds vvp -n "$out/bench.vvp" +test=$test > "$log" 2>&1 || status=$?
    if [ $status -eq 124 ]; then
        echo "$test: FAIL, time-out after $seconds s"
        failed=$((failed + 1))
    elif [ $status -ne 0 ] || ! grep -q '^BENCH PASS$' "$log" || grep -q '^BENCH FAIL$' "$log"; then
        grep -E '^(MISMATCH|ERROR)' "$log" | head -5 || true
        echo "$test: FAIL, see $log"
        failed=$((failed + 1))
    else
        echo "$test: pass, $(grep '^test ' "$log"), $(( $(date +%s) - start )) s"
    fi
done

[ $failed -eq 0 ] || fail "$failed of $(echo $tests | wc -w) runs"
echo "RESET X CHECK PASS"
