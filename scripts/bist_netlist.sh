#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# bist_netlist.sh   Memory BIST simulation of the ring netlists
# ----------------------------------------------------------------------------
# usage: bist_netlist.sh [case file]
#        NXR_HOP_NETLIST, NXR_RING_NETLIST select the netlists. A case file
#        holds plusargs for the testbench, one a line, # for comments.
set -uo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
case_file="${1:-}"
hop_netlist="${NXR_HOP_NETLIST:-$root/build/nxr_hop/final.v}"
ring_netlist="${NXR_RING_NETLIST:-$root/build/nxr_ring/final.v}"
build="${BIST_NETLIST_BUILD:-$root/build/checks/bist}"
compile_seconds="${BIST_NETLIST_COMPILE_TIMEOUT:-900}"
run_seconds="${BIST_NETLIST_RUN_TIMEOUT:-300}"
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

if ! command -v verilator > /dev/null; then
    verdict "FAIL tools - verilator is not installed"
    finish
fi

plusargs=()
if [ -n "$case_file" ]; then
    if [ ! -f "$case_file" ]; then
        verdict "FAIL case - no file $case_file"
        finish
    fi
    mapfile -t plusargs < <(grep -Ev '^[[:space:]]*(#|$)' "$case_file")
    echo "case $case_file: ${plusargs[*]}"
fi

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
# Sources
# ----------------------------------------------------------------------------
netlists=("$ring_netlist" "$hop_netlist")
sources=("$root/rtl/nxr_pkg.sv" "$root/tests/bist/nxr_ring_bist_tb.sv" "$root/rtl/macro/fakeram_256x64.sv"
         "${model_files[@]}")
missing=""
for file in "${sources[@]}" "${netlists[@]}"; do
    [ -f "$file" ] || missing="$missing $file"
done
if [ -n "$missing" ]; then
    verdict "FAIL files - missing$missing"
    finish
fi
work="$build/nxr_ring"
rm -rf "$work"
mkdir -p "$work"

# Fill, tap and decap cells have no ports and only slow the compile down.
compiled=()
for file in "${netlists[@]}"; do
    copy="$work/$(basename "$(dirname "$file")")_$(basename "$file")"
    grep -Ev '^ *[A-Za-z0-9_]+ +[^ ]+ +\(\);$' "$file" > "$copy"
    compiled+=("$copy")
done
sram_count="$(grep -c '^ *fakeram_256x64 ' "$hop_netlist")"
hop_count="$(grep -c '^ *nxr_hop ' "$ring_netlist")"
if [ "$sram_count" -ne 2 ] || [ "$hop_count" -ne 8 ]; then
    verdict "FAIL netlists - $hop_count hop instances of $sram_count SRAMs each, expected 8 of 2"
fi

# ----------------------------------------------------------------------------
# Compile and run
# ----------------------------------------------------------------------------
if ! timeout "$compile_seconds" verilator --binary --timing -j 3 --threads 1 \
        -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --timescale 1ns/1ps \
        --Mdir "$work/obj" --top-module nxr_ring_bist_tb -o sim "${sources[@]}" "${compiled[@]}" \
        > "$work/compile.log" 2>&1; then
    verdict "FAIL compile - verilator failed or timed out, see $work/compile.log"
    finish
fi

timeout "$run_seconds" "$work/obj/sim" "${plusargs[@]}" > "$work/sim.log" 2>&1
status=$?
grep -E '^fault: ' "$work/sim.log"
while read -r line; do
    verdict "$line"
done < <(grep -E '^(PASS|FAIL) ' "$work/sim.log")
if [ "$status" -ne 0 ]; then
    verdict "FAIL simulation - ended with status $status, see $work/sim.log"
elif ! grep -qE '^[0-9]+ passed, [0-9]+ failed$' "$work/sim.log"; then
    verdict "FAIL simulation - no summary line, see $work/sim.log"
fi
for index in $(seq 0 15); do
    hop=$((index / 2))
    side=east
    [ $((index % 2)) -eq 1 ] && side=west
    for source in ahb tap; do
        if ! grep -qE "^(PASS|FAIL) $source\.hop$hop\.$side fail flag " "$work/sim.log"; then
            verdict "FAIL $source.hop$hop.$side - no result read back from the BIST started by $source"
        fi
    done
done

finish
