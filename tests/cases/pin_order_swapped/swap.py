# ============================================================================
# swap.py : DEF with east pins swapped and a north pin relayered
# ============================================================================
#
# python3 tests/cases/pin_order_swapped/swap.py DEF BAD_DEF

import re
import sys

EAST  = ("sym_data[4]", "sym_data[5]")
NORTH = "apb_pwrite"

PLACEMENT = re.compile(r"^(\s*\+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \).*)$")
LAYER     = re.compile(r"^(\s*\+ LAYER )(\w+)( .*)$")

with open(sys.argv[1]) as handle:
    lines = handle.readlines()

start = next((i for i, line in enumerate(lines) if line.startswith("PINS ")), None)
if start is None:
    sys.exit(f"{sys.argv[1]}: no PINS section")
end = next(i for i in range(start, len(lines)) if lines[i].startswith("END PINS"))


def pin_lines(name):
    """Index of the placement and the first layer line of one pin"""
    head = next((i for i in range(start, end) if lines[i].split()[:2] == ["-", name]), None)
    if head is None:
        sys.exit(f"{sys.argv[1]}: no pin {name}")
    placement = layer = None
    for i in range(head, end):
        if layer is None and LAYER.match(lines[i]):
            layer = i
        if PLACEMENT.match(lines[i]):
            placement = i
            break
    if placement is None or layer is None:
        sys.exit(f"{sys.argv[1]}: pin {name} is not placed")
    return placement, layer


# east pins trade their y
first, _  = pin_lines(EAST[0])
second, _ = pin_lines(EAST[1])
a = PLACEMENT.match(lines[first])
b = PLACEMENT.match(lines[second])
lines[first]  = f"{a.group(1)}{a.group(2)} {b.group(3)}{a.group(4)}\n"
lines[second] = f"{b.group(1)}{b.group(2)} {a.group(3)}{b.group(4)}\n"

# north pin drawn on Metal3 instead of Metal4
_, layer = pin_lines(NORTH)
shape = LAYER.match(lines[layer])
lines[layer] = f"{shape.group(1)}Metal3{shape.group(3)}\n"

with open(sys.argv[2], "w") as handle:
    handle.writelines(lines)
