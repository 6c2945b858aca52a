# ============================================================================
# idle_power.py : standard-cell power, idle window against busy window
# ============================================================================

import argparse
import concurrent.futures
import os
import re
import shlex
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

ROOT    = Path(__file__).resolve().parent.parent
CORNER  = "typ_1p20V_25C"
WINDOWS = {
    "busy": ("busy_start_ns", "busy_end_ns"),
    "idle": ("idle_start_ns", "idle_end_ns"),
}


class Failure(Exception):
    pass


def rate(toggles, high, length, inverted):
    """The pair that the sign-off activity file writes for one net"""
    duty = max(0.0, 1 - high / length) if inverted else min(1.0, high / length)
    return f"{toggles / length * 1e9:.6g}", f"{duty:.6g}"


def read_nets(flat):
    """Nets of the flat netlist in the order of the count file"""
    nets = {}
    for index, names in re.findall(r"so_sample\((\d+), 64'\(\{([^}]*)\}\)\)", flat.read_text()):
        for bit, name in enumerate(reversed([name.strip() for name in names.split(",")])):
            nets[int(index) * 64 + bit] = name
    if not nets:
        raise Failure(f"{flat} samples no net")
    return [nets[index] for index in range(len(nets))]


def read_counts(path, nets):
    lines  = path.read_text().split("\n")
    length = float(lines[0])
    counts = {}
    for net, line in zip(nets, lines[1:]):
        toggles, high = line.split()
        counts[net] = (int(toggles), float(high))
    if len(counts) != len(nets):
        raise Failure(f"{path} holds {len(counts)} of {len(nets)} nets")
    return length, counts


def read_activity(path):
    """{pin: (rate, duty)} as sign-off annotated it"""
    found = {}
    for name, first, second in re.findall(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$', path.read_text(), re.M):
        found[re.sub(r"\\(.)", r"\1", name)] = (first, second)
    if not found:
        raise Failure(f"{path} sets no activity")
    return found


def read_flat(flat):
    """{driver pin or input port bit: [simulated nets]} as the flat netlist names them"""
    text   = flat.read_text()
    widths = {name: int(msb) + 1 for msb, name in re.findall(r"(?:input|output) wire \[(\d+):0\] \\(\S+) ", text)}
    driven = {}
    for net, name, bit in re.findall(r"^assign (n_so\d+) = \\(\S+) \[(\d+)\];$", text, re.M):
        driven[name if widths.get(name) == 1 else f"{name}[{bit}]"] = [net]
    for body, instance in re.findall(r"^(.*;)  // (\S+)$", text, re.M):
        driven[instance] = re.findall(r"assign (?:#\([\d.]+\) )?(n_so\d+) = ", body)
    for instance, connections in re.findall(r"^RM_\S+ \\u_(\S+) \((.*)\);$", text, re.M):
        for pin, joined in re.findall(r"\.\\(\w+) \(\{?([^}()]*)\}?\)", connections):
            bits = [word.strip() for word in joined.split(",")]
            for index, net in enumerate(reversed(bits)):
                if re.fullmatch(r"n_so\d+", net):
                    driven.setdefault(f"{instance}.{pin}[{index}]" if len(bits) > 1 else f"{instance}.{pin}", [net])
    return driven


def read_connectivity(path):
    """Cells of one input or none, instances' cells, and {pin: driver of its net}"""
    simple    = {}
    masters   = {}
    driver_of = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if words[0] == "CELL":
            simple[words[1]] = (words[2], words[3], " ".join(words[4:]))
        elif words[0] == "INST":
            masters[words[1]] = words[2]
        elif words[0] == "NET":
            for pin in words[1:]:
                driver_of[pin] = words[1]
    if not driver_of:
        raise Failure(f"{path} lists no net")
    return simple, masters, driver_of


def pair(pins, driven, connectivity, reference, length, counted, windows):
    """{pin: {window: (rate, duty)}}, with the pins paired by activity alone and those left unpaired

    A pin takes the net of its driver. Buffers, inverters and ties are folded
    into the net ahead of them, as in the simulated netlist. Where that fails,
    the pin takes the net whose activity over sign-off's own window is the
    pin's, if all such nets agree in both windows.
    """
    simple, masters, driver_of = connectivity

    def value(window, net, inverted):
        if net.startswith("1'b"):
            return "0", net[-1]
        start, end = windows[window]
        toggles, high = counted[window][net]
        return rate(toggles, high, end - start, inverted)

    def key(net, inverted):
        if net.startswith("1'b"):
            return "0", net[-1]
        return rate(*reference[net], length, inverted)

    def traced(pin, depth=0):
        """[(net, inverted)] that the driver pin may carry"""
        if pin in driven:
            return [(net, False) for net in driven[pin]]
        instance, _, port = pin.rpartition(".")
        if instance in driven and driven[instance]:
            return [(net, False) for net in driven[instance]]
        cell = simple.get(masters.get(instance))
        if cell is None or cell[0] != port or depth > 200:
            return []
        output, source, function = cell
        if function in ("0", "1"):
            return [(f"1'b{function}", False)]
        ahead = driver_of.get(f"{instance}.{source}", "-")
        if function not in (source, f"!{source}") or ahead == "-":
            return []
        return [(net, inverted ^ (function != source)) for net, inverted in traced(ahead, depth + 1)]

    keyed = defaultdict(list)
    for net in reference:
        for inverted in (False, True):
            keyed[key(net, inverted)].append((net, inverted))
    keyed[("0", "0")].append(("1'b0", False))
    keyed[("0", "1")].append(("1'b1", False))
    agreed = {}

    pairs     = {}
    ambiguous = 0
    wrong     = []
    for pin, wanted in pins.items():
        # An output without a net (a dummy load of the clock tree) carries
        # what its cell makes of its input.
        candidates = [candidate for candidate in traced(driver_of.get(pin, pin)) if key(*candidate) == wanted]
        if not candidates:
            ambiguous += 1
            candidates = keyed.get(wanted, [])
            if wanted not in agreed:
                agreed[wanted] = all(len({value(name, *candidate) for candidate in candidates}) == 1 for name in windows)
            if not candidates or not agreed[wanted]:
                wrong.append(pin)
                continue
        pairs[pin] = {name: value(name, *candidates[0]) for name in windows}
        if any(value(name, *candidate) != pairs[pin][name] for candidate in candidates[1:] for name in windows):
            wrong.append(pin)
    return pairs, ambiguous, wrong


def workload(signoff):
    """The sign-off run's command line, as words from the project's root, and its window"""
    text   = (signoff / "activity" / "run.log.cmd").read_text()
    words  = shlex.split(text.split("&&", 1)[1])
    window = dict(re.findall(r"^\+so_(from|to)_ns=(\S+)$", "\n".join(words), re.M))
    words  = [word for word in words if not word.startswith(("+so_counts=", "+so_from_ns=", "+so_to_ns="))]
    return words, (float(window.get("from", 0)), float(window.get("to", "inf")))


def simulate(command, name, window, out, minutes):
    counts = out / f"{name}.counts"
    log    = out / f"{name}.log"
    counts.unlink(missing_ok=True)
    extra  = [f"+so_counts={counts}"]
    if window:
        extra += [f"+so_from_ns={window[0]}", f"+so_to_ns={window[1]}"]
    try:
        with open(log, "w") as output:
            done = subprocess.run(command + extra, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT, timeout=minutes * 60)
    except subprocess.TimeoutExpired:
        raise Failure(f"the {name} run took over {minutes} minutes; see {log}")
    text = log.read_text(errors="replace")
    if done.returncode or "BENCH PASS" not in text or "BENCH FAIL" in text or not counts.is_file():
        raise Failure(f"the {name} run did not pass (exit {done.returncode}); see {log}")
    return counts


def windows_of(run_log, override):
    figures = dict(re.findall(r"^FIGURE (\w+) (\d+)\s*$", run_log.read_text(), re.M))
    chosen  = {}
    for window, (start, end) in WINDOWS.items():
        if override and window in override:
            start, end = override[window]
        for key in (start, end):
            if key not in figures and not re.fullmatch(r"\d+", key):
                raise Failure(f"the workload printed no FIGURE {key}")
        chosen[window] = tuple(int(figures.get(key, key)) for key in (start, end))
        if chosen[window][1] <= chosen[window][0]:
            raise Failure(f"the {window} window {chosen[window]} is empty")
    return chosen


def connectivity(arguments, odb, out):
    nets = out / "nets.txt"
    log  = out / "nets.log"
    env  = dict(os.environ, ODB=str(odb.resolve()), TASK="nets", NETS=str(nets.resolve()))
    nets.unlink(missing_ok=True)
    try:
        with open(log, "w") as output:
            done = subprocess.run(["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", "scripts/idle_power.tcl"],
                                  cwd=ROOT, env=env, stdout=output, stderr=subprocess.STDOUT, timeout=arguments.minutes * 60)
    except subprocess.TimeoutExpired:
        raise Failure(f"the connectivity session took over {arguments.minutes} minutes; see {log}")
    if done.returncode or "NETS written" not in log.read_text(errors="replace"):
        raise Failure(f"the connectivity session failed (exit {done.returncode}); see {log}")
    return nets


def power(arguments, odb, spef, out, name):
    """[internal, switching, leakage, total watts, annotated pins, pins] of the standard cells"""
    env = dict(os.environ, ODB=str(odb.resolve()), SPEF="" if arguments.estimate else str(spef.resolve()),
               ACTIVITY=str((out / f"{name}.activity").resolve()), WINDOW=name, TASK="power")
    log = out / f"power_{name}.log"
    try:
        with open(log, "w") as output:
            done = subprocess.run(["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", "scripts/idle_power.tcl"],
                                  cwd=ROOT, env=env, stdout=output, stderr=subprocess.STDOUT, timeout=arguments.minutes * 60)
    except subprocess.TimeoutExpired:
        raise Failure(f"the {name} power session took over {arguments.minutes} minutes; see {log}")
    found = re.findall(rf"^POWER {name} (\S+) (\S+) (\S+) (\S+) (\d+) (\d+)$", log.read_text(errors="replace"), re.M)
    if done.returncode or len(found) != 1:
        raise Failure(f"the {name} power session gave no figures (exit {done.returncode}); see {log}")
    return [float(word) for word in found[0][:4]] + [int(word) for word in found[0][4:]]


def main():
    parser = argparse.ArgumentParser(description="standard-cell power in the idle window against the busy window")
    parser.add_argument("--signoff", default="build/signoff/geranium_jd", help="a whole sign-off run's folder")
    parser.add_argument("--out", default="build/stachecks/idle_power")
    parser.add_argument("--limit", type=float, default=15.0, help="idle over busy, in percent")
    parser.add_argument("--windows", help="lines 'WINDOW START END', FIGURE names or ns")
    parser.add_argument("--estimate", action="store_true", help="placement estimate in place of the SPEF, for a trial")
    parser.add_argument("--minutes", type=float, default=40)
    arguments = parser.parse_args()

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    signoff = Path(arguments.signoff)
    try:
        ratio = run(arguments, signoff, out)
    except (Failure, OSError, ValueError) as error:
        print(f"FAIL: {error}")
        print("idle_power: FAIL")
        return 1
    verdict = "PASS" if ratio <= arguments.limit else "FAIL"
    if verdict == "FAIL":
        print(f"FAIL: idle power is {ratio:.1f}% of busy power, above {arguments.limit:g}%")
    print(f"idle_power: {verdict}")
    return 0 if verdict == "PASS" else 1


def run(arguments, signoff, out):
    activity = signoff / "activity"
    odb      = signoff / "layout" / "final.odb"
    spef     = signoff / "parasitics" / f"{CORNER}.spef"
    needed   = [activity / name for name in ("run.log.cmd", "run.log", "flat.sv", "activity.tcl", "obj/bench")] + [odb]
    if not arguments.estimate:
        needed.append(spef)
    for path in needed:
        if not path.is_file():
            raise Failure(f"{path} does not exist; a whole sign-off run leaves it")

    override = {}
    if arguments.windows:
        for line in Path(arguments.windows).read_text().splitlines():
            words = line.split()
            if words and not words[0].startswith("#"):
                if len(words) != 3 or words[0] not in WINDOWS:
                    raise Failure(f"{arguments.windows}: unread line {line!r}")
                override[words[0]] = (words[1], words[2])
    windows = windows_of(activity / "run.log", override)

    # Three runs of sign-off's own workload program: its window again, to pair
    # each pin with a net of the count file, and the two windows.
    command, own = workload(signoff)
    runs         = {"signoff": own if own != (0, float("inf")) else None, **windows}
    tasks        = {name: (lambda name=name: simulate(command, name, runs[name], out, arguments.minutes)) for name in runs}
    tasks["nets"] = lambda: connectivity(arguments, odb, out)
    with concurrent.futures.ThreadPoolExecutor(2) as pool:
        done = dict(zip(tasks, pool.map(lambda task: task(), tasks.values())))

    nets = read_nets(activity / "flat.sv")
    length, reference = read_counts(done["signoff"], nets)
    counted = {name: read_counts(done[name], nets)[1] for name in windows}
    for name, (start, end) in windows.items():
        if end > length:
            raise Failure(f"the {name} window ends at {end} ns, after the run's {length:.0f} ns")
    length = min(length, own[1]) - own[0]

    # pins to nets
    pins = read_activity(activity / "activity.tcl")
    pairs, ambiguous, wrong = pair(pins, read_flat(activity / "flat.sv"), read_connectivity(done["nets"]),
                                   reference, length, counted, windows)
    print(f"idle_power: {len(pins)} pins paired with {len(nets)} simulated nets, {ambiguous} by activity alone")
    if wrong:
        raise Failure(f"{len(wrong)} pins lack a net whose activity is sign-off's, among them {wrong[:3]}")
    lines = {name: [f"{pin} {' '.join(values[name])}" for pin, values in pairs.items()] for name in windows}
    for name in windows:
        (out / f"{name}.activity").write_text("\n".join(lines[name]) + "\n")

    # power, a timing session for each window
    with concurrent.futures.ThreadPoolExecutor(2) as pool:
        powers = dict(zip(windows, pool.map(lambda name: power(arguments, odb, spef, out, name), windows)))

    print(f"idle_power: {'placement estimate' if arguments.estimate else spef}, {CORNER}")
    print()
    print(f"{'window':8s} {'from_ns':>10s} {'to_ns':>10s} {'internal_mw':>12s} {'switching_mw':>13s} {'leakage_mw':>11s} "
          f"{'total_mw':>10s} {'annotated':>10s}")
    for name in windows:
        internal, switching, leakage, total, annotated, count = powers[name]
        print(f"{name:8s} {windows[name][0]:10d} {windows[name][1]:10d} {internal * 1e3:12.3f} {switching * 1e3:13.3f} "
              f"{leakage * 1e3:11.4f} {total * 1e3:10.3f} {100 * annotated / count:9.2f}%")
        if annotated < 0.95 * count:
            raise Failure(f"only {annotated} of {count} standard-cell pins carry activity in the {name} window")
    if powers["busy"][3] <= 0:
        raise Failure("the busy window draws no power")
    ratio = 100 * powers["idle"][3] / powers["busy"][3]
    print()
    print(f"idle/busy {ratio:.2f}% (limit {arguments.limit:g}%)")
    return ratio


if __name__ == "__main__":
    sys.exit(main())
