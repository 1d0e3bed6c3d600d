#!/usr/bin/env bash
# Unit test of the DSP front end: sample_input, baseline_tracker, matched_filter and cfar_detector chained
set -euo pipefail
cd "$(dirname "$0")/../../.."

cases="${1:-tests/cases/unit_dsp}"
taps="${2:-8}"
out="build/dsp/unit_taps$taps"
mkdir -p "$out"

echo "unit_dsp: building with Verilator, TAPS=$taps"
verilator --binary --timing -j 2 --timescale 1ns/1ps -Wall -Wno-UNUSEDSIGNAL \
    --top-module dsp_tb -GTAPS="$taps" -Mdir "$out/obj" -o dsp_tb \
    rtl/channel/carry_save_tree.sv \
    rtl/channel/lookahead_filter.sv \
    rtl/channel/sample_input.sv \
    rtl/channel/baseline_tracker.sv \
    rtl/channel/matched_filter.sv \
    rtl/channel/cfar_detector.sv \
    tests/unit/dsp/dsp_tb.sv > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; echo "unit_dsp: build FAILED"; exit 1; }

echo "unit_dsp: running on $cases"
"$out/obj/dsp_tb" +cases="$cases"
