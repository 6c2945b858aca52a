# ============================================================================
# netlist_sim.py : gate netlist reader and Icarus model set
# ============================================================================

import os
import re
import subprocess
import sys
import traceback
from pathlib import Path

PDK_ROOT     = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
CELL_MODELS  = PDK_ROOT / "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
CELL_UDPS    = PDK_ROOT / "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v"
SRAM_MODELS  = PDK_ROOT / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
SRAM_CORE    = SRAM_MODELS / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"
CLOCK_TO_Q   = "0.1"


class CheckError(Exception):
    pass


def fail(text):
    raise CheckError(text)


def net_name(token):
    token = token.strip()
    if token.startswith("\\"):
        token = token[1:].strip()
    return token


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

INSTANCE  = re.compile(r"\s*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w$\[\]]*)\s*\((.*)\)\s*;\s*$", re.S)
PIN       = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
ASSIGN    = re.compile(r"\s*assign\s+(\\\S+\s|[\w\[\]]+)\s*=\s*(\\\S+\s|[\w\[\]']+)\s*;\s*$", re.S)
DECLARE   = re.compile(r"\s*(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.*);\s*$", re.S)


class Netlist:
    """Flat netlist as OpenROAD writes it: one module, named pins, assigns."""

    def __init__(self, path):
        self.path      = Path(path)
        self.text      = self.path.read_text()
        self.cells     = {}
        self.spans     = {}
        self.ports     = {}
        self.aliases   = {}
        self.loads     = {}
        self.drivers   = {}
        self.parse()

    def parse(self):
        modules = re.findall(r"^\s*module\s+(\S+)", self.text, re.M)
        if len(modules) != 1:
            fail(f"{self.path}: expected one flat module, found {len(modules)}")
        start = re.search(r"^\s*module\s+\S+\s*\(.*?\);", self.text, re.M | re.S).end()
        end   = self.text.rfind("endmodule")
        position = start
        body = self.text[start:end]
        for match in re.finditer(r"(?:\\\S+\s|[^;\\])+;", body):
            statement = match.group(0)
            span = (start + match.start(), start + match.end())
            position = span[1]
            if self.declaration(statement) or self.assignment(statement):
                continue
            instance = INSTANCE.match(statement)
            if not instance:
                line = self.text.count("\n", 0, span[0]) + 1
                fail(f"{self.path}:{line}: unparsed statement: {statement.strip()[:80]}")
            cell, name, pins = instance.groups()
            name = net_name(name)
            self.cells[name] = (cell, {pin: net_name(net) for pin, net in PIN.findall(pins)})
            self.spans[name] = span
        if body[position - start:].strip():
            fail(f"{self.path}: text after the last statement")

    def declaration(self, statement):
        match = DECLARE.match(statement)
        if not match:
            return False
        kind, _, high, low, names = match.groups()
        if kind in ("input", "output", "inout"):
            for name in names.split(","):
                self.ports[net_name(name)] = (kind, int(high) if high else None, int(low) if low else None)
        return True

    def assignment(self, statement):
        match = ASSIGN.match(statement)
        if not match:
            return False
        self.aliases[net_name(match.group(1))] = net_name(match.group(2))
        return True

    def connect(self, directions):
        """Loads and driver of each net; directions maps cell -> {pin: kind}."""
        for name, (cell, pins) in self.cells.items():
            if cell not in directions:
                fail(f"no model for cell {cell} ({name})")
            for pin, net in pins.items():
                kind = directions[cell].get(pin)
                if kind is None:
                    fail(f"cell {cell} has no pin {pin} ({name})")
                if kind == "output":
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for target, source in self.aliases.items():
            self.loads.setdefault(source, []).append(("assign", target))


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

def split_modules(text):
    return {match.group(1): match.group(0)
            for match in re.finditer(r"^module\s+(\w+).*?^endmodule", text, re.M | re.S)}


def pin_directions(module_text):
    directions = {}
    for kind, names in re.findall(r"^\s*(input|output|inout)\b\s*(?:\[[^\]]*\])?\s*([^;]*);", module_text, re.M):
        for name in names.split(","):
            directions[name.strip()] = kind
    return directions


def simulation_cell(module_text):
    """Cell model for zero-delay Icarus.

    Icarus rejects the edge-sensitive ifnone paths in the specify blocks, and
    ignores the blocks anyway, so each block goes and its delayed_* nets are
    driven straight from the pins. Flip-flop outputs get a small clock-to-Q
    delay, because a zero-delay clock tree makes a later flop sample the new
    value of an earlier one and bits are lost in shift.
    """
    delayed = sorted(set(re.findall(r"\bdelayed_(\w+)\b", module_text)))
    text = re.sub(r"^\s*specify\b.*?^\s*endspecify\b", "", module_text, flags=re.M | re.S)
    feeds = "".join(f"\tassign delayed_{pin} = {pin};\n" for pin in delayed)
    text = re.sub(r"^endmodule", feeds + "endmodule", text, flags=re.M)
    if re.search(r"\bihp_dff", text):
        text = re.sub(r"^(\s*)buf\s*\((Q_N|Q)\s*,", rf"\1buf #({CLOCK_TO_Q}) (\2,", text, flags=re.M)
    return text


def model_set(cells_used, work):
    """Writes the cell models used into work; returns (files, directions)."""
    for path in (CELL_MODELS, CELL_UDPS, SRAM_CORE):
        if not path.is_file():
            fail(f"missing model file {path}")
    library = split_modules(CELL_MODELS.read_text())
    directions = {}
    cells = []
    macros = []
    for cell in sorted(cells_used):
        if cell in library:
            cells.append(simulation_cell(library[cell]))
            directions[cell] = pin_directions(library[cell])
            continue
        macro = SRAM_MODELS / f"{cell}.v"
        if not macro.is_file():
            fail(f"no Verilog model for cell {cell}")
        macros.append(str(macro))
        directions[cell] = pin_directions(split_modules(macro.read_text())[cell])
    models = Path(work) / "cells.v"
    models.write_text("// simulation copy of the used SG13G2 cells, written by netlist_sim.py\n"
                      "`timescale 1ns/10ps\n" + "\n".join(cells))
    files = [str(CELL_UDPS), str(models)]
    if macros:
        files += macros + [str(SRAM_CORE)]
    return files, directions


# ----------------------------------------------------------------------------
# Icarus
# ----------------------------------------------------------------------------

def run(command, log, timeout):
    print("+ " + " ".join(command), flush=True)
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} timed out after {timeout} s (log {log})")
    except FileNotFoundError:
        fail(f"{command[0]} not found")
    if result.returncode != 0:
        tail = Path(log).read_text().splitlines()[-10:]
        fail(f"{command[0]} exited with {result.returncode} (log {log}):\n" + "\n".join(tail))


# FUNCTIONAL selects the branch of the macro models without timing checks
def simulate(top, testbench, netlist, files, work, plusargs, timeout):
    work = Path(work)
    image = work / "sim.vvp"
    run(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", top, "-o", str(image),
         str(testbench), str(netlist)] + files, work / "iverilog.log", timeout)
    run(["vvp", "-n", str(image)] + [f"+{name}={value}" for name, value in plusargs.items()],
        work / "vvp.log", timeout)


def main(check):
    # exit 1 for faults found, 2 for a check that could not run
    try:
        failures = check()
    except (CheckError, OSError) as error:
        print(f"ERROR: {error}")
        sys.exit(2)
    except Exception:
        traceback.print_exc()
        print("ERROR: the check crashed")
        sys.exit(2)
    for text in failures:
        print(f"FAIL: {text}")
    if failures:
        sys.exit(1)
    print("PASS")
