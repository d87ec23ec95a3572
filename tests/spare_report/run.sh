#!/usr/bin/env bash
# Spare report on small levels: good, a far register, a used spare, unreadable input

set -uo pipefail
cd "$(dirname "$0")/../.."
cases=tests/cases/spare_report
work=build/spare_scripts/tests/spare_report
rm -rf "$work" && mkdir -p "$work"
misses=0

note() { echo "test_spare_report: $*"; }
miss() { echo "test_spare_report: MISS, $*"; misses=$((misses + 1)); }

# Run the report and expect an exit status; the log is left in $work/last.log
expect() {
    local wanted=$1
    local label=$2
    shift 2
    note "$label, expecting exit $wanted"
    python3 scripts/spare_report.py --lef "$cases/cells.lef" "$@" > "$work/last.log" 2>&1
    local status=$?
    sed 's/^/    /' "$work/last.log"
    if [ $status -eq "$wanted" ]; then
        note "$label: exit $status as expected"
        return 0
    fi
    miss "$label: exit $status, expected $wanted"
    return 1
}

# Expect a line in the last log
expect_line() {
    local label=$1
    local pattern=$2
    if grep -Eq "$pattern" "$work/last.log"; then
        note "$label: found"
    else
        miss "$label: no line matches /$pattern/"
    fi
}

# Expect a figure in a JSON file
expect_figure() {
    local file=$1
    local key=$2
    local wanted=$3
    local found
    found=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))[sys.argv[2]])' "$file" "$key" 2>&1)
    if [ "$found" = "$wanted" ]; then
        note "$key is $found as expected"
    else
        miss "$key is $found, expected $wanted"
    fi
}

# Check the good level, whose worst register is scan_reg at 15.513 um from module 00
expect 0 "good level, both modules complete, limit 20 um" --def "$cases/good.def" \
    --require-complete --max-distance 20 --json "$work/good.json"
expect_figure "$work/good.json" modules 2
expect_figure "$work/good.json" spare_cells 34
expect_figure "$work/good.json" placed_cells 43
expect_figure "$work/good.json" worst_distance_um 15.513
expect_figure "$work/good.json" worst_register scan_reg
expect_line "tap cells counted, fill, decap and the block left out" \
    "34 spare cells / 43 placed standard cells .*1 blocks and macros, 9 fill and decap"

# Check a register 62.432 um from the nearest module
expect 1 "register far from every module, limit 20 um" --def "$cases/far.def" \
    --require-complete --max-distance 20 --json "$work/far.json"
expect_line "far register named" "62\.43 um +far_reg"
expect_figure "$work/far.json" worst_register far_reg

# Check a used spare
expect 1 "module 01 with a used NAND2, complete modules required" --def "$cases/used.def" --require-complete
expect_line "used spare named" "spare_01_nand2x1_0 used"
expect_line "by-kind table counts it used" "^ +nand2x1 +2 +1 +1$"
expect 0 "the same level without --require-complete" --def "$cases/used.def"

# Check unreadable input
head -n 20 "$cases/good.def" > "$work/truncated.def"
sed 's/ TAPCELL_ASAP7_75t_R / TAPCELL_MISSING /' "$cases/good.def" > "$work/unknown.def"
grep -v '^ *- spare_' "$cases/good.def" > "$work/no_spares.def"
grep -v '^ *- \(reg_\|scan_reg\)' "$cases/good.def" > "$work/no_registers.def"
expect 2 "DEF cut off inside COMPONENTS" --def "$work/truncated.def"
expect 2 "missing DEF" --def "$work/none.def"
expect 2 "master without a LEF macro" --def "$work/unknown.def"
expect 2 "level without spares" --def "$work/no_spares.def"
expect 2 "level without registers" --def "$work/no_registers.def"
expect 2 "LEF given as the DEF" --def "$cases/cells.lef"

if [ $misses -eq 0 ]; then
    echo "test_spare_report: PASS, the good level passed and every wrong one failed as expected"
    exit 0
fi
echo "test_spare_report: FAIL, $misses misses"
exit 1
