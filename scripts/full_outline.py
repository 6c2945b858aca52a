# ============================================================================
# full_outline.py : core of the full outline from a final area
# ============================================================================
#
# python3 scripts/full_outline.py UTILIZATION_REPORT [-v]
# prints CORE_WIDTH and CORE_HEIGHT in um; -v shows each step on stderr.

import argparse
import math
import re
import sys

PARTS = {
    "cells":  r"^standard cells\s+\d+\s+([0-9.]+)\s*$",
    "diodes": r"^antenna diodes\s+\d+\s+([0-9.]+)\s*$",
    "macros": r"^macros\s+\d+\s+([0-9.]+)\s*$",
    "core":   r"^core\s+([0-9.]+)\s*$",
}


def fail(text):
    print(f"FAIL: {text}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="core at the target utilization and aspect ratio")
    parser.add_argument("report", help="output of scripts/utilization.tcl on a final layout")
    parser.add_argument("--target", type=float, default=43.0, help="utilization, percent")
    parser.add_argument("--aspect", type=float, default=1.5, help="width over height")
    parser.add_argument("--site", type=float, default=0.48, help="site width, um")
    parser.add_argument("--row", type=float, default=3.78, help="row height, um")
    parser.add_argument("--margin-x", type=float, default=10.08, help="core to die, west and east, um")
    parser.add_argument("--margin-y", type=float, default=11.34, help="core to die, south and north, um")
    parser.add_argument("-v", "--verbose", action="store_true")
    arguments = parser.parse_args()

    try:
        with open(arguments.report) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"{arguments.report}: {error.strerror}")

    area = {}
    for part, pattern in PARTS.items():
        found = re.findall(pattern, text, re.M)
        if len(found) != 1:
            fail(f"{arguments.report}: {len(found)} lines for {part}, not one")
        area[part] = float(found[0])
    if area["cells"] <= 0 or area["macros"] <= 0:
        fail(f"{arguments.report}: no standard cells or no macros")

    # Nearest site and row to the exact core, which must stay at the target
    # in whole percent
    used   = area["cells"] + area["diodes"] + area["macros"]
    core   = used / (arguments.target / 100.0)
    width  = math.sqrt(core * arguments.aspect)
    height = width / arguments.aspect
    sites  = round(width / arguments.site)
    rows   = round(height / arguments.row)
    grid_w = sites * arguments.site
    grid_h = rows * arguments.row
    percent = 100.0 * used / (grid_w * grid_h)
    if round(percent) != round(arguments.target):
        fail(f"the core on the grid gives {percent:.3f}%, not {arguments.target:g}% in whole percent")

    if arguments.verbose:
        steps = [
            ("standard cells", f"{area['cells']:.1f} um2"),
            ("antenna diodes", f"{area['diodes']:.1f} um2"),
            ("macros", f"{area['macros']:.1f} um2"),
            ("sum", f"{used:.1f} um2, {100.0 * used / area['core']:.2f}% of the report's core"),
            (f"core at {arguments.target:g}%", f"{used:.1f} / {arguments.target / 100.0:g} = {core:.1f} um2"),
            (f"at {arguments.aspect:g}:1", f"{width:.2f} x {height:.2f} um"),
            ("on the grid", f"{sites} sites x {arguments.site} = {grid_w:.2f} um, "
                            f"{rows} rows x {arguments.row} = {grid_h:.2f} um"),
            ("utilization", f"{percent:.3f}%"),
            ("die", f"{grid_w + 2 * arguments.margin_x:.2f} x {grid_h + 2 * arguments.margin_y:.2f} um"),
        ]
        for label, value in steps:
            print(f"{label:<18} {value}", file=sys.stderr)

    print(f"{grid_w:.2f} {grid_h:.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
