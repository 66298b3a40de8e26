#!/usr/bin/env python3
"""Write the top's pin places from a routed DEF, or hold a DEF to them."""

import argparse
import hashlib
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DEFAULT_TABLE = os.path.join("flow", "dma_top", "pin_places.tsv")
COLUMNS = ["port", "direction", "layer", "x_um", "y_um", "width_um", "height_um", "edge"]
EDGES = ("south", "west", "north", "east")


class Unreadable(Exception):
    pass


def statements(lines):
    buffer = []
    for line in lines:
        buffer.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(buffer)
            buffer = []
    if any(buffer):
        raise Unreadable("section ends inside a statement")


def transform(box, orient):
    """Turn a pin shape about its placement point as DEF orientations do."""
    x1, y1, x2, y2 = box
    turned = {
        "N": (x1, y1, x2, y2),
        "S": (-x2, -y2, -x1, -y1),
        "E": (-y2, x1, -y1, x2),
        "W": (y1, -x2, y2, -x1),
        "FN": (-x2, y1, -x1, y2),
        "FS": (x1, -y2, x2, -y1),
        "FE": (y1, x1, y2, x2),
        "FW": (-y2, -x2, -y1, -x1),
    }
    if orient not in turned:
        raise Unreadable(f"pin orientation {orient} unknown")
    return turned[orient]


def read_def(path):
    """Die, units and the signal pins of a DEF, each with one absolute shape."""
    if not os.path.isfile(path):
        raise Unreadable(f"{path} missing")
    design = {"dbu": None, "die": None, "name": None, "pins": {}, "supplies": []}
    section = None
    body = []
    found_pins = False
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("DESIGN "):
                    design["name"] = stripped.split()[1]
                elif stripped.startswith("UNITS DISTANCE MICRONS"):
                    design["dbu"] = int(stripped.split()[3])
                elif stripped.startswith("DIEAREA"):
                    numbers = [int(n) for n in re.findall(r"-?\d+", stripped)]
                    if len(numbers) != 4:
                        raise Unreadable("only a rectangular die is read")
                    design["die"] = tuple(numbers)
                elif re.match(r"PINS\s+\d+\s*;", stripped):
                    section = "PINS"
                    found_pins = True
                continue
            if stripped.startswith("END PINS"):
                section = "done"
                break
            body.append(line)
    if not found_pins:
        raise Unreadable(f"{path} has no PINS section")
    if section != "done":
        raise Unreadable(f"{path} ends inside its PINS section")
    if design["dbu"] is None or design["die"] is None:
        raise Unreadable(f"{path} gives no units or die before its pins")

    for statement in statements(body):
        match = re.match(r"-\s+(\S+)\s", statement)
        if not match:
            raise Unreadable(f"pin statement not understood: {statement[:80]}")
        name = match.group(1)
        if re.search(r"\+\s*USE\s+(POWER|GROUND)\b", statement) or re.search(r"\+\s*SPECIAL\b", statement):
            design["supplies"].append(name)
            continue
        direction = re.search(r"\+\s*DIRECTION\s+(\w+)", statement)
        shapes = re.findall(r"\+\s*LAYER\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        places = re.findall(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
        pin = {"direction": direction.group(1).lower() if direction else "input", "layer": None, "box": None}
        if len(shapes) > 1 or len(places) > 1:
            pin["problem"] = f"{len(shapes)} shapes in {len(places)} places, one of each expected"
        elif not shapes or not places:
            pin["problem"] = "unplaced"
        else:
            layer, *corners = shapes[0]
            _, x, y, orient = places[0]
            x1, y1, x2, y2 = transform(tuple(int(c) for c in corners), orient)
            pin["layer"] = layer
            pin["box"] = (int(x) + x1, int(y) + y1, int(x) + x2, int(y) + y2)
        design["pins"][name] = pin
    return design


def edge_of(box, die):
    touching = []
    if box[1] == die[1]:
        touching.append("south")
    if box[0] == die[0]:
        touching.append("west")
    if box[3] == die[3]:
        touching.append("north")
    if box[2] == die[2]:
        touching.append("east")
    return touching[0] if len(touching) == 1 else None


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def microns(value, dbu, places):
    return f"{value / dbu:.{places}f}"


def rows_of(design):
    """Table rows in microns, whose four decimals hold half a unit of a DEF in nanometres."""
    dbu = design["dbu"]
    if dbu != 1000:
        raise Unreadable(f"{dbu} DEF units per micron, the table is exact only for 1000")
    rows = []
    for name in sorted(design["pins"], key=natural_key):
        pin = design["pins"][name]
        if "problem" in pin:
            raise Unreadable(f"pin {name}: {pin['problem']}")
        box = pin["box"]
        edge = edge_of(box, design["die"])
        if edge is None:
            raise Unreadable(f"pin {name} does not stand on exactly one edge of the die")
        rows.append([
            name,
            pin["direction"],
            pin["layer"],
            microns(box[0] + box[2], 2 * dbu, 4),
            microns(box[1] + box[3], 2 * dbu, 4),
            microns(box[2] - box[0], dbu, 4),
            microns(box[3] - box[1], dbu, 4),
            edge,
        ])
    return rows


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def write_table(def_path, table_path):
    design = read_def(def_path)
    rows = rows_of(design)
    die = design["die"]
    dbu = design["dbu"]
    lines = ["\t".join(COLUMNS)] + ["\t".join(row) for row in rows]
    with open(table_path, "w") as out:
        out.write(f"# Generated by scripts/pin_places.py from {def_path} (sha256 {digest(def_path)[:16]}); "
                  "do not edit, regenerate it from a routed DEF of the top instead.\n")
        out.write(f"# design {design['name']}, die {microns(die[2] - die[0], dbu, 3)} x "
                  f"{microns(die[3] - die[1], dbu, 3)} um, {len(rows)} signal pins, "
                  f"centres and sizes in um, rows sha256 {rows_digest(lines)}\n")
        out.write("\n".join(lines) + "\n")
    print(f"wrote {os.path.relpath(table_path, ROOT)}: {len(rows)} signal pins "
          f"(supply pins left out: {' '.join(design['supplies']) or 'none'})")
    return rows


def rows_digest(lines):
    return hashlib.sha256("\n".join(lines).encode()).hexdigest()[:16]


def read_table(path):
    if not os.path.isfile(path):
        raise Unreadable(f"{path} missing")
    rows = {}
    header = None
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or not lines[0].startswith("# Generated by scripts/pin_places.py"):
        raise Unreadable(f"{path} does not begin with its generated line")
    recorded = re.search(r"rows sha256 ([0-9a-f]{16})", "\n".join(line for line in lines if line.startswith("#")))
    if not recorded:
        raise Unreadable(f"{path} gives no digest of its rows")
    if recorded.group(1) != rows_digest([line for line in lines if line.strip() and not line.startswith("#")]):
        raise Unreadable(f"{path}: rows were edited after the table was generated")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if header is None:
            if fields != COLUMNS:
                raise Unreadable(f"{path}:{number}: columns {fields}, expected {COLUMNS}")
            header = fields
            continue
        if len(fields) != len(COLUMNS):
            raise Unreadable(f"{path}:{number}: {len(fields)} fields, expected {len(COLUMNS)}")
        row = dict(zip(COLUMNS, fields))
        try:
            for key in ("x_um", "y_um", "width_um", "height_um"):
                float(row[key])
        except ValueError:
            raise Unreadable(f"{path}:{number}: a number is not readable")
        if row["edge"] not in EDGES:
            raise Unreadable(f"{path}:{number}: edge {row['edge']} unknown")
        if row["port"] in rows:
            raise Unreadable(f"{path}:{number}: port {row['port']} given twice")
        rows[row["port"]] = row
    if header is None or not rows:
        raise Unreadable(f"{path} holds no rows")
    return rows


def check(def_path, table_path, limit):
    """Every signal pin of the DEF must have exactly the layer and shape of its row."""
    table = read_table(table_path)
    design = read_def(def_path)
    dbu = design["dbu"]
    problems = []
    for name in sorted(set(table) | set(design["pins"]), key=natural_key):
        row = table.get(name)
        pin = design["pins"].get(name)
        if pin is None:
            problems.append(f"{name}: in the table, not in the DEF")
            continue
        if row is None:
            problems.append(f"{name}: in the DEF, not in the table")
            continue
        if "problem" in pin:
            problems.append(f"{name}: {pin['problem']} in the DEF")
            continue
        box = pin["box"]
        wanted = (
            round((float(row["x_um"]) - float(row["width_um"]) / 2) * dbu),
            round((float(row["y_um"]) - float(row["height_um"]) / 2) * dbu),
            round((float(row["x_um"]) + float(row["width_um"]) / 2) * dbu),
            round((float(row["y_um"]) + float(row["height_um"]) / 2) * dbu),
        )
        if pin["layer"] != row["layer"]:
            problems.append(f"{name}: layer {pin['layer']}, table {row['layer']}")
        if box != wanted:
            shown = " ".join(microns(v, dbu, 3) for v in box)
            expected = " ".join(microns(v, dbu, 3) for v in wanted)
            problems.append(f"{name}: shape ({shown}) um, table ({expected}) um")
        if pin["direction"] != row["direction"]:
            problems.append(f"{name}: direction {pin['direction']}, table {row['direction']}")
    for line in problems[:limit]:
        print(f"FAIL {line}")
    if len(problems) > limit:
        print(f"FAIL ... and {len(problems) - limit} more")
    if problems:
        print(f"FAIL pins: {len(problems)} differences between {def_path} and {os.path.relpath(table_path, ROOT)}")
        return 1
    print(f"ok   pins: all {len(table)} signal pins of {def_path} have the layer and shape of {os.path.relpath(table_path, ROOT)}")
    return 0


def summary(table_path):
    table = read_table(table_path)
    counts = {}
    for row in table.values():
        key = (row["edge"], row["layer"])
        counts[key] = counts.get(key, 0) + 1
    for (edge, layer), count in sorted(counts.items()):
        print(f"{edge}\t{layer}\t{count}")
    print(f"total\t\t{len(table)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", nargs="?", help="routed DEF of the top to take the places from")
    parser.add_argument("--table", default=DEFAULT_TABLE, help="pin table, relative to the repository")
    parser.add_argument("--check", metavar="DEF", help="compare this DEF's pins with the table")
    parser.add_argument("--summary", action="store_true", help="count the table's pins by edge and layer")
    parser.add_argument("--limit", type=int, default=20, help="differences printed at most")
    args = parser.parse_args()

    table = args.table if os.path.isabs(args.table) else os.path.join(ROOT, args.table)
    try:
        if args.check:
            return check(args.check, table, args.limit)
        if args.summary:
            summary(table)
            return 0
        if not args.def_file:
            parser.error("give a DEF to write the table from, or --check DEF")
        write_table(args.def_file, table)
        return 0
    except (Unreadable, OSError, ValueError) as error:
        print(f"FAIL pins: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
