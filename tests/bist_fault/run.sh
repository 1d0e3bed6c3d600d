#!/usr/bin/env bash
# Memory BIST runs with a stuck SRAM cell
set -uo pipefail
cd "$(dirname "$0")/../.."

# The faulty models in tests/cases/bist_fault keep the module names and port
# lists of the kit's models in $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/
models=tests/cases/bist_fault
period=7.272
passed=0
failed=0

# Build the bench around one faulty model, then run the bist case twice:
# with the faulty bit expected it must pass, with the case's own result it must fail
run_fault() {
    local name=$1
    local model=$2
    local instance=$3
    local bit=$4
    local build=build/bench/fault_$name
    local logs=build/bench/fault_logs/$name
    local expect
    expect=$(printf '%03x' $((1 << bit)))
    mkdir -p "$logs"

    echo "=== $name: $instance in $model, bist_fail $expect expected"
    if ! SRAM_MODELS=$model BENCH_BUILD=$build BENCH_LOGS=$logs \
        BENCH_PLUSARGS="+fault_instance=$instance +bist_expect=$expect" tests/bench/run.sh bist; then
        echo "$name: FAIL, the bench did not see exactly bit $bit of bist_fail"
        failed=$((failed + 1))
        return
    fi
    if [ "$(grep -c '^fault:' "$logs/bist.log")" -ne 1 ]; then
        echo "$name: FAIL, the fault was not placed in exactly one SRAM"
        grep '^fault:' "$logs/bist.log"
        failed=$((failed + 1))
        return
    fi
    grep '^fault:' "$logs/bist.log"

    # Show that the unchanged case catches the fault
    "$build/bench" +test=bist "+fault_instance=$instance" "+period_ns=$period" > "$logs/bist_unchanged.log" 2>&1
    local status=$?
    if [ $status -eq 0 ] || ! grep -q "BENCH FAIL.*bist_fail: expected" "$logs/bist_unchanged.log"; then
        echo "$name: FAIL, the bist case passed with the fault in place"
        failed=$((failed + 1))
        return
    fi
    grep "BENCH FAIL" "$logs/bist_unchanged.log"
    echo "$name: PASS"
    passed=$((passed + 1))
}

run_fault walk_table "$models/faulty_sram_1p_256x32.v" u_channel2 2
run_fault ring_port_b "$models/faulty_sram_2p_256x32.v" u_channel1 5
run_fault window_buffer "$models/faulty_sram_1p_256x64.v" u_window_buffer 9

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
