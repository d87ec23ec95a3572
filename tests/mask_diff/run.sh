#!/usr/bin/env bash
# Mask difference of two small GDS files that differ on M2 alone

set -uo pipefail
cd "$(dirname "$0")/../.."
python=${PYTHON_EXE:-/opt/eda/bin/python3}
work=build/spare_scripts/tests/mask_diff
rm -rf "$work" && mkdir -p "$work"
misses=0

note() { echo "test_mask_diff: $*"; }
miss() { echo "test_mask_diff: MISS, $*"; misses=$((misses + 1)); }

# Run the comparison and expect an exit status; the log is left in $work/last.log
expect() {
    local wanted=$1
    local label=$2
    shift 2
    note "$label, expecting exit $wanted"
    "$python" scripts/mask_diff.py "$@" > "$work/last.log" 2>&1
    local status=$?
    sed 's/^/    /' "$work/last.log"
    if [ $status -eq "$wanted" ]; then
        note "$label: exit $status as expected"
        return 0
    fi
    miss "$label: exit $status, expected $wanted"
    return 1
}

# Expect the changed layers of a JSON file
expect_changed() {
    local file=$1
    local wanted=$2
    local found
    found=$("$python" -c 'import json, sys; print(",".join(json.load(open(sys.argv[1]))["changed"]))' "$file" 2>&1)
    if [ "$found" = "$wanted" ]; then
        note "changed layers: $found, as expected"
    else
        miss "changed layers: $found, expected $wanted"
    fi
}

# Write the frozen and the ECO layout, and a pair that differs in one label
# Both place one unit cell four times under the top. The ECO moves one M2 wire of the top by 1 um.
note "writing $work/frozen.gds and $work/eco.gds"
if ! "$python" - "$work" <<'EOF'
import sys
import klayout.db as db

folder = sys.argv[1]
for name, shift in (("frozen", 0), ("eco", 1000)):
    layout = db.Layout()
    layout.dbu = 0.001
    m1 = layout.layer(19, 0)
    m2 = layout.layer(20, 0)
    v1 = layout.layer(21, 0)
    m1_pin = layout.layer(19, 251)
    unit = layout.create_cell("unit")
    unit.shapes(m1).insert(db.Box(0, 0, 2000, 200))
    unit.shapes(v1).insert(db.Box(100, 50, 200, 150))
    unit.shapes(m1_pin).insert(db.Text("A", db.Trans(db.Vector(150, 100))))
    top = layout.create_cell("small")
    for index in range(4):
        top.insert(db.CellInstArray(unit.cell_index(), db.Trans(db.Vector(index * 3000, 0))))
    top.shapes(m2).insert(db.Box(0, 1000, 10000, 1200))
    top.shapes(m2).insert(db.Box(shift, 2000, 5000 + shift, 2200))
    layout.write(f"{folder}/{name}.gds")

    # Add a pin label to the frozen top, then move it by 0.2 um
    if name == "frozen":
        top.shapes(m1_pin).insert(db.Text("Y", db.Trans(db.Vector(500, 100))))
        layout.write(f"{folder}/frozen_label.gds")
        top.shapes(m1_pin).clear()
        top.shapes(m1_pin).insert(db.Text("Y", db.Trans(db.Vector(700, 100))))
        layout.write(f"{folder}/moved_label.gds")
EOF
then
    miss "the test layouts could not be written with $python"
fi
printf 'not a GDS file\n' > "$work/text.gds"

# Check the report
expect 0 "frozen against ECO" "$work/frozen.gds" "$work/eco.gds" --json "$work/diff.json"
expect_changed "$work/diff.json" M2
expect 0 "frozen against ECO, XOR over the whole layout" "$work/frozen.gds" "$work/eco.gds" --full \
    --json "$work/full.json"
expect_changed "$work/full.json" M2
expect 0 "frozen against itself" "$work/frozen.gds" "$work/frozen.gds" --json "$work/same.json"
expect_changed "$work/same.json" ""
expect 0 "a label of the top moved" "$work/frozen_label.gds" "$work/moved_label.gds" --json "$work/label.json"
expect_changed "$work/label.json" M1.pin

# Check held layers
expect 1 "M2 held" "$work/frozen.gds" "$work/eco.gds" --held M2
expect 1 "layer 20 held by number" "$work/frozen.gds" "$work/eco.gds" --held 19,20
expect 0 "M1, V1 and M1.pin held" "$work/frozen.gds" "$work/eco.gds" --held M1,V1,M1.pin
expect 2 "held layer with an unknown name" "$work/frozen.gds" "$work/eco.gds" --held Metal2

# Check unreadable input
expect 2 "missing ECO file" "$work/frozen.gds" "$work/none.gds"
expect 2 "text file as the frozen GDS" "$work/text.gds" "$work/eco.gds"
expect 2 "top cell in neither file" "$work/frozen.gds" "$work/eco.gds" --top other

if [ $misses -eq 0 ]; then
    echo "test_mask_diff: PASS, each pair named exactly its changed layer, held layers and wrong inputs failed as expected"
    exit 0
fi
echo "test_mask_diff: FAIL, $misses misses"
exit 1
