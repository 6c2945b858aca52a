# ============================================================================
# narrow_outline.py : core width of the narrow outline
# ============================================================================
#
# python3 scripts/narrow_outline.py UTILIZATION_REPORT [-v] [--expect WIDTH]
#                                   [--source-height H] [--holds WIDTH]
# prints CORE_WIDTH in um; -v shows each step on stderr. With --expect, the
# width that the flow was given, it fails (exit 1) when the two differ.
# --source-height is the core height of the outline that the report comes
# from, where it is not the height kept (release 1.1 derives both outlines
# from run r20's final area, laid out on release 1.0's full outline).
# --holds WIDTH derives nothing: it fails unless a core of that width and
# the height kept puts the report's area at the target in whole percent.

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
    parser = argparse.ArgumentParser(description="core width at the target utilization, same core height")
    parser.add_argument("report", help="output of scripts/utilization.tcl on the full outline")
    parser.add_argument("--target", type=float, default=48.0, help="utilization, percent")
    parser.add_argument("--height", type=float, default=2385.18, help="core height kept, um")
    parser.add_argument("--site", type=float, default=0.48, help="site width, um")
    parser.add_argument("--margin", type=float, default=10.08, help="core to die on each side, um")
    parser.add_argument("--expect", type=float, help="core width the flow was given, um")
    parser.add_argument("--source-height", type=float, help="core height of the report's outline, um")
    parser.add_argument("--full-width", type=float, help="full outline's core width, where not the report's, um")
    parser.add_argument("--holds", type=float, help="core width to hold at the target in whole percent, um")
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
    if area["cells"] <= 0 or area["core"] <= 0:
        fail(f"{arguments.report}: no standard cells or no core")

    # The report must come from an outline of the height kept, or of the
    # source height given.
    source = arguments.source_height or arguments.height
    full_sites = area["core"] / source / arguments.site
    if abs(full_sites - round(full_sites)) > 0.01:
        fail(f"{arguments.report}: core of {area['core']:.1f} um2 is not {source} um tall on the site grid")

    used  = area["cells"] + area["diodes"] + area["macros"]
    if arguments.holds is not None:
        percent = 100.0 * used / (arguments.holds * arguments.height)
        print(f"{percent:.3f}")
        if round(percent) != round(arguments.target):
            print(f"FAIL: a core of {arguments.holds:.2f} x {arguments.height:.2f} um puts {used:.1f} um2 "
                  f"at {percent:.3f}%, not {arguments.target:g}% in whole percent", file=sys.stderr)
            return 1
        print(f"narrow_outline: PASS ({used:.1f} um2 at {percent:.3f}% of "
              f"{arguments.holds:.2f} x {arguments.height:.2f} um)", file=sys.stderr)
        return 0

    # Narrowest core on the site grid at or under the target
    core  = used / (arguments.target / 100.0)
    width = core / arguments.height
    sites = math.ceil(width / arguments.site - 1e-9)
    grid  = sites * arguments.site
    percent = 100.0 * used / (grid * arguments.height)
    full  = arguments.full_width or round(full_sites) * arguments.site

    if arguments.verbose:
        steps = [
            ("standard cells", f"{area['cells']:.1f} um2"),
            ("antenna diodes", f"{area['diodes']:.1f} um2"),
            ("macros", f"{area['macros']:.1f} um2"),
            ("sum", f"{used:.1f} um2"),
            ("report's core", f"{round(full_sites) * arguments.site:.2f} x {source:.2f} um, {100.0 * used / area['core']:.2f}%"),
            (f"core at {arguments.target:g}%", f"{used:.1f} / {arguments.target / 100.0:g} = {core:.1f} um2"),
            ("width", f"{core:.1f} / {arguments.height:.2f} = {width:.3f} um"),
            ("on the site grid", f"{sites} sites x {arguments.site} = {grid:.2f} um, {percent:.4f}%"),
            ("strip removed", f"{full - grid:.2f} um from {full:.2f} um"),
            ("die", f"{grid + 2 * arguments.margin:.2f} um wide"),
        ]
        for label, value in steps:
            print(f"{label:<18} {value}", file=sys.stderr)

    print(f"{grid:.2f}")
    if arguments.expect is not None:
        if round(arguments.expect / arguments.site) != sites or abs(arguments.expect - grid) > 1e-6:
            print(f"FAIL: the flow's core width {arguments.expect:.2f} um is not the "
                  f"{grid:.2f} um derived from {arguments.report}", file=sys.stderr)
            return 1
        print(f"narrow_outline: PASS (core width {grid:.2f} um as given to the flow)", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
