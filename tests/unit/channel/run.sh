#!/bin/bash
# Build and run the channel unit tests with Verilator; pass test names to run a subset
set -u
cd "$(dirname "$0")/../../.."
root=$(pwd)
build=$root/build/channel
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
models="$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v
        $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
        $cells/sg13g2_stdcell.v $cells/sg13g2_udp.v"
channel="rtl/common/reset_root.sv rtl/common/clock_gate.sv rtl/channel/sample_input.sv
         rtl/channel/lookahead_filter.sv rtl/channel/baseline_tracker.sv rtl/channel/carry_save_tree.sv
         rtl/channel/matched_filter.sv rtl/channel/cfar_detector.sv rtl/channel/clip_timer.sv
         rtl/channel/walk_table_sram.sv rtl/channel/walk_corrector.sv rtl/channel/window_ring_sram.sv
         rtl/channel/window_capture.sv rtl/channel/record_builder.sv rtl/channel/channel_config.sv
         rtl/channel/bist_collar.sv rtl/channel/echo_channel.sv"

declare -A sources
sources[clip_timer]="rtl/channel/clip_timer.sv"
sources[channel_config]="rtl/common/clock_gate.sv rtl/channel/channel_config.sv $models"
sources[walk_corrector]="rtl/channel/walk_table_sram.sv rtl/channel/walk_corrector.sv $models"
sources[record_builder]="rtl/common/clock_gate.sv rtl/channel/record_builder.sv $models"
sources[bist_collar]="rtl/common/clock_gate.sv rtl/channel/walk_table_sram.sv rtl/channel/window_ring_sram.sv
                      rtl/channel/bist_collar.sv $models"
sources[echo_channel]="$channel $models"

tests=${*:-clip_timer channel_config walk_corrector record_builder bist_collar echo_channel}
failed=0
for test in $tests; do
  echo "== $test: building"
  mkdir -p "$build/$test"
  if [ "$test" = echo_channel ]; then
    python3 tests/unit/channel/gen_echo_channel.py 1 "$build/$test" || { failed=1; continue; }
  fi
  if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -DFUNCTIONAL \
       --top-module ${test}_tb -Mdir "$build/$test" -o sim \
       tests/unit/channel/${test}_tb.sv ${sources[$test]} > "$build/$test/build.log" 2>&1; then
    echo "== $test: build failed, see $build/$test/build.log"
    failed=1
    continue
  fi
  echo "== $test: running"
  "$build/$test/sim" +dir=$build/$test | grep -v "^- " | tee "$build/$test/run.log"
  if ! grep -q "^PASS ${test}_tb" "$build/$test/run.log"; then
    failed=1
  fi
done
if [ $failed -ne 0 ]; then
  echo "FAIL channel unit tests"
  exit 1
fi
echo "PASS channel unit tests"
