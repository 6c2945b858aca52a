# ============================================================================
# check_clocks.py : clock tree check in every mode and corner
# ============================================================================

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT    = Path(__file__).resolve().parent.parent
MODES   = ["func", "shift"]
CORNERS = ["slow", "typical", "fast"]
CLOCKS  = ["clk", "pclk"]


def session(mode, corner, arguments, out):
    log = out / f"{mode}_{corner}.log"
    env = dict(os.environ, MODE=mode, CORNER=corner, ODB=str(Path(arguments.odb).resolve()))
    env["SPEF"]      = str(Path(arguments.spef[corner]).resolve()) if arguments.spef else ""
    env["EXTRA_SDC"] = str(Path(arguments.extra_sdc).resolve()) if arguments.extra_sdc else ""
    command = ["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", "scripts/check_clocks.tcl"]
    try:
        with open(log, "w") as output:
            done = subprocess.run(command, cwd=ROOT, env=env, stdout=output, stderr=subprocess.STDOUT,
                                  timeout=arguments.minutes * 60)
        code = done.returncode
    except subprocess.TimeoutExpired:
        code = "time-out"
    except OSError as error:
        code = str(error)
    return mode, corner, code, log


def judge(mode, corner, code, log):
    """Rows of the table and the problems of one session"""
    text     = log.read_text(errors="replace") if log.is_file() else ""
    rows     = re.findall(rf"^(?:{'|'.join(CLOCKS)})\s+{mode}\s+{corner}\s.*$", text, re.M)
    failures = re.findall(r"^FAIL: .*$", text, re.M)
    verdict  = re.search(rf"^check_clocks {mode} {corner}: (PASS|FAIL)", text, re.M)
    problems = list(failures)
    if verdict is None:
        tail = [line for line in text.splitlines() if line.strip()][-3:]
        problems.append(f"{mode} {corner}: no verdict (exit {code}); last lines: {' | '.join(tail)}")
    elif verdict[1] == "PASS" and (code != 0 or failures):
        problems.append(f"{mode} {corner}: PASS printed, but exit {code}")
    elif verdict[1] == "FAIL" and not failures:
        problems.append(f"{mode} {corner}: FAIL without a reason")
    missing = [clock for clock in CLOCKS if not any(row.split()[0] == clock for row in rows)]
    if missing:
        problems.append(f"{mode} {corner}: no row for {', '.join(missing)}")
    return rows, problems


def main():
    parser = argparse.ArgumentParser(description="clock insertion, skew and slew in every mode and corner")
    parser.add_argument("odb")
    parser.add_argument("--spef", nargs=3, metavar=("SLOW", "TYPICAL", "FAST"), help="parasitics of the routed layout")
    parser.add_argument("--extra-sdc", help="constraints read after the mode's own")
    parser.add_argument("--out", default="build/stachecks/clocks")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--minutes", type=float, default=30)
    arguments = parser.parse_args()
    if arguments.spef:
        arguments.spef = dict(zip(CORNERS, arguments.spef))

    for path in [arguments.odb, *(arguments.spef or {}).values(), *([arguments.extra_sdc] if arguments.extra_sdc else [])]:
        if not Path(path).is_file():
            print(f"check_clocks: {path} does not exist")
            print("check_clocks: FAIL")
            return 1
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    cases = [(mode, corner) for mode in MODES for corner in CORNERS]
    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        results = list(pool.map(lambda case: session(*case, arguments, out), cases))

    table    = []
    problems = []
    for result in results:
        rows, found = judge(*result)
        table    += rows
        problems += found

    print(f"check_clocks: {arguments.odb}, {'SPEF' if arguments.spef else 'placement estimate'}; logs in {out}")
    for problem in problems:
        print(problem if problem.startswith("FAIL: ") else f"FAIL: {problem}")
    print()
    print(f"{'clock':6s} {'mode':6s} {'corner':7s} {'regs':>6s} {'macros':>6s} {'insertion_ns':>12s} {'reg_mean_ns':>12s} {'skew_ns':>8s} "
          f"{'macro_offset_ns':>16s} {'slew_ns':>10s} {'slew_limit':>10s}  verdict")
    for row in sorted(table, key=lambda row: (CLOCKS.index(row.split()[0]), row.split()[1], row.split()[2])):
        print(row)
    print()
    print(f"check_clocks: {'FAIL' if problems else 'PASS'}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
