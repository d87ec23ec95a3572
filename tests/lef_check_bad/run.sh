#!/usr/bin/env bash
# LEF pin check on LEFs written from the reference tables: as written, with one pin moved, unreadable

set -uo pipefail
cd "$(dirname "$0")/../.."
tech=${1:?usage: run.sh TECH_LEF}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
misses=0

note() { echo "test_lef_check: $*"; }
miss() { echo "test_lef_check: FAIL, $*"; misses=$((misses + 1)); }

# Run compare and expect an exit status; the log is left in $work/last.log
expect() {
    local wanted=$1
    local label=$2
    shift 2
    note "$label, expecting exit $wanted"
    python3 scripts/lef_pins.py compare "$@" > "$work/last.log" 2>&1
    local status=$?
    sed 's/^/    /' "$work/last.log"
    if [ $status -eq "$wanted" ]; then
        note "$label: exit $status as expected"
        return 0
    fi
    miss "$label: exit $status, expected $wanted"
    return 1
}

# Move the first signal pin of LAYER with one shape by one track of that layer, in a copy of a LEF.
# Prints the pin's name; only that pin's RECT line changes.
move_pin() {
    python3 - "$tech" "$@" <<'EOF'
import re, sys
tech, table, layer, source, target = sys.argv[1:]
pitch = direction = None
inside = False
for line in open(tech):
    words = line.split()
    if words[:2] == ["LAYER", layer]:
        inside = True
    elif inside and words[:2] == ["END", layer]:
        break
    elif inside and words and words[0] == "PITCH" and pitch is None:
        pitch = float(words[1])
    elif inside and words and words[0] == "DIRECTION" and direction is None:
        direction = words[1]
if pitch is None or direction not in ("HORIZONTAL", "VERTICAL"):
    sys.exit(f"no pitch or direction of {layer} in {tech}")
shapes = {}
for line in open(table):
    words = line.split()
    if words and words[0] == "pin":
        shapes.setdefault(words[1], []).append(words[2:])
name = next(name for name, rows in shapes.items() if len(rows) == 1 and rows[0][1] == "SIGNAL" and rows[0][2] == layer)
# A vertical layer's tracks step in x, a horizontal layer's in y.
axes = (0, 2) if direction == "VERTICAL" else (1, 3)
lines = open(source).read().split("\n")
start = lines.index(f"  PIN {name}")
end = lines.index(f"  END {name}", start)
moved = 0
for number in range(start, end):
    words = lines[number].split()
    if words and words[0] == "RECT":
        values = [float(value) for value in words[1:5]]
        for axis in axes:
            values[axis] += pitch
        lines[number] = "        RECT  " + " ".join(f"{value:.3f}" for value in values) + " ;"
        moved += 1
if moved != 1:
    sys.exit(f"pin {name} has {moved} RECT lines")
open(target, "w").write("\n".join(lines))
print(f"{name} {layer} {direction.lower()} {pitch:.3f}")
EOF
}

# Engine pins on M5, the block's east and west pins on M4
for case in tile_engine:M5 leiria_ec:M4; do
    macro=${case%%:*}
    layer=${case##*:}
    table=tests/cases/lef/$macro.pins
    note "$macro: writing $work/$macro.lef from $table"
    python3 scripts/lef_pins.py lef "$table" -o "$work/$macro.lef" | sed 's/^/    /'
    if expect 0 "$macro: LEF written from the table" "$work/$macro.lef" "$macro" "$table"; then
        grep -q "^LEF CHECK PASSED" "$work/last.log" || miss "$macro: no LEF CHECK PASSED line"
    fi

    moved=$(move_pin "$table" "$layer" "$work/$macro.lef" "$work/${macro}_moved.lef") || { miss "$macro: cannot move a pin"; continue; }
    read -r pin _ axis pitch <<< "$moved"
    changed=$(diff "$work/$macro.lef" "$work/${macro}_moved.lef" | grep -c '^[<>]')
    note "$macro: moved $pin by one $layer track ($pitch um, $axis layer), $changed lines of the LEF differ"
    [ "$changed" -eq 2 ] || miss "$macro: the moved LEF differs in $changed lines, expected 2"
    if expect 1 "$macro: $pin moved" "$work/${macro}_moved.lef" "$macro" "$table"; then
        grep -qF "DIFF: moved pin $pin:" "$work/last.log" || miss "$macro: the report does not name $pin as moved"
        diffs=$(grep -c "DIFF:" "$work/last.log")
        [ "$diffs" -eq 1 ] || miss "$macro: $diffs differences reported, expected 1"
        grep -q "^LEF CHECK FAILED" "$work/last.log" || miss "$macro: no LEF CHECK FAILED line"
    fi
done

# Files that cannot be read and a line that cannot be parsed
expect 2 "missing LEF" "$work/missing.lef" tile_engine tests/cases/lef/tile_engine.pins
expect 2 "folder for a LEF" "$work" tile_engine tests/cases/lef/tile_engine.pins
expect 2 "missing table" "$work/tile_engine.lef" tile_engine "$work/missing.pins"
{ cat tests/cases/lef/tile_engine.pins; echo "pin clk INPUT SIGNAL M5 56.5"; } > "$work/bad_line.pins"
expect 2 "table with a line that cannot be parsed" "$work/tile_engine.lef" tile_engine "$work/bad_line.pins"
sed 's/^  PIN bs_data\[0\]$/  PIN bs_data[0]\n    UNKNOWN_KEYWORD 1 ;/' "$work/tile_engine.lef" > "$work/bad_statement.lef"
expect 2 "LEF with a statement that cannot be parsed" "$work/bad_statement.lef" tile_engine tests/cases/lef/tile_engine.pins

if [ $misses -ne 0 ]; then
    echo "test_lef_check: FAIL, $misses misses"
    exit 1
fi
echo "test_lef_check: PASS, the LEFs from the tables pass, a moved pin fails and names it, unreadable input gives exit 2"
