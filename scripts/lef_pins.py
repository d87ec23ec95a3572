#!/usr/bin/env python3
# Outline and pins of a macro's LEF, as a table, compared with a table, or written back as a LEF
#
#   table LEF MACRO -o FILE    sorted table of the outline and of every pin shape
#   compare LEF MACRO TABLE    every difference between a LEF and a table
#                              exit 0 equal, 1 on a difference, 2 on a file or line it cannot read
#   lef TABLE -o FILE          a minimal LEF of the macro in a table
#
# Compared: CLASS, SIZE, ORIGIN (0 0 when absent), SYMMETRY (none when absent), and for every pin
# its name, DIRECTION, USE and the layer and rectangle of every PORT shape. Supply pins (USE POWER
# or GROUND) are compared in the same way and reported apart. Obstructions, FOREIGN, SITE,
# PROPERTY and antenna figures are read and not compared. The shapes of all the PORTs of a pin
# are compared as one set. A statement that the reader does not know is an error, never skipped.

import argparse
import os
import re
import shlex
import sys

SCRIPT = "scripts/lef_pins.py"
UNITS = 1000  # table coordinates in nm, written in um with 3 decimals
SUPPLY_USES = ("POWER", "GROUND")

# Statements read and deliberately not compared
MACRO_IGNORED = {"FOREIGN", "SITE", "PROPERTY", "EEQ", "LEQ", "SOURCE", "FIXEDMASK", "DENSITY"}
PIN_IGNORED = {"SHAPE", "TAPERRULE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY",
               "PROPERTY", "ANTENNAMODEL"}
LIBRARY_IGNORED = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "NOWIREEXTENSIONATPIN"}


class InputError(Exception):
    """A file that cannot be read or a line that cannot be parsed."""


def progress(message):
    print(f"lef_pins: {message}", flush=True)


def nm(text, where):
    """Coordinate in um to an integer of nm, which must be exact."""
    try:
        value = float(text)
    except ValueError:
        raise InputError(f"{where}: '{text}' is not a number")
    scaled = value * UNITS
    if abs(scaled - round(scaled)) > 1e-6:
        raise InputError(f"{where}: {text} um is not on the 0.001 um grid of the table")
    return int(round(scaled))


def um(value):
    return f"{value / UNITS:.3f}"


# LEF reading

def tokens_of(path):
    """Tokens with their line numbers, comments removed, quoted strings kept whole."""
    try:
        with open(path) as handle:
            lines = handle.readlines()
    except (OSError, UnicodeDecodeError) as error:
        raise InputError(f"cannot read {path}: {error}")
    tokens = []
    for number, line in enumerate(lines, 1):
        for match in re.finditer(r'"[^"]*"|[^\s"]+', line):
            word = match.group(0)
            if word.startswith("#"):
                break
            tokens.append((word, number))
    return tokens


class Reader:
    def __init__(self, path):
        self.path = path
        self.tokens = tokens_of(path)
        self.index = 0

    def where(self, line=None):
        if line is None:
            line = self.tokens[min(self.index, len(self.tokens) - 1)][1] if self.tokens else 0
        return f"{self.path}:{line}"

    def next(self, what):
        if self.index >= len(self.tokens):
            raise InputError(f"{self.path}: file ends where {what} was expected")
        token = self.tokens[self.index]
        self.index += 1
        return token

    def statement(self, first):
        """The words of a statement up to its ';', the first word given."""
        words = [first]
        while True:
            word, line = self.next(f"';' after {first}")
            if word == ";":
                return words
            if word.endswith(";") and not word.startswith('"'):
                words.append(word[:-1])
                return words
            words.append(word)

    def end(self, name, line):
        word, end_line = self.next(f"END {name}")
        if word != name:
            raise InputError(f"{self.where(end_line)}: END {word} closes {name} of line {line}")


def read_lef(path):
    """Every macro of a LEF: outline and the shapes of each pin."""
    reader = Reader(path)
    macros = {}
    while reader.index < len(reader.tokens):
        word, line = reader.next("a statement")
        if word == "END":
            tail, _ = reader.next("LIBRARY")
            if tail != "LIBRARY":
                raise InputError(f"{reader.where(line)}: END {tail} outside any section")
            if reader.index < len(reader.tokens):
                raise InputError(f"{reader.where()}: text after END LIBRARY")
            break
        if word in LIBRARY_IGNORED:
            reader.statement(word)
        elif word == "UNITS":
            while True:
                inner, inner_line = reader.next("END UNITS")
                if inner == "END":
                    reader.end("UNITS", line)
                    break
                reader.statement(inner)
        elif word == "MACRO":
            name, _ = reader.next("the macro's name")
            macros[name] = read_macro(reader, name, line)
        else:
            raise InputError(f"{reader.where(line)}: cannot parse the statement {word} at library level")
    return macros


def read_macro(reader, name, line):
    macro = {"name": name, "class": None, "size": None, "origin": (0, 0), "symmetry": "none", "pins": {}}
    while True:
        word, word_line = reader.next(f"END {name}")
        where = reader.where(word_line)
        if word == "END":
            reader.end(name, line)
            break
        if word == "CLASS":
            words = reader.statement(word)
            if len(words) < 2:
                raise InputError(f"{where}: CLASS without a class")
            macro["class"] = " ".join(words[1:])
        elif word == "SIZE":
            words = reader.statement(word)
            if len(words) != 4 or words[2] != "BY":
                raise InputError(f"{where}: cannot parse SIZE {' '.join(words[1:])}")
            macro["size"] = (nm(words[1], where), nm(words[3], where))
        elif word == "ORIGIN":
            words = reader.statement(word)
            if len(words) != 3:
                raise InputError(f"{where}: cannot parse ORIGIN {' '.join(words[1:])}")
            macro["origin"] = (nm(words[1], where), nm(words[2], where))
        elif word == "SYMMETRY":
            words = reader.statement(word)
            if len(words) < 2 or any(value not in ("X", "Y", "R90") for value in words[1:]):
                raise InputError(f"{where}: cannot parse SYMMETRY {' '.join(words[1:])}")
            macro["symmetry"] = " ".join(sorted(set(words[1:])))
        elif word == "PIN":
            pin_name, _ = reader.next("the pin's name")
            if pin_name in macro["pins"]:
                raise InputError(f"{where}: pin {pin_name} is defined twice")
            macro["pins"][pin_name] = read_pin(reader, pin_name, word_line)
        elif word == "OBS":
            while True:
                inner, _ = reader.next("END of OBS")
                if inner == "END":
                    break
                reader.statement(inner)
        elif word in MACRO_IGNORED:
            reader.statement(word)
        else:
            raise InputError(f"{where}: cannot parse the statement {word} in macro {name}")
    if macro["class"] is None or macro["size"] is None:
        raise InputError(f"{reader.path}: macro {name} has no CLASS or no SIZE")
    return macro


def read_pin(reader, name, line):
    pin = {"direction": "-", "use": "SIGNAL", "shapes": []}
    while True:
        word, word_line = reader.next(f"END {name}")
        where = reader.where(word_line)
        if word == "END":
            reader.end(name, line)
            break
        if word == "DIRECTION":
            words = reader.statement(word)
            if len(words) < 2:
                raise InputError(f"{where}: DIRECTION without a direction")
            pin["direction"] = "_".join(words[1:])
        elif word == "USE":
            words = reader.statement(word)
            if len(words) != 2:
                raise InputError(f"{where}: cannot parse USE {' '.join(words[1:])}")
            pin["use"] = words[1]
        elif word == "PORT":
            read_port(reader, name, pin["shapes"])
        elif word in PIN_IGNORED or word.startswith("ANTENNA"):
            reader.statement(word)
        else:
            raise InputError(f"{where}: cannot parse the statement {word} in pin {name}")
    return pin


def read_port(reader, name, shapes):
    layer = None
    while True:
        word, word_line = reader.next(f"END of a PORT of {name}")
        where = reader.where(word_line)
        if word == "END":
            return
        words = reader.statement(word)
        if word == "LAYER":
            if len(words) < 2:
                raise InputError(f"{where}: LAYER without a name")
            layer = words[1]
        elif word == "CLASS":
            continue
        elif word == "RECT":
            values = words[1:]
            if values[:1] == ["MASK"]:
                values = values[2:]
            if len(values) != 4:
                raise InputError(f"{where}: cannot parse RECT {' '.join(words[1:])} in pin {name}")
            if layer is None:
                raise InputError(f"{where}: RECT before any LAYER in pin {name}")
            x1, y1, x2, y2 = (nm(value, where) for value in values)
            shapes.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        else:
            raise InputError(f"{where}: cannot compare the {word} shape of pin {name}; only LAYER and RECT are read")


def macro_of(path, name):
    progress(f"reading {path}")
    macros = read_lef(path)
    if name not in macros:
        raise InputError(f"{path}: no macro {name} (macros: {' '.join(sorted(macros)) or 'none'})")
    macro = macros[name]
    shapes = sum(len(pin["shapes"]) for pin in macro["pins"].values())
    supply = sum(1 for pin in macro["pins"].values() if pin["use"] in SUPPLY_USES)
    progress(f"macro {name}: {len(macro['pins'])} pins ({supply} supply), {shapes} shapes")
    return macro


# Tables

def table_lines(macro):
    width, height = macro["size"]
    lines = [f"macro {macro['name']}",
             f"class {macro['class']}",
             f"size {um(width)} {um(height)}",
             f"origin {um(macro['origin'][0])} {um(macro['origin'][1])}",
             f"symmetry {macro['symmetry']}"]
    rows = []
    for name, pin in macro["pins"].items():
        if not pin["shapes"]:
            rows.append((name, pin["direction"], pin["use"], "-", ()))
        for layer, *box in pin["shapes"]:
            rows.append((name, pin["direction"], pin["use"], layer, tuple(box)))
    for name, direction, use, layer, box in sorted(rows):
        coordinates = " ".join(um(value) for value in box) if box else "- - - -"
        lines.append(f"pin {name} {direction} {use} {layer} {coordinates}")
    return lines


def read_table(path):
    progress(f"reading {path}")
    try:
        with open(path) as handle:
            lines = handle.read().split("\n")
    except (OSError, UnicodeDecodeError) as error:
        raise InputError(f"cannot read {path}: {error}")
    if lines and lines[-1] == "":
        lines.pop()
    macro = {"name": None, "class": None, "size": None, "origin": None, "symmetry": None, "pins": {}}
    for number, line in enumerate(lines, 1):
        where = f"{path}:{number}"
        if line.startswith("#"):
            continue
        words = line.split()
        key = words[0] if words else ""
        if key in ("macro", "class", "symmetry") and len(words) >= 2:
            field = "name" if key == "macro" else key
            if macro[field] is not None:
                raise InputError(f"{where}: second {key} line")
            macro[field] = " ".join(words[1:])
        elif key in ("size", "origin") and len(words) == 3:
            if macro[key] is not None:
                raise InputError(f"{where}: second {key} line")
            macro[key] = (nm(words[1], where), nm(words[2], where))
        elif key == "pin" and len(words) == 9:
            name, direction, use, layer = words[1:5]
            pin = macro["pins"].setdefault(name, {"direction": direction, "use": use, "shapes": []})
            if (pin["direction"], pin["use"]) != (direction, use):
                raise InputError(f"{where}: pin {name} with a second direction or use")
            if layer == "-" and words[5:] == ["-"] * 4:
                continue
            pin["shapes"].append((layer, *(nm(value, where) for value in words[5:])))
        else:
            raise InputError(f"{where}: cannot parse the line '{line}'")
    missing = [key for key in ("name", "class", "size", "origin", "symmetry") if macro[key] is None]
    if missing:
        raise InputError(f"{path}: no {', '.join(missing)} line")
    shapes = sum(len(pin["shapes"]) for pin in macro["pins"].values())
    progress(f"table of {macro['name']}: {len(macro['pins'])} pins, {shapes} shapes")
    return macro


def write_file(path, lines):
    try:
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    except OSError as error:
        raise InputError(f"cannot write {path}: {error}")


def command_table(arguments):
    macro = macro_of(arguments.lef, arguments.macro)
    command = " ".join(shlex.quote(word) for word in
                       [SCRIPT, "table", arguments.lef, arguments.macro, "-o", arguments.output]
                       + (["--source", arguments.source] if arguments.source else []))
    header = [f"# generated by {SCRIPT}; do not edit by hand, regenerate it with:",
              f"#   {command}",
              f"# from {arguments.lef}" + (f", {arguments.source}" if arguments.source else ""),
              "# lines: macro, class, size W H, origin X Y, symmetry (none when absent),",
              "#   then one line a pin shape: pin NAME DIRECTION USE LAYER X1 Y1 X2 Y2, in um"]
    lines = table_lines(macro)
    write_file(arguments.output, header + lines)
    progress(f"wrote {arguments.output}: {len(lines) - 5} pin lines")
    return 0


def command_lef(arguments):
    macro = read_table(arguments.table)
    width, height = macro["size"]
    lines = [f"# written by {SCRIPT} lef from {arguments.table}",
             "VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;',
             "UNITS", f"    DATABASE MICRONS {UNITS} ;", "END UNITS", "",
             f"MACRO {macro['name']}", f"  CLASS {macro['class']} ;",
             f"  ORIGIN {um(macro['origin'][0])} {um(macro['origin'][1])} ;",
             f"  SIZE {um(width)} BY {um(height)} ;"]
    if macro["symmetry"] != "none":
        lines.append(f"  SYMMETRY {macro['symmetry']} ;")
    for name, pin in macro["pins"].items():
        lines += [f"  PIN {name}"]
        if pin["direction"] != "-":
            lines.append(f"    DIRECTION {pin['direction'].replace('_', ' ')} ;")
        lines.append(f"    USE {pin['use']} ;")
        if pin["shapes"]:
            lines.append("    PORT")
            layer = None
            for shape in sorted(pin["shapes"]):
                if shape[0] != layer:
                    layer = shape[0]
                    lines.append(f"      LAYER {layer} ;")
                lines.append("        RECT  " + " ".join(um(value) for value in shape[1:]) + " ;")
            lines.append("    END")
        lines.append(f"  END {name}")
    lines += [f"END {macro['name']}", "END LIBRARY"]
    write_file(arguments.output, lines)
    progress(f"wrote {arguments.output}: macro {macro['name']}, {len(macro['pins'])} pins")
    return 0


# Comparison

def shape_text(shape):
    return f"{shape[0]} " + " ".join(um(value) for value in shape[1:])


def compare_pin(name, old, new):
    """Differences of one pin present in both, table first."""
    found = []
    for field in ("direction", "use"):
        if old[field] != new[field]:
            found.append(f"changed pin {name}: {field.upper()} {old[field]} in the table, {new[field]} in the LEF")
    old_shapes = sorted(old["shapes"])
    new_shapes = sorted(new["shapes"])
    removed = list(old_shapes)
    added = []
    for shape in new_shapes:
        if shape in removed:
            removed.remove(shape)
        else:
            added.append(shape)
    if removed and len(removed) == len(added):
        for before, after in zip(removed, added):
            same_size = before[0] == after[0] and (before[3] - before[1], before[4] - before[2]) == (after[3] - after[1], after[4] - after[2])
            found.append(f"{'moved pin' if same_size else 'changed shape of pin'} {name}: {shape_text(before)} -> {shape_text(after)}")
    else:
        found += [f"removed shape of pin {name}: {shape_text(shape)}" for shape in removed]
        found += [f"added shape of pin {name}: {shape_text(shape)}" for shape in added]
    return found


def command_compare(arguments):
    reference = read_table(arguments.table)
    macro = macro_of(arguments.lef, arguments.macro)
    if reference["name"] != arguments.macro:
        raise InputError(f"{arguments.table} is the table of {reference['name']}, not of {arguments.macro}")

    outline = []
    for field, label in (("class", "CLASS"), ("size", "SIZE"), ("origin", "ORIGIN"), ("symmetry", "SYMMETRY")):
        old, new = reference[field], macro[field]
        if old != new:
            if isinstance(old, tuple):
                joint = " BY " if field == "size" else " "
                old, new = joint.join(um(value) for value in old), joint.join(um(value) for value in new)
            outline.append(f"changed outline: {label} {old} in the table, {new} in the LEF")

    differences = {"signal": [], "supply": []}
    for name in sorted(set(reference["pins"]) | set(macro["pins"])):
        old, new = reference["pins"].get(name), macro["pins"].get(name)
        kind = "supply" if (old or new)["use"] in SUPPLY_USES else "signal"
        if new is None:
            differences[kind].append(f"removed pin {name}: {old['direction']} {old['use']}, "
                                     f"{len(old['shapes'])} shape(s), such as {shape_text(sorted(old['shapes'])[0]) if old['shapes'] else 'none'}")
        elif old is None:
            differences[kind].append(f"added pin {name}: {new['direction']} {new['use']}, "
                                     f"{len(new['shapes'])} shape(s), such as {shape_text(sorted(new['shapes'])[0]) if new['shapes'] else 'none'}")
        else:
            differences[kind] += compare_pin(name, old, new)

    def section(title, found, count):
        print(f"{title}")
        for line in found:
            print(f"  DIFF: {line}")
        if not found:
            print(f"  ok: {count}")

    signal_count = sum(1 for pin in reference["pins"].values() if pin["use"] not in SUPPLY_USES)
    supply = [name for name, pin in reference["pins"].items() if pin["use"] in SUPPLY_USES]
    section("outline", outline, f"CLASS {reference['class']}, SIZE {um(reference['size'][0])} BY {um(reference['size'][1])}, "
            f"ORIGIN {um(reference['origin'][0])} {um(reference['origin'][1])}, SYMMETRY {reference['symmetry']}")
    section("signal pins", differences["signal"], f"{signal_count} pins with their direction, use, layers and shapes")
    section("supply pins", differences["supply"], f"{' '.join(sorted(supply)) or 'none'} with their layers and "
            f"{sum(len(reference['pins'][name]['shapes']) for name in supply)} shapes")
    total = len(outline) + len(differences["signal"]) + len(differences["supply"])
    if total:
        print(f"LEF CHECK FAILED: {arguments.macro} in {arguments.lef} differs from {arguments.table} in {total} item{'s' if total != 1 else ''} "
              f"(outline {len(outline)}, signal pins {len(differences['signal'])}, supply pins {len(differences['supply'])})")
        return 1
    print(f"LEF CHECK PASSED: {arguments.macro} in {arguments.lef} matches {arguments.table}")
    return 0


def command_pins(arguments):
    """Write the router's commands that place each signal pin where the table has it."""
    macro = read_table(arguments.table)
    lines = [f"# generated by {SCRIPT} pins from {arguments.table}; do not edit by hand",
             "# Place every signal pin as the table has it, fixed, so that the pins of the LEF stay."]
    count = 0
    for name, pin in sorted(macro["pins"].items()):
        if pin["use"] in SUPPLY_USES:
            continue
        if len(pin["shapes"]) != 1:
            raise InputError(f"{arguments.table}: pin {name} has {len(pin['shapes'])} shapes, not one")
        layer, x1, y1, x2, y2 = pin["shapes"][0]
        centre = f"{um((x1 + x2) // 2)} {um((y1 + y2) // 2)}"
        size = f"{um(x2 - x1)} {um(y2 - y1)}"
        lines.append(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{centre}}} -pin_size {{{size}}}")
        count += 1
    write_file(arguments.output, lines)
    progress(f"wrote {arguments.output}: {count} pins")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Outline and pins of a macro's LEF: table, compare, lef.")
    commands = parser.add_subparsers(dest="command", required=True)
    table = commands.add_parser("table", help="write the sorted table of a macro's outline and pins")
    table.add_argument("lef")
    table.add_argument("macro")
    table.add_argument("-o", "--output", required=True)
    table.add_argument("--source", help="where the LEF comes from, written into the header")
    compare = commands.add_parser("compare", help="compare a macro's LEF with a table")
    compare.add_argument("lef")
    compare.add_argument("macro")
    compare.add_argument("table")
    lef = commands.add_parser("lef", help="write a minimal LEF of the macro in a table")
    lef.add_argument("table")
    lef.add_argument("-o", "--output", required=True)
    pins = commands.add_parser("pins", help="write place_pin commands for the signal pins of a table")
    pins.add_argument("table")
    pins.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()
    try:
        return {"table": command_table, "compare": command_compare, "lef": command_lef,
                "pins": command_pins}[arguments.command](arguments)
    except InputError as error:
        print(f"LEF CHECK ERROR: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
