#!/usr/bin/env bash
# Four-state reset simulation
set -uo pipefail
cd "$(dirname "$0")/../.."

out=build/checks/reset_four_state
cells=${PDK_ROOT:-/nonexistent}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=${PDK_ROOT:-/nonexistent}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
# Delay on every flop output, so that a flop behind a clock tree or gate of zero-delay
# buffers still takes its data from before the edge
q_delay_ns=0.1

fail() {
    echo "FAIL reset_four_state: $*"
    exit 1
}

need_tool() {
    command -v "$1" > /dev/null || fail "tool $1 is missing"
}

need_file() {
    [ -f "$1" ] || fail "$2 $1 is missing"
}

mode=${1:-}
case "$mode" in
    rtl)
        test=${2:-reset}
        stop=${3:-3200}
        ;;
    netlist)
        [ $# -ge 3 ] || fail "netlist mode needs the top's and the partition's netlists"
        top_netlist=$2
        partition_netlist=$3
        test=${4:-reset}
        stop=${5:-3200}
        ;;
    *)
        echo "usage: $0 rtl [TEST] [STOP_EDGE] | netlist TOP_NETLIST PARTITION_NETLIST [TEST] [STOP_EDGE]"
        exit 2
        ;;
esac
need_tool iverilog
need_tool vvp
mkdir -p "$out"

# Find the case's reset releases, so that the run is known to cover one
controls=tests/cases/$test/ctl.hex
need_file "$controls" "case control file"
release=$(python3 - "$controls" <<'END'
import sys
lines = [line.split()[0] for line in open(sys.argv[1]) if line.strip() and not line.startswith("//")]
levels = [(int(line, 16) >> 1) & 1 for line in lines]
print(next((edge for edge in range(1, len(levels)) if levels[edge] and not levels[edge - 1]), ""))
END
)
[ -n "$release" ] || fail "$controls never releases rst_n"
# The engine leaves reset five edges after the release, and the first transfers follow
[ "$stop" -ge $((release + 20)) ] || fail "stop edge $stop ends before reset release at edge $release has taken effect"
echo "case $test: rst_n released at edge $release, run stops at edge $stop"

if [ "$mode" = rtl ]; then
    need_file tests/bench/run.sh "bench runner"
    log=$out/icarus_$test.log
    rm -f "$log"
    BENCH_LOGS=$out tests/bench/run.sh --icarus "$test" "$stop"
    status=$?
else
    need_file "$top_netlist" "top netlist"
    need_file "$partition_netlist" "partition netlist"
    need_file tb/echo_engine_tb.sv "testbench"
    need_file "$cells/sg13g2_stdcell.v" "cell models"
    need_file "$cells/sg13g2_udp.v" "cell primitives"

    # Give the kit's flop models a delay on Q and Q_N
    models=$out/models
    mkdir -p "$models"
    awk -v delay="$q_delay_ns" '
        /^module / { flop = 0 }
        /ihp_dff/ { flop = 1 }
        { lines[NR] = $0; module_of[NR] = name }
        /^module / { name = $2 }
        /ihp_dff/ { flops[name] = 1 }
        END {
            for (i = 1; i <= NR; i++) {
                line = lines[i]
                if (module_of[i] in flops && line ~ /^[ \t]*buf \((Q|Q_N), int_fwire_IQN?\);/) {
                    sub(/buf \(/, "buf #(" delay ") (", line)
                    changed++
                }
                print line
            }
            print changed > "/dev/stderr"
        }' "$cells/sg13g2_stdcell.v" > "$models/sg13g2_stdcell.v" 2> "$models/changed.txt"
    changed=$(cat "$models/changed.txt")
    [ "${changed:-0}" -gt 0 ] || fail "no flop output found to delay in $cells/sg13g2_stdcell.v"
    echo "delayed $changed flop outputs by $q_delay_ns ns in the cell models"

    # Add the SRAM models that the netlists use
    sources=(tb/echo_engine_tb.sv "$top_netlist" "$partition_netlist")
    for macro in $(grep -ho '\bRM_IHPSG13_[A-Za-z0-9_]*' "$top_netlist" "$partition_netlist" | sort -u); do
        need_file "$srams/$macro.v" "SRAM model"
        sources+=("$srams/$macro.v")
        case "$macro" in
            RM_IHPSG13_1P_*) core=$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v ;;
            RM_IHPSG13_2P_*) core=$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v ;;
        esac
        need_file "$core" "SRAM core model"
        printf '%s\n' "${sources[@]}" | grep -qxF "$core" || sources+=("$core")
    done
    sources+=("$cells/sg13g2_udp.v" "$models/sg13g2_stdcell.v")

    echo "building the bench on $top_netlist and $partition_netlist"
    start=$SECONDS
    if ! iverilog -g2012 -s echo_engine_tb -o "$out/netlist.vvp" "${sources[@]}" > "$out/netlist_build.log" 2>&1; then
        grep -v ifnone "$out/netlist_build.log" | tail -20
        fail "Icarus build failed, see $out/netlist_build.log"
    fi
    echo "built in $((SECONDS - start)) s; running $test to edge $stop"
    log=$out/netlist_$test.log
    start=$SECONDS
    vvp -n "$out/netlist.vvp" "+test=$test" "+stop_edge=$stop" "+period_ns=7.272" > "$log" 2>&1
    status=$?
    grep -E "^(edge|test|BENCH)" "$log" | tail -12
    echo "ran in $((SECONDS - start)) s"
fi

# Judge the bench's own verdict, which fails on an unknown control output after reset
need_file "$log" "simulation log"
grep -q "unknown control output" "$log" && fail "$(grep -m1 "unknown control output" "$log")"
grep -q "BENCH FAIL" "$log" && fail "$(grep -m1 -A1 "BENCH FAIL" "$log" | tr '\n' ' ')"
grep -q "reset released" "$log" || fail "the log shows no reset release"
[ "$status" -eq 0 ] || fail "simulation ended with status $status, see $log"
[ "$(grep -v '^\S*: \$finish called' "$log" | tail -1)" = "BENCH PASS" ] || fail "no BENCH PASS at the end of $log"
echo "PASS reset_four_state $mode: no unknown control output from reset to edge $stop of $test"
