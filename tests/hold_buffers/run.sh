#!/usr/bin/env bash
# Hold-buffer count on wrong inputs

set -uo pipefail
cd "$(dirname "$0")/../.."
work=$(mktemp -d /tmp/test_hold_buffers.XXXXXX)
trap 'rm -rf "$work"' EXIT
misses=0

# Write a DEF with some hold buffers and other cells
#   $1 path  $2 hold buffers  $3 1 for a complete COMPONENTS section
write_def() {
    local total=$(($2 + 3))
    {
        echo "VERSION 5.8 ;"
        echo "DESIGN small ;"
        echo "COMPONENTS $total ;"
        for index in $(seq 1 "$2"); do
            echo "    - hold$index HB2xp67_ASAP7_75t_R + PLACED ( 0 0 ) N ;"
        done
        echo "    - input1 BUFx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;"
        echo "    - rebuffer7 HB1xp67_ASAP7_75t_R + PLACED ( 0 0 ) N ;"
        echo "    - \\u_unit.q\\[0\\] DFFHQNx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;"
        if [ "$3" = 1 ]; then
            echo "END COMPONENTS"
        fi
        echo "END DESIGN"
    } > "$1"
}

# Expect one outcome of the check
#   $1 pass or fail  $2 label  then the check's arguments
expect() {
    local wanted=$1
    local label=$2
    shift 2
    echo "test_hold_buffers: $label, expecting $wanted"
    python3 scripts/hold_buffers.py "$@" > "$work/last.log" 2>&1
    local status=$?
    sed 's/^/    /' "$work/last.log"
    if { [ "$wanted" = pass ] && [ $status -eq 0 ]; } || { [ "$wanted" = fail ] && [ $status -ne 0 ]; }; then
        echo "test_hold_buffers: $label: as expected"
    else
        echo "test_hold_buffers: $label: MISSED, exit $status"
        misses=$((misses + 1))
    fi
}

write_def "$work/few.def" 4 1
write_def "$work/many.def" 6 1
write_def "$work/cut.def" 4 0
expect pass "4 hold buffers under a limit of 5" --level small="$work/few.def":5
expect fail "6 hold buffers over a limit of 5" --level small="$work/many.def":5
expect fail "a cut COMPONENTS section" --level small="$work/cut.def":5
expect fail "a missing DEF" --level small="$work/missing.def":5
expect fail "a level written without a limit" --level small="$work/few.def"

if [ $misses -ne 0 ]; then
    echo "test_hold_buffers: $misses cases missed"
    exit 1
fi
echo "test_hold_buffers: PASS, the good input passed and every wrong input failed"
