#!/usr/bin/env bash
# Netlist checks on small netlists with planted faults
set -uo pipefail
cd "$(dirname "$0")/../.."

netlist=tests/cases/netlist_checks/sram_enables.v
out=build/checks/netlist_cases
passed=0
failed=0
mkdir -p "$out"

# Run sram_paths on one top of a netlist and expect its verdict, and a line that shows why
run_check() {
    local top=$1
    local path=$2
    local expect=$3
    local line=$4
    local log=$out/$top.log
    echo "=== $top: sram_paths on $path, $expect expected"
    python3 scripts/checks/sram_paths.py "$path" --top "$top" --srams 1 --report "$out/$top.txt" > "$log" 2>&1
    local status=$?
    grep -E '^(PASS|FAIL|  )' "$log"
    if [ "$expect" = pass ] && [ $status -ne 0 ]; then
        echo "$top: FAIL, the check failed (exit $status)"
        failed=$((failed + 1))
    elif [ "$expect" = fail ] && [ $status -eq 0 ]; then
        echo "$top: FAIL, the check passed"
        failed=$((failed + 1))
    elif [ "$expect" = fail ] && [ $status -ne 1 ]; then
        echo "$top: FAIL, the check ended with exit $status, not its verdict"
        failed=$((failed + 1))
    elif ! grep -qF -- "$line" "$log"; then
        echo "$top: FAIL, no line with '$line'"
        failed=$((failed + 1))
    else
        echo "$top: PASS"
        passed=$((passed + 1))
    fi
}

# Registers that drive the SRAM enables
run_check sram_enables_clean "$netlist" pass "7 enables from registers without an asynchronous reset"
run_check sram_enables_clear "$netlist" fail \
    "A_BIST_EN comes from u_bist_en (sg13g2_dfrbpq_1), whose asynchronous RESET_B is driven by port rst_n"
run_check sram_enables_preset "$netlist" fail \
    "A_BIST_MEN comes from u_bist_men (sg13g2_sdfbbp_1), whose asynchronous SET_B is driven by register u_reset_sync"
run_check sram_enables_missing "$out/missing.v" fail "FAIL netlist $out/missing.v is missing"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
