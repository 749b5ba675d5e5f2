#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# check_target_fails.sh   Target checks must fail on their bad inputs
# ----------------------------------------------------------------------------
# usage: check_target_fails.sh
# NXR_HOP_DB, NXR_RING_DB, NXR_HOP_IR and TARGET_FAILS_BUILD override the
# defaults below.
set -uo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
build="${TARGET_FAILS_BUILD:-$root/build/checks/target_cases}"
hop_db="${NXR_HOP_DB:-$root/build/nxr_hop/final.odb}"
hop_ir="${NXR_HOP_IR:-$root/build/signoff/nxr_hop/ir}"
ring_db="${NXR_RING_DB:-$root/build/nxr_ring/final.odb}"
[ -n "${NXR_RING_DB:-}" ] || [ -f "$ring_db" ] || ring_db="$root/build/nxr_ring/place.odb"

openroad_python() {
    openroad -python -exit -no_init -threads 2 "$@" < /dev/null
}

passed=0
failed=0

verdict() {
    echo "$1"
    case "$1" in
        PASS*) passed=$((passed + 1)) ;;
        *)     failed=$((failed + 1)) ;;
    esac
}

# The named item must fail and the check must exit non-zero
expect_fail() {
    local label="$1" item="$2" report="$3" status="$4"
    local line
    line="$(grep -E "^FAIL $item " "$report" | head -1)"
    if [ "$status" -ne 0 ] && [ -n "$line" ]; then
        verdict "PASS $label $line"
    else
        verdict "FAIL $label - $item did not fail (status $status), see $report"
    fi
}

mkdir -p "$build" || { echo "FAIL build - cannot create $build"; echo "0 passed, 1 failed"; exit 1; }
echo "note: hop $hop_db, top $ring_db, hop IR $hop_ir"

# ----------------------------------------------------------------------------
# Utilization, channels and SLVT share
# ----------------------------------------------------------------------------
cases="
hop_overfull  hop   utilization.nxr_hop
hop_slvt      hop   slvt_share.nxr_hop
ring_channel  ring  channels.nxr_ring
ring_band     ring  north_band.nxr_ring
ring_slvt     ring  slvt_share.nxr_ring
"

while read -r fault level item; do
    [ -n "$fault" ] || continue
    label="targets.$fault"
    good="$hop_db"
    [ "$level" = ring ] && good="$ring_db"
    bad="$build/$fault.odb"
    rm -f "$bad"
    if ! openroad_python "$root/tests/cases/target_faults.py" "$fault" "$good" "$bad" > "$build/$fault.log" 2>&1 \
       || [ ! -f "$bad" ]; then
        verdict "FAIL $label - the bad copy was not written, see $build/$fault.log"
        continue
    fi
    if [ "$level" = hop ]; then
        openroad_python "$root/scripts/check_targets.py" --hop-db "$bad" --ring-db "$ring_db" > "$build/$fault.txt" 2>&1
    else
        openroad_python "$root/scripts/check_targets.py" --hop-db "$hop_db" --ring-db "$bad" > "$build/$fault.txt" 2>&1
    fi
    expect_fail "$label" "$item" "$build/$fault.txt" $?
done <<< "$cases"

# ----------------------------------------------------------------------------
# Clock-buffer IR drop
# ----------------------------------------------------------------------------
# The top's voltage files are made up from its database, so the good case
# must pass and each other case must fail on its own item.
ir_build="$build/clock_ir"
if ! openroad_python "$root/tests/cases/clock_ir_faults.py" "$hop_ir" "$ring_db" "$ir_build" > "$build/clock_ir.log" 2>&1; then
    verdict "FAIL clock_ir - the cases were not written, see $build/clock_ir.log"
else
    clock_ir() {
        openroad_python "$root/scripts/check_clock_ir.py" --hop-db "$hop_db" --ring-db "$ring_db" \
            --hop-ir "$ir_build/$1/hop" --ring-ir "$ir_build/$1/ring" > "$ir_build/$1.txt" 2>&1
    }

    if clock_ir good && ! grep -q '^FAIL' "$ir_build/good.txt"; then
        verdict "PASS clock_ir.good $(grep -c '^PASS' "$ir_build/good.txt") items pass on the good files"
    else
        verdict "FAIL clock_ir.good - the good files do not pass, see $ir_build/good.txt"
    fi

    ir_cases="
hop_hot_cell   clock_ir.hop_cells.VDD
level_sum      clock_ir.hop_cells.VSS
ring_hot_cell  clock_ir.ring_cells.VDD
truncated      clock_ir.nxr_hop
missing_rail   clock_ir.nxr_hop
missing_cell   clock_ir.nxr_hop
ring_missing   clock_ir.hop_cells.VDD
"
    while read -r fault item; do
        [ -n "$fault" ] || continue
        clock_ir "$fault"
        expect_fail "clock_ir.$fault" "$item" "$ir_build/$fault.txt" $?
    done <<< "$ir_cases"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
