#!/usr/bin/env bash
# Echo engine testbench runs
set -uo pipefail
cd "$(dirname "$0")/../.."

out=build/bench
logs=${BENCH_LOGS:-$out/logs}
design=designs/echo_engine.json
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

icarus=0
if [ "${1:-}" = "--icarus" ]; then
    icarus=1
    shift
    if [ $# -lt 1 ]; then
        echo "usage: tests/bench/run.sh [TEST ...] | --icarus TEST [STOP_EDGE]"
        exit 2
    fi
fi

# Collect sources, defines and runs from the design file, or from rtl/ with BENCH_FROM_RTL=1
mkdir -p "$logs"
if [ -f "$design" ] && [ -z "${BENCH_FROM_RTL:-}" ]; then
    eval "$(python3 - "$design" <<'EOF'
import json, shlex, sys
d = json.load(open(sys.argv[1]))
bench = d.get("bench") or {}
files = list(d.get("files") or [])
for f in bench.get("files") or []:
    if f not in files:
        files.append(f)
incs = (d.get("inc") or []) + (bench.get("inc") or [])
defines = list(d.get("defines") or []) + list(bench.get("defines") or [])
tests = [p.split("=", 1)[1].split()[0] for p in bench.get("plusargs") or [] if p.startswith("+test=")]
print("top=%s" % shlex.quote(bench.get("top", "echo_engine_tb")))
print("sources=(%s)" % " ".join(shlex.quote(f) for f in files))
print("incs=(%s)" % " ".join(shlex.quote(i) for i in incs))
print("defines=(%s)" % " ".join(shlex.quote(x) for x in defines))
print("macros=(%s)" % " ".join(shlex.quote(m) for m in d.get("macros") or []))
print("all_tests=(%s)" % " ".join(shlex.quote(t) for t in tests))
print("period=%s" % d["clocks"][0]["period_ns"])
EOF
)"
else
    top=echo_engine_tb
    mapfile -t sources < <(find rtl -name '*.sv' | sort)
    sources+=(tb/echo_engine_tb.sv)
    incs=()
    defines=()
    macros=(RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist)
    mapfile -t all_tests < <(find tests/cases -mindepth 2 -maxdepth 2 -name params.hex | xargs -r -n1 dirname | xargs -r -n1 basename | sort)
    period=7.272
fi

# Add the kit's SRAM models, or replacements of the same module named in SRAM_MODELS
kit=()
for m in "${macros[@]}"; do
    case "$m" in
        RM_IHPSG13_1P_*)
            kit+=("$sram/$m.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
            ;;
        RM_IHPSG13_2P_*)
            kit+=("$sram/$m.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
            ;;
    esac
done
if [ -n "${SRAM_MODELS:-}" ]; then
    for replacement in $SRAM_MODELS; do
        name=$(sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' "$replacement" | head -1)
        kept=()
        for f in "${kit[@]}"; do
            [ "$(basename "$f" .v)" = "$name" ] || kept+=("$f")
        done
        kit=("${kept[@]}" "$replacement")
    done
fi
mapfile -t kit < <(printf '%s\n' "${kit[@]}" | awk '!seen[$0]++')
kit+=("$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v")

for f in "${sources[@]}" "${kit[@]}"; do
    if [ ! -f "$f" ]; then
        echo "missing source $f"
        echo "0 passed, 1 failed"
        exit 1
    fi
done

# Four-state run under Icarus
if [ $icarus -eq 1 ]; then
    test=$1
    stop=()
    [ $# -ge 2 ] && stop=("+stop_edge=$2")
    mkdir -p "$out/icarus"
    echo "building the bench with Icarus"
    args=(-g2012 -s "$top" -o "$out/icarus/bench.vvp")
    for i in "${incs[@]}"; do args+=("-I$i"); done
    for d in "${defines[@]}"; do args+=("-D$d"); done
    if ! iverilog "${args[@]}" "${sources[@]}" "${kit[@]}" > "$out/icarus/build.log" 2>&1; then
        grep -v "ifnone" "$out/icarus/build.log" | tail -20
        echo "Icarus build failed, see $out/icarus/build.log"
        echo "0 passed, 1 failed"
        exit 1
    fi
    echo "running $test under Icarus"
    start=$EPOCHREALTIME
    vvp -n "$out/icarus/bench.vvp" "+test=$test" "${stop[@]}" "+period_ns=$period" > "$logs/icarus_$test.log" 2>&1
    status=$?
    seconds=$(echo "$EPOCHREALTIME - $start" | bc)
    grep -E "^(edge|test|FIGURE|BENCH)" "$logs/icarus_$test.log" | tail -15
    if [ $status -eq 0 ] && ! grep -q "BENCH FAIL" "$logs/icarus_$test.log" \
        && [ "$(grep -v '^\S*: \$finish called' "$logs/icarus_$test.log" | tail -1)" = "BENCH PASS" ]; then
        printf "icarus %s: PASS in %.1f s\n" "$test" "$seconds"
        echo "1 passed, 0 failed"
        exit 0
    fi
    printf "icarus %s: FAIL in %.1f s, see %s\n" "$test" "$seconds" "$logs/icarus_$test.log"
    echo "0 passed, 1 failed"
    exit 1
fi

# Build with Verilator
build=${BENCH_BUILD:-$out/verilator}
echo "building the bench with Verilator in $build"
args=(--binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN
      --top-module "$top" -Mdir "$build" -o bench)
for i in "${incs[@]}"; do args+=("-I$i"); done
for d in "${defines[@]}"; do args+=("+define+$d"); done
start=$(date +%s)
if ! verilator "${args[@]}" "${sources[@]}" "${kit[@]}" > "$build.log" 2>&1; then
    grep -E "%Error" "$build.log" | head -20
    echo "Verilator build failed, see $build.log"
    echo "0 passed, 1 failed"
    exit 1
fi
echo "built in $(( $(date +%s) - start )) s"

# Run the tests
tests=("$@")
[ ${#tests[@]} -eq 0 ] && tests=("${all_tests[@]}")
if [ ${#tests[@]} -eq 0 ]; then
    echo "no tests to run"
    echo "0 passed, 1 failed"
    exit 1
fi
passed=0
failed=0
total=0
for test in "${tests[@]}"; do
    log="$logs/$test.log"
    echo "running $test"
    start=$EPOCHREALTIME
    "$build/bench" "+test=$test" ${BENCH_PLUSARGS:-} "+period_ns=$period" > "$log" 2>&1
    status=$?
    seconds=$(echo "$EPOCHREALTIME - $start" | bc)
    total=$(echo "$total + $seconds" | bc)
    grep -E "^FIGURE" "$log"
    last=$(grep -v -E '^- |^\[[0-9]+\] ' "$log" | tail -1)
    if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -E "BENCH FAIL|%Error|%Fatal" "$log"; then
        passed=$((passed + 1))
        printf "%s: PASS in %.1f s\n" "$test" "$seconds"
    else
        failed=$((failed + 1))
        grep -E "BENCH FAIL|%Error" "$log" | head -3
        printf "%s: FAIL in %.1f s, see %s\n" "$test" "$seconds" "$log"
    fi
done
printf "runs took %.1f s together\n" "$total"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
