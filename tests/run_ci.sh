#!/usr/bin/env bash
# Landing checks
set -uo pipefail
cd "$(dirname "$0")/.."

threads="${CI_THREADS:-8}"
passed=0
failed=0
failures=""

step() {
    local name="$1"
    shift
    echo "=== $name"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "--- $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "--- $name FAILED in $((SECONDS - start)) s"
    fi
}

# Verdict of a sign-off run: SIGNOFF PASS, OPEN or PARTIAL with exit 0
signoff_step() {
    local out="$1"
    shift
    signoff run "$@" -j "$threads" --out "$out" 2>&1 | tee "$out.log" | tail -40
    local status=${PIPESTATUS[0]}
    grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)' "$out.log" && [ "$status" -eq 0 ]
}

mkdir -p build/ci

# Reference model and generated cases
step model_selfcheck python3 tests/model/test_model.py
step cases_current python3 model/gen_cases.py --check

# Locked limits
step lock signoff lock

# Unit tests and the planted-fault BIST runs
step unit_dsp bash tests/unit/dsp/run.sh
step unit_channel bash tests/unit/channel/run.sh
step unit_top bash tests/unit/top/run.sh
step bist_fault bash tests/bist_fault/run.sh
step netlist_checks bash tests/netlist_checks/run.sh

# Design, bench and mutants at both levels, and coverage since the RTL freeze
step signoff_channel signoff_step build/ci/channel signoff/echo_channel.toml --only lock,design,bench,mutants,coverage
step signoff_engine signoff_step build/ci/engine signoff/echo_engine.toml --only lock,design,bench,mutants,coverage

# Partition flow through global placement, with its own checks
step flow_channel make ci-flow NUM_THREADS="$threads"

# SRAM pin paths on the synthesized netlists of both levels, which ci-flow writes
step sram_paths_synth bash tests/own_checks.sh --stage synth sram_paths

# Constraints and taps before routing
step early_channel signoff_step build/ci/channel_early signoff/echo_channel.toml --early build/flow/echo_channel/place_gp.odb
step early_engine signoff_step build/ci/engine_early signoff/echo_engine.toml --early build/flow/echo_engine/synth.v

# Floorplan and scan targets of the placed partition
step floorplan_channel make check-floorplan-channel

echo "failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
