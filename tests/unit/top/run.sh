#!/usr/bin/env bash
# Top-level unit tests: build each testbench with Verilator and run it
set -uo pipefail
cd "$(dirname "$0")/../../.."

rtl="${RTL_DIR:-rtl}"
out="${OUT_DIR:-build/top/unit}"
sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
cells="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
tests="${*:-tb_command_decoder tb_stream tb_bist}"
mkdir -p "$out"

sources=(
    "$rtl/common/reset_sync.sv"
    "$rtl/common/reset_root.sv"
    "$rtl/common/clock_gate.sv"
    "$rtl/top/buffer_sram.sv"
    "$rtl/top/buffer_fifo.sv"
    "$rtl/top/channel_boundary.sv"
    "$rtl/top/command_decoder.sv"
    "$rtl/top/echo_merger.sv"
    "$rtl/top/window_reader.sv"
    "$rtl/top/output_framer.sv"
    "$rtl/top/bist_controller.sv"
    "$rtl/top/echo_engine.sv"
    tests/unit/top/echo_channel.sv
    "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
    "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
    "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    "$cells/sg13g2_udp.v"
    "$cells/sg13g2_stdcell.v"
)

failed=0
for test in $tests; do
    echo "=== $test"
    rm -rf "$out/$test"
    if ! verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-SPECIFYIGN \
            -DFUNCTIONAL --top-module "$test" -Mdir "$out/$test" -o "$test" \
            "${sources[@]}" "tests/unit/top/$test.sv" > "$out/$test.build.log" 2>&1; then
        echo "--- $test did not build, see $out/$test.build.log"
        failed=$((failed + 1))
        continue
    fi
    timeout 120 "$out/$test/$test" | tee "$out/$test.log"
    if grep -q "^PASS $test" "$out/$test.log" && ! grep -q "^FAIL" "$out/$test.log"; then
        echo "--- $test passed"
    else
        echo "--- $test FAILED"
        failed=$((failed + 1))
    fi
done

echo "$failed failed"
[ "$failed" -eq 0 ]
