# ============================================================================
# antenna_gds.py : cumulative antenna ratios on the GDS, a diode counting
#                  only from the metal that joins it
# ============================================================================
#
# python3 scripts/antenna_gds.py GDS TOPCELL OUT_DIR [--threads N] [--timeout S]
#
# The kit's antenna deck counts a net's diffusion (a driver or a diode) on
# every layer once any metal joins it to the gate, and then holds the net
# to the limit with a diode (Ant.e). On the wafer a diffusion protects a
# gate only from the layer that joins it on up. This check runs the kit's
# deck, from $PDK_ROOT at run time, with three changes made to a copy in
# OUT_DIR: a layer's area counts unless a diffusion of over 0.16 um2 is
# joined to the gate at or below that layer, no net is taken as protected,
# and the deck's own folder is named so that it finds its rule values. The
# check sees the metal and the gates inside the macros, which the router's
# antenna check does not.
#
# Each gate over the limit is listed once, with the lowest layer at which
# it is over and its largest cumulative ratio. A ratio above LIMIT_STANDS
# (220, the kit's 200 and 10%) fails; one from 200 to 220 is listed as a
# note and stands. An item of any other rule fails. A deck that does not
# take the changes, a run that fails or times out, or a report that is
# missing or unparsed fails the check (exit 2, not 1).

import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

LIMIT_STANDS = 220.0
DECK         = "libs.tech/klayout/tech/drc/rule_decks/antenna.drc"
LAYERS       = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
CUMULATIVE   = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3",
                "Metal4": "sum_m1_m4", "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1",
                "TopMetal2": "sum_m1_tm2"}

# (pattern, replacement) on the kit's deck; each must apply exactly once
CHANGES = [
    (r"area\(d\) > 0\.16 \? 1 : 0", "0"),
    (r"\{ var =>", '{ "d" => diode, var =>'),
    (r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : area(#{var})"),
]


class Broken(Exception):
    pass


def strict_deck(kit_root, out_dir):
    deck = Path(kit_root) / "ihp-sg13g2" / DECK
    try:
        text = deck.read_text()
    except OSError as error:
        raise Broken(f"{deck}: {error.strerror}")
    for pattern, replacement in CHANGES:
        text, count = re.subn(pattern, replacement, text)
        if count != 1:
            raise Broken(f"{deck}: '{pattern}' found {count} times, not once; the deck has changed")
    text, count = re.subn(r"(?m)^( *)script_dir = .*$", rf"\1script_dir = '{deck.parent}'", text)
    if count != 1:
        raise Broken(f"{deck}: script_dir set {count} times, not once; the deck has changed")
    strict = Path(out_dir) / "strict_antenna.drc"
    strict.write_text(text)
    return strict


def read_report(path):
    """Items of the report: (rule, gate polygon text, {property: value})"""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise Broken(f"{path}: {error}")
    categories = root.find("categories")
    if categories is None:
        raise Broken(f"{path}: no categories; not a report of the deck")
    items = []
    for item in root.iter("item"):
        rule = (item.findtext("category") or "").strip("'")
        values = [value.text or "" for value in item.iter("value")]
        polygons = [value for value in values if value.startswith("polygon: ")]
        properties = {}
        for value in values:
            match = re.match(r"\[#(\w+)\] float: (\S+)$", value)
            if match:
                properties[match.group(1)] = float(match.group(2))
            elif not value.startswith(("polygon: ", "[#")):
                raise Broken(f"{path}: unparsed value '{value[:80]}' in an item of {rule}")
        if not rule or len(polygons) != 1:
            raise Broken(f"{path}: an item of '{rule}' has {len(polygons)} polygons, not one")
        items.append((rule, polygons[0][len("polygon: "):], properties))
    return items


def centre(polygon):
    points = re.findall(r"(-?[\d.]+),(-?[\d.]+)", polygon)
    if not points:
        raise Broken(f"polygon '{polygon}' has no points")
    xs = [float(x) for x, _ in points]
    ys = [float(y) for _, y in points]
    return (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2


def judge(items):
    """Failures and notes, one line each"""
    failures = []
    notes    = []
    gates    = {}
    for rule, polygon, properties in items:
        match = re.match(r"Ant\.b_(\w+)$", rule)
        if not match or match.group(1) not in LAYERS:
            x, y = centre(polygon)
            failures.append(f"rule {rule} at ({x:.3f}, {y:.3f}) um")
            continue
        layer = match.group(1)
        if CUMULATIVE[layer] not in properties:
            raise Broken(f"an item of {rule} has no {CUMULATIVE[layer]}")
        ratio = properties[CUMULATIVE[layer]]
        gate = gates.setdefault(polygon, {"lowest": layer, "ratio": 0.0, "at": layer})
        if LAYERS.index(layer) < LAYERS.index(gate["lowest"]):
            gate["lowest"] = layer
        if ratio > gate["ratio"]:
            gate["ratio"] = ratio
            gate["at"]    = layer
    for polygon, gate in sorted(gates.items(), key=lambda entry: -entry[1]["ratio"]):
        x, y = centre(polygon)
        line = (f"gate at ({x:.3f}, {y:.3f}) um: over the limit from {gate['lowest']}, "
                f"ratio {gate['ratio']:.0f} at {gate['at']}")
        if gate["ratio"] > LIMIT_STANDS:
            failures.append(line)
        else:
            notes.append(line + f" (stands, at most {LIMIT_STANDS:.0f})")
    return failures, notes, len(gates)


def main():
    parser = argparse.ArgumentParser(description="strict antenna ratios on a GDS")
    parser.add_argument("gds")
    parser.add_argument("topcell")
    parser.add_argument("out_dir")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=7200, help="seconds")
    parser.add_argument("--report", help="judge this report of an earlier run, without running the deck")
    arguments = parser.parse_args()

    out_dir = Path(arguments.out_dir).resolve()
    try:
        out_dir.mkdir(parents=True, exist_ok=True)
        if arguments.report:
            report = Path(arguments.report)
        else:
            if not os.environ.get("PDK_ROOT"):
                raise Broken("PDK_ROOT is not set")
            if not Path(arguments.gds).is_file():
                raise Broken(f"{arguments.gds}: no such file")
            deck   = strict_deck(os.environ["PDK_ROOT"], out_dir)
            report = out_dir / "antenna.lyrdb"
            log    = out_dir / "antenna.log"
            if report.exists():
                report.unlink()
            gds     = Path(arguments.gds).resolve()
            command = ["klayout", "-b", "-r", str(deck), "-rd", f"input={gds}",
                       "-rd", f"topcell={arguments.topcell}", "-rd", f"report={report}",
                       "-rd", f"log={log}", "-rd", f"threads={arguments.threads}"]
            try:
                run = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                     text=True, timeout=arguments.timeout)
            except subprocess.TimeoutExpired:
                raise Broken(f"the deck did not end within {arguments.timeout} s")
            except OSError as error:
                raise Broken(f"klayout: {error.strerror}")
            (out_dir / "klayout.out").write_text(run.stdout)
            if run.returncode != 0:
                raise Broken(f"klayout exited with {run.returncode} (see {out_dir / 'klayout.out'})")
            if "Executing rule Ant.i" not in run.stdout:
                raise Broken("the deck's last rule (Ant.i) did not run")
        items = read_report(report)
        failures, notes, gates = judge(items)
    except Broken as broken:
        print(f"ERROR: {broken}")
        print("antenna_gds: ERROR")
        return 2

    print(f"antenna_gds: {arguments.gds}, {len(items)} report items, {gates} gates over the kit's limit")
    for note in notes:
        print(f"note: {note}")
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        print("antenna_gds: FAIL")
        return 1
    print("antenna_gds: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
