#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# scan_shift.sh   Scan shift simulation of the hop and ring netlists
# ----------------------------------------------------------------------------
# usage: scan_shift.sh [nxr_hop] [nxr_ring]
#        NXR_HOP_NETLIST, NXR_RING_NETLIST select the netlists
set -uo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
levels="${*:-nxr_hop nxr_ring}"
hop_netlist="${NXR_HOP_NETLIST:-$root/build/nxr_hop/final.v}"
ring_netlist="${NXR_RING_NETLIST:-$root/build/nxr_ring/final.v}"
build="${SCAN_SHIFT_BUILD:-$root/build/checks/scan}"
compile_seconds="${SCAN_SHIFT_COMPILE_TIMEOUT:-900}"
run_seconds="${SCAN_SHIFT_RUN_TIMEOUT:-300}"
export FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}"

passed=0
failed=0

verdict() {
    echo "$1"
    case "$1" in
        PASS*) passed=$((passed + 1)) ;;
        *)     failed=$((failed + 1)) ;;
    esac
}

finish() {
    echo "$passed passed, $failed failed"
    if [ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]; then
        exit 0
    fi
    exit 1
}

mkdir -p "$build" || { verdict "FAIL build - cannot create $build"; finish; }

for tool in verilator python3; do
    if ! command -v "$tool" > /dev/null; then
        verdict "FAIL tools - $tool is not installed"
        finish
    fi
done

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
# The platform's combinational models with the project's own sequential
# models, which keep flops on deep and shallow clock branches in order.
source "$root/scripts/cell_models.sh"

platform="$FLOW_HOME/platforms/asap7/verilog/stdcell"
if ! models="$(cell_models "$platform"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_*.v "$platform/empty.v" \
                "$root/tests/models/asap7_sequential.v" "$root/tests/models/ICGx1_ASAP7_75t_L.sv")"; then
    verdict "FAIL models - ASAP7 cell models missing under $platform or tests/models"
    finish
fi
mapfile -t model_files <<< "$models"

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------
for level in $levels; do
    case "$level" in
        nxr_hop)  netlists=("$hop_netlist"); chains=8 ;;
        nxr_ring) netlists=("$ring_netlist" "$hop_netlist"); chains=12 ;;
        *)        verdict "FAIL $level - unknown level"; continue ;;
    esac
    work="$build/$level"
    bench="$root/tests/scan/${level}_scan_tb.sv"
    sources=("$root/rtl/nxr_pkg.sv" "$root/tests/scan/nxr_scan_checker.sv" "$bench"
             "$root/rtl/macro/fakeram_256x64.sv" "${model_files[@]}")
    missing=""
    for file in "${sources[@]}" "${netlists[@]}"; do
        [ -f "$file" ] || missing="$missing $file"
    done
    if [ -n "$missing" ]; then
        verdict "FAIL $level.files - missing$missing"
        continue
    fi
    rm -rf "$work"
    mkdir -p "$work"

    # Fill, tap and decap cells have no ports and only slow the compile down.
    compiled=()
    for file in "${netlists[@]}"; do
        copy="$work/$(basename "$(dirname "$file")")_$(basename "$file")"
        grep -Ev '^ *[A-Za-z0-9_]+ +[^ ]+ +\(\);$' "$file" > "$copy"
        compiled+=("$copy")
    done

    # Expected chains from the netlist
    python3 "$root/tests/scan/scan_trace.py" "$level" "${netlists[@]}" > "$work/trace.txt" 2>&1
    trace_status=$?
    plusargs=()
    while read -r word chain _ length _ inversions; do
        plusargs+=("+length$chain=$length" "+inversions$chain=$inversions")
    done < <(grep -E '^chain [0-9]+ flops [0-9]+ inversions [0-9]+$' "$work/trace.txt")
    while read -r line; do
        verdict "FAIL $level.trace - ${line#error: }"
    done < <(grep '^error' "$work/trace.txt")
    if [ "$trace_status" -ne 0 ] && ! grep -q '^error' "$work/trace.txt"; then
        verdict "FAIL $level.trace - tracer ended with status $trace_status, see $work/trace.txt"
    elif [ "$trace_status" -eq 0 ]; then
        flops="$(sed -n "s/^$level scan flops \([0-9]*\)$/\1/p" "$work/trace.txt")"
        verdict "PASS $level.trace $((${#plusargs[@]} / 2)) chains traced, all $flops scan flops of $level on a chain"
    fi

    # Compile
    if ! timeout "$compile_seconds" verilator --binary --timing -j 3 --threads 1 \
            -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --timescale 1ns/1ps \
            --Mdir "$work/obj" --top-module "${level}_scan_tb" -o sim "${sources[@]}" "${compiled[@]}" \
            > "$work/compile.log" 2>&1; then
        verdict "FAIL $level.compile - verilator failed or timed out, see $work/compile.log"
        continue
    fi

    # Shift
    timeout "$run_seconds" "$work/obj/sim" "${plusargs[@]}" > "$work/sim.log" 2>&1
    status=$?
    count=0
    while read -r word rest; do
        verdict "$word $level.$rest"
        count=$((count + 1))
    done < <(grep -E '^(PASS|FAIL) chain ' "$work/sim.log" | sed -E 's/^(PASS|FAIL) chain ([0-9]+):/\1 chain\2/')
    while read -r line; do
        verdict "FAIL $level.${line#FAIL }"
    done < <(grep -E '^FAIL ' "$work/sim.log" | grep -Ev '^FAIL chain ')
    if [ "$status" -ne 0 ]; then
        verdict "FAIL $level.simulation - ended with status $status, see $work/sim.log"
    elif [ "$count" -ne "$chains" ]; then
        verdict "FAIL $level.simulation - $count chain results for $chains chains, see $work/sim.log"
    fi
done

finish
