#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# check_fails.sh   Project checks must fail on their bad inputs
# ----------------------------------------------------------------------------
# usage: check_fails.sh
set -uo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
build="${CHECK_FAILS_BUILD:-$root/build/checks/cases}"
hop_db="${NXR_HOP_DB:-$root/build/nxr_hop/place.odb}"
ring_db="${NXR_RING_DB:-$root/build/nxr_ring/place.odb}"

passed=0
failed=0

verdict() {
    echo "$1"
    case "$1" in
        PASS*) passed=$((passed + 1)) ;;
        *)     failed=$((failed + 1)) ;;
    esac
}

mkdir -p "$build" || { echo "FAIL build - cannot create $build"; echo "0 passed, 1 failed"; exit 1; }

# Line of one check in a saved report
check_line() {
    grep -E "^(PASS|FAIL) $2( |$)" "$1" | head -1
}

# ----------------------------------------------------------------------------
# Floorplan check
# ----------------------------------------------------------------------------
# Each case writes a copy of the level's database with one fault, and the
# named check must pass on the database and fail on the copy.
cases="
nxr_hop   sram_corner    sram_corners
nxr_hop   sram_mirror    sram_orientation
nxr_hop   sram_keepout   sram_keepout
nxr_hop   pin_side       pin_sides
nxr_hop   pin_pair       ring_pin_pairs
nxr_hop   pin_layer      signal_layers
nxr_hop   wire_layer     signal_layers
nxr_hop   supply_layer   supply_layers
nxr_hop   scan_break     scan_chains
nxr_ring  hop_order      hop_row
nxr_ring  hop_grid       hop_grid
nxr_ring  channel        channels
nxr_ring  pin_side       pin_sides
nxr_ring  cluster_pin    cluster_pins
nxr_ring  ring_clk_west  ring_clk_corner
nxr_ring  pin_layer      signal_layers
nxr_ring  wire_layer     signal_layers
nxr_ring  scan_break     scan_chains
nxr_ring  scan_gate      scan_chains
"

floorplan() {
    NXR_DB="$1" NXR_LEVEL="$2" openroad -exit -no_init "$root/scripts/check_floorplan.tcl" > "$3" 2>&1
}

for level in nxr_hop nxr_ring; do
    database="$hop_db"
    [ "$level" = nxr_ring ] && database="$ring_db"
    base_report="$build/$level.base.txt"
    if [ ! -f "$database" ]; then
        verdict "FAIL floorplan.$level - no database $database"
        continue
    fi
    floorplan "$database" "$level" "$base_report"

    while read -r case_level fault name; do
        [ "$case_level" = "$level" ] || continue
        label="floorplan.$level.$fault"
        base_line="$(check_line "$base_report" "$name")"
        if [ "${base_line%% *}" != PASS ]; then
            verdict "FAIL $label - $name does not pass on $database, so the case shows nothing (${base_line:-no line})"
            continue
        fi

        bad_db="$build/$level.$fault.odb"
        rm -f "$bad_db"
        if ! NXR_DB="$database" NXR_FAULT="$fault" NXR_BAD_DB="$bad_db" \
             openroad -exit -no_init "$root/tests/cases/floorplan_faults.tcl" > "$build/$level.$fault.log" 2>&1 \
           || [ ! -f "$bad_db" ]; then
            verdict "FAIL $label - the bad copy was not written, see $build/$level.$fault.log"
            continue
        fi

        report="$build/$level.$fault.txt"
        floorplan "$bad_db" "$level" "$report"
        status=$?
        line="$(check_line "$report" "$name")"
        if [ "$status" -ne 0 ] && [ "${line%% *}" = FAIL ]; then
            verdict "PASS $label $line"
        else
            verdict "FAIL $label - $name did not fail on the bad copy (status $status, ${line:-no line})"
        fi
    done <<< "$cases"
done

# ----------------------------------------------------------------------------
# Four-state check
# ----------------------------------------------------------------------------
# Each patch is applied to a copy of the RTL, which must then show an unknown
# control output. The unpatched RTL must pass.
if "$root/scripts/four_state.sh" > "$build/four_state.base.txt" 2>&1; then
    base_good=1
else
    base_good=0
fi

for patch_file in "$root"/tests/cases/four_state_*.patch; do
    label="four_state.$(basename "$patch_file" .patch)"
    if [ ! -f "$patch_file" ]; then
        verdict "FAIL four_state - no patch in tests/cases"
        break
    fi
    if ! head -1 "$patch_file" | grep -q "deliberate test bug"; then
        verdict "FAIL $label - the first line does not say deliberate test bug"
        continue
    fi
    if [ "$base_good" -ne 1 ]; then
        verdict "FAIL $label - the unpatched RTL does not pass, see $build/four_state.base.txt"
        continue
    fi

    copy="$build/$(basename "$patch_file" .patch)"
    rm -rf "$copy"
    mkdir -p "$copy"
    cp -r "$root/rtl" "$copy/rtl"
    if ! (cd "$copy" && patch -p1 --quiet < "$patch_file") > "$copy.patch.log" 2>&1; then
        verdict "FAIL $label - the patch does not apply, see $copy.patch.log"
        continue
    fi

    report="$copy.txt"
    NXR_RTL="$copy/rtl" FOUR_STATE_BUILD="$copy/sim" "$root/scripts/four_state.sh" > "$report" 2>&1
    status=$?
    unknown="$(grep -E '^FAIL [a-z_]+\.[a-z0-9_]+ unknown' "$report" | head -1)"
    if [ "$status" -ne 0 ] && [ -n "$unknown" ]; then
        verdict "PASS $label $unknown"
    else
        verdict "FAIL $label - no unknown output reported (status $status), see $report"
    fi
done

echo "$passed passed, $failed failed"
if [ "$failed" -eq 0 ]; then
    exit 0
fi
exit 1
