# ============================================================================
# pin_order.py : block pins of two revisions compared
# ============================================================================
#
# python3 scripts/pin_order.py FIRST.def SECOND.def [--keep-east-y] [--csv FILE]

import argparse
import csv
import re
import sys
from pathlib import Path

EDGES   = ["west", "north", "east", "south"]
SUPPLY  = {"POWER", "GROUND"}
PLACING = {"FIXED", "PLACED", "COVER"}
TOKEN   = re.compile(r"\(|\)|;|[^\s();]+")

# DEF orientation of a pin's shapes about its placement point
TURNS = {
    "N":  lambda x, y: (x, y),
    "W":  lambda x, y: (-y, x),
    "S":  lambda x, y: (-x, -y),
    "E":  lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (-y, -x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x),
}


class Failure(Exception):
    pass


class Pin:
    def __init__(self, name):
        self.name   = name
        self.supply = False
        self.shapes = []
        self.edge   = None
        self.order  = None

    @property
    def layers(self):
        return "/".join(sorted({layer for layer, _ in self.shapes}))

    @property
    def centre(self):
        boxes = [box for _, box in self.shapes]
        x1 = min(box[0] for box in boxes)
        y1 = min(box[1] for box in boxes)
        x2 = max(box[2] for box in boxes)
        y2 = max(box[3] for box in boxes)
        return (x1 + x2) / 2, (y1 + y2) / 2


class Layout:
    def __init__(self, path, label):
        self.path  = path
        self.label = label
        self.pins  = {}


# ----------------------------------------------------------------------------
# DEF reading
# ----------------------------------------------------------------------------

def number(token, path):
    try:
        return int(token)
    except ValueError:
        raise Failure(f"{path}: '{token}' is not a DEF coordinate")


def point(tokens, index, path):
    if tokens[index:index + 1] != ["("] or tokens[index + 3:index + 4] != [")"]:
        raise Failure(f"{path}: a point is malformed near '{' '.join(tokens[index:index + 4])}'")
    return number(tokens[index + 1], path), number(tokens[index + 2], path), index + 4


def skip_rules(tokens, index):
    while index < len(tokens) and tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
        index += 2
    return index


def read_pin(tokens, path, scale):
    """One pin statement, from its name to before its semicolon"""
    pin      = Pin(tokens[0])
    ports    = [[[], None]]
    started  = False
    index    = 1
    while index < len(tokens):
        if tokens[index] != "+":
            raise Failure(f"{path}: pin {pin.name}: unexpected '{tokens[index]}'")
        keyword = tokens[index + 1] if index + 1 < len(tokens) else ""
        index += 2
        if keyword == "USE":
            pin.supply = tokens[index] in SUPPLY
            index += 1
        elif keyword == "SPECIAL":
            pin.supply = True
        elif keyword == "PORT":
            if started:
                ports.append([[], None])
            started = True
        elif keyword == "LAYER":
            layer = tokens[index]
            index = skip_rules(tokens, index + 1)
            x1, y1, index = point(tokens, index, path)
            x2, y2, index = point(tokens, index, path)
            ports[-1][0].append((layer, (x1, y1, x2, y2)))
        elif keyword == "POLYGON":
            layer = tokens[index]
            index = skip_rules(tokens, index + 1)
            corners = []
            while index < len(tokens) and tokens[index] == "(":
                x, y, index = point(tokens, index, path)
                corners.append((x, y))
            if len(corners) < 3:
                raise Failure(f"{path}: pin {pin.name}: polygon with {len(corners)} points")
            xs = [x for x, _ in corners]
            ys = [y for _, y in corners]
            ports[-1][0].append((layer, (min(xs), min(ys), max(xs), max(ys))))
        elif keyword in PLACING:
            x, y, index = point(tokens, index, path)
            orientation = tokens[index] if index < len(tokens) else ""
            if orientation not in TURNS:
                raise Failure(f"{path}: pin {pin.name}: orientation '{orientation}'")
            ports[-1][1] = (x, y, orientation)
            index += 1
        else:
            while index < len(tokens) and tokens[index] != "+":
                index += 1

    # shapes in absolute microns
    for shapes, placement in ports:
        if not shapes:
            continue
        if placement is None:
            raise Failure(f"{path}: pin {pin.name} is not placed")
        x0, y0, orientation = placement
        turn = TURNS[orientation]
        for layer, (x1, y1, x2, y2) in shapes:
            ax, ay = turn(x1, y1)
            bx, by = turn(x2, y2)
            box = (min(ax, bx) + x0, min(ay, by) + y0, max(ax, bx) + x0, max(ay, by) + y0)
            pin.shapes.append((layer, tuple(round(value / scale, 4) for value in box)))
    if not pin.shapes and not pin.supply:
        raise Failure(f"{path}: pin {pin.name} has no shape")
    return pin


def read_def(path, label):
    layout = Layout(path, label)
    scale  = None
    die    = None
    design = None
    lines  = []
    declared = None
    try:
        with open(path, errors="replace") as handle:
            inside = False
            for line in handle:
                stripped = line.strip()
                if inside:
                    if stripped.startswith("END PINS"):
                        break
                    lines.append(line)
                elif stripped.startswith("DESIGN "):
                    design = stripped.split()[1]
                elif stripped.startswith("UNITS DISTANCE MICRONS"):
                    scale = number(stripped.split()[3], path)
                elif stripped.startswith("DIEAREA"):
                    tokens = TOKEN.findall(stripped)
                    corners = []
                    index = 1
                    while tokens[index] == "(":
                        x, y, index = point(tokens, index, path)
                        corners.append((x, y))
                    die = corners
                elif stripped.startswith("PINS "):
                    declared = number(stripped.split()[1], path)
                    inside = True
            else:
                if inside:
                    raise Failure(f"{path}: the PINS section has no end")
    except OSError as error:
        raise Failure(f"{path}: {error.strerror}")

    if design is None or scale is None or die is None:
        raise Failure(f"{path}: no DESIGN, UNITS or DIEAREA statement; not a DEF file")
    if declared is None:
        raise Failure(f"{path}: no PINS section")
    if len(die) < 2:
        raise Failure(f"{path}: DIEAREA has {len(die)} points")

    layout.design = design
    xs = [x / scale for x, _ in die]
    ys = [y / scale for _, y in die]
    layout.die = (min(xs), min(ys), max(xs), max(ys))

    tokens    = TOKEN.findall("".join(lines))
    statement = []
    for token in tokens:
        if token != ";":
            statement.append(token)
            continue
        if not statement or statement[0] != "-" or len(statement) < 2:
            raise Failure(f"{path}: a pin statement does not start with '- NAME'")
        pin = read_pin(statement[1:], path, scale)
        if pin.name in layout.pins:
            raise Failure(f"{path}: pin {pin.name} is given twice")
        layout.pins[pin.name] = pin
        statement = []
    if statement:
        raise Failure(f"{path}: the last pin statement has no semicolon")
    if len(layout.pins) != declared:
        raise Failure(f"{path}: PINS declares {declared} pins, {len(layout.pins)} were read")
    return layout


# ----------------------------------------------------------------------------
# Edges and order
# ----------------------------------------------------------------------------

def place_on_edges(layout):
    """Edge and order of every signal pin, and the pins on no edge"""
    x1, y1, x2, y2 = layout.die
    stray = []
    for pin in layout.pins.values():
        if pin.supply:
            continue
        boxes = [box for _, box in pin.shapes]
        if any(box[0] <= x1 for box in boxes):
            pin.edge = "west"
        elif any(box[2] >= x2 for box in boxes):
            pin.edge = "east"
        elif any(box[3] >= y2 for box in boxes):
            pin.edge = "north"
        elif any(box[1] <= y1 for box in boxes):
            pin.edge = "south"
        else:
            stray.append(pin.name)

    # west and east run south to north, north and south west to east
    ties = []
    for edge in EDGES:
        axis = 1 if edge in ("west", "east") else 0
        pins = sorted((pin for pin in layout.pins.values() if pin.edge == edge),
                      key=lambda pin: (pin.centre[axis], pin.name))
        for order, pin in enumerate(pins, 1):
            pin.order = order
        for previous, pin in zip(pins, pins[1:]):
            if previous.centre[axis] == pin.centre[axis]:
                ties.append((edge, previous.name, pin.name))
    return stray, ties


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def compare(first, second, keep_east_y):
    """Failures, notes and the table rows"""
    failures = []
    notes    = []
    rows     = []

    if first.design != second.design:
        failures.append(f"designs differ: {first.design} in {first.label}, {second.design} in {second.label}")

    for layout in (first, second):
        stray, ties = place_on_edges(layout)
        for name in stray:
            failures.append(f"pin {name} of {layout.label} lies on no edge of the die")
        for edge, low, high in ties:
            failures.append(f"{edge} pins {low} and {high} of {layout.label} share one position, so their order is undefined")
        supplies = sorted(name for name, pin in layout.pins.items() if pin.supply)
        if supplies:
            notes.append(f"{layout.label}: supply pins left out: {' '.join(supplies)}")

    def signals(layout):
        return {name for name, pin in layout.pins.items() if not pin.supply}

    for name in sorted(signals(first) - signals(second)):
        failures.append(f"pin {name} is in {first.label} only")
    for name in sorted(signals(second) - signals(first)):
        failures.append(f"pin {name} is in {second.label} only")

    def east_pins(layout):
        pins = sorted((pin for pin in layout.pins.values() if pin.edge == "east"), key=lambda pin: pin.order)
        if not pins:
            failures.append(f"{layout.label} has no pin on the east edge, so no order can be compared")
        return [pin.name for pin in pins]

    # east pins: same names in the same order
    first_east  = east_pins(first)
    second_east = east_pins(second)
    if first_east and second_east and first_east != second_east:
        common = [name for name in first_east if name in second_east]
        moved  = sum(1 for a, b in zip(common, [n for n in second_east if n in first_east]) if a != b)
        for order, (a, b) in enumerate(zip(first_east, second_east), 1):
            if a != b:
                failures.append(f"east pin order differs at order {order}: {a} in {first.label}, {b} in {second.label}")
                break
        else:
            failures.append(f"east pin count differs: {len(first_east)} in {first.label}, {len(second_east)} in {second.label}")
        failures.append(f"east pins out of order: {moved} of {len(common)}")

    # every pin, west, north, east, south
    def position(name):
        pin = first.pins.get(name) or second.pins[name]
        return EDGES.index(pin.edge) if pin.edge else len(EDGES), pin.order or 0, name

    for name in sorted(signals(first) | signals(second), key=position):
        a = first.pins.get(name)
        b = second.pins.get(name)
        status = []
        if a and b and a.edge and b.edge:
            if a.edge != b.edge:
                failures.append(f"pin {name} moved from the {a.edge} edge to the {b.edge} edge")
                status.append("edge")
            elif a.edge == "east":
                if a.layers != b.layers:
                    notes.append(f"east pin {name} changed layer: {a.layers} to {b.layers}")
                    status.append("layer")
                dx = b.centre[0] - a.centre[0]
                dy = b.centre[1] - a.centre[1]
                if dx:
                    status.append(f"x {dx:+.2f}")
                if dy:
                    status.append(f"y {dy:+.2f}")
                    if keep_east_y:
                        failures.append(f"east pin {name} moved in y by {dy:+.3f} um")
            else:
                if a.layers != b.layers:
                    failures.append(f"{a.edge} pin {name} changed layer: {a.layers} to {b.layers}")
                    status.append("layer")
                if a.centre != b.centre:
                    failures.append(f"{a.edge} pin {name} moved: ({a.centre[0]:.3f}, {a.centre[1]:.3f}) to "
                                    f"({b.centre[0]:.3f}, {b.centre[1]:.3f}) um")
                    status.append("moved")
                if sorted(box for _, box in a.shapes) != sorted(box for _, box in b.shapes) and a.centre == b.centre:
                    failures.append(f"{a.edge} pin {name} changed shape: {shape_text(a)} to {shape_text(b)}")
                    status.append("shape")
            if a.edge == "east" and b.edge == "east" and a.order != b.order:
                status.append("order")
        rows.append([name] + columns(a) + columns(b) + [" ".join(status) or "kept"])
    return failures, notes, rows


def shape_text(pin):
    return " ".join(f"{layer} ({box[0]:.3f} {box[1]:.3f} {box[2]:.3f} {box[3]:.3f})" for layer, box in pin.shapes)


def columns(pin):
    if pin is None:
        return ["-", "-", "-", "-", "-"]
    x, y = pin.centre
    return [pin.edge or "none", str(pin.order or "-"), f"{x:.3f}", f"{y:.3f}", pin.layers]


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def print_table(first, second, rows):
    widths = [max(16, max(len(row[0]) for row in rows))] + [5, 5, 9, 9, 6] * 2
    print(f"{'':<{widths[0]}}  {first.label:<{sum(widths[1:6]) + 8}}  {second.label}")
    header = ["pin"] + ["edge", "order", "x (um)", "y (um)", "layer"] * 2 + ["change"]
    for row in [header] + rows:
        cells = [f"{row[0]:<{widths[0]}}"]
        for index, cell in enumerate(row[1:11], 1):
            align = ">" if index % 5 in (2, 3, 4) else "<"
            cells.append(f"{cell:{align}{widths[index]}}")
        cells.append(row[11])
        print("  ".join(cells))


def write_csv(path, first, second, rows):
    header = ["pin"]
    for label in (first.label, second.label):
        header += [f"{label}_edge", f"{label}_order", f"{label}_x_um", f"{label}_y_um", f"{label}_layer"]
    header.append("change")
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(header)
        writer.writerows(rows)


def main():
    parser = argparse.ArgumentParser(description="east pin order, west and north pins of two revisions")
    parser.add_argument("first", help="DEF of the reference revision")
    parser.add_argument("second", help="DEF of the revision under test")
    parser.add_argument("--labels", nargs=2, metavar=("FIRST", "SECOND"),
                        help="column titles (default: the folder of each DEF)")
    parser.add_argument("--keep-east-y", action="store_true",
                        help="east pins must also keep their y positions")
    parser.add_argument("--csv", help="also write the table here")
    arguments = parser.parse_args()

    labels = arguments.labels or [Path(arguments.first).resolve().parent.name,
                                  Path(arguments.second).resolve().parent.name]
    if labels[0] == labels[1]:
        labels = [labels[0] + "_1", labels[1] + "_2"]

    try:
        first  = read_def(arguments.first, labels[0])
        second = read_def(arguments.second, labels[1])
    except Failure as failure:
        print(f"FAIL: {failure}")
        print("pin_order: FAIL")
        return 1

    failures, notes, rows = compare(first, second, arguments.keep_east_y)
    print_table(first, second, rows)
    print()
    for layout in (first, second):
        x1, y1, x2, y2 = layout.die
        counts = {edge: sum(1 for pin in layout.pins.values() if pin.edge == edge) for edge in EDGES}
        print(f"{layout.label}: die {x2 - x1:.2f} x {y2 - y1:.2f} um, "
              + ", ".join(f"{counts[edge]} {edge}" for edge in EDGES))
    for note in notes:
        print(f"note: {note}")

    if arguments.csv:
        try:
            write_csv(arguments.csv, first, second, rows)
        except OSError as error:
            failures.append(f"cannot write {arguments.csv}: {error.strerror}")

    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        print("pin_order: FAIL")
        return 1
    print("pin_order: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
