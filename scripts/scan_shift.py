# ============================================================================
# scan_shift.py : scan chains traced and flushed in simulation
# ============================================================================
#
# python3 scripts/scan_shift.py NETLIST WORK

import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from netlist_sim import Netlist, fail, main, model_set, simulate

TESTBENCH     = Path(__file__).parents[1] / "tb" / "scan_shift_tb.sv"
CHAINS        = 9
CLOCK_OF      = ["clk"] * 8 + ["pclk"]
LENGTH_SPREAD = 0.10
PATTERN       = "0011"
MARKER        = "0111110"
LEAD_IN       = 16
TAIL          = 48
SIM_TIMEOUT   = 1800

FIRST_STAGE = re.compile(r"(u_request_sync|u_acknowledge_sync|u_core_reset_sync)\.meta\b"
                         r"|(u_core_reset|u_apb_reset)\.stage\[0\]")
BUFFER      = re.compile(r"sg13g2_(buf|dlygate\w*)_\d+$")
INVERTER    = re.compile(r"sg13g2_inv_\d+$")


# ----------------------------------------------------------------------------
# Netlist tracing
# ----------------------------------------------------------------------------

def buffer_output(cell, pins):
    if BUFFER.match(cell):
        return pins.get("X"), 0
    if INVERTER.match(cell):
        return pins.get("Y"), 1
    return None, 0


def fanout(netlist, net, parity, flops):
    """Scan inputs and scan_out bits reached from net through buffers."""
    ends       = []
    functional = []
    pending    = [(net, parity)]
    seen       = set()
    while pending:
        net, parity = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net.startswith("scan_out["):
            ends.append(("port", net, parity))
        for inst, pin in netlist.loads.get(net, []):
            if inst == "assign":
                pending.append((pin, parity))
                continue
            cell, pins = netlist.cells[inst]
            output, inverting = buffer_output(cell, pins)
            if inst in flops and pin == "SCD":
                ends.append(("flop", inst, parity))
            elif output and pin == "A":
                pending.append((output, parity ^ inverting))
            elif not cell.startswith("sg13g2_antenna"):
                functional.append((inst, pin))
    return ends, functional


def clock_root(netlist, net):
    for _ in range(64):
        if net in ("clk", "pclk"):
            return net
        driver = netlist.drivers.get(net)
        if driver is None:
            return None
        cell, pins = netlist.cells[driver[0]]
        if cell.startswith("sg13g2_slgcp") or cell.startswith("sg13g2_lgcp"):
            net = pins.get("CLK")
        elif BUFFER.match(cell) or INVERTER.match(cell):
            net = pins.get("A")
        else:
            return None
    return None


def trace_chain(netlist, index, flops):
    """Flops of one chain in shift order, its parity, and a fault or None."""
    chain  = []
    net    = f"scan_in[{index}]"
    parity = 0
    while True:
        where = f"flop {len(chain)} ({chain[-1]})" if chain else net
        ends, _ = fanout(netlist, net, parity, flops)
        if not ends:
            return chain, parity, f"broken after {where}, which reaches no scan input"
        if len(ends) > 1:
            names = ", ".join(name for _, name, _ in ends[:3])
            return chain, parity, f"forks after {where} to {len(ends)} scan inputs ({names})"
        kind, name, parity = ends[0]
        if kind == "port":
            if name != f"scan_out[{index}]":
                return chain, parity, f"ends on {name} after {where}"
            return chain, parity, None
        if name in chain:
            return chain, parity, f"loops back to {name} after {where}"
        chain.append(name)
        net = netlist.cells[name][1].get("Q")


def first_stage(netlist, flop, flops):
    """Why flop is a synchronizer's first stage, or None."""
    if FIRST_STAGE.search(flop):
        return "named as a synchronizer's first stage"
    _, functional = fanout(netlist, netlist.cells[flop][1].get("Q"), 0, flops)
    if len(functional) == 1 and functional[0][1] == "D" and functional[0][0] in flops:
        return f"its output feeds only the D pin of {functional[0][0]}"
    return None


# ----------------------------------------------------------------------------
# Stimulus and response
# ----------------------------------------------------------------------------

def stream(cycles):
    bits = [PATTERN[cycle % len(PATTERN)] for cycle in range(cycles)]
    bits[LEAD_IN:LEAD_IN + len(MARKER)] = MARKER
    return bits


def invert(bits, parity):
    return [{"0": "1", "1": "0"}.get(bit, bit) for bit in bits] if parity else bits


def compare(sent, received, length, parity):
    """Length seen from the marker, and the first mismatch after filling."""
    seen = "".join(invert(received, parity)).find(MARKER)
    measured = seen - LEAD_IN + 1 if seen >= 0 else None
    if length is None:
        return measured, None
    for cycle in range(length - 1, len(received)):
        expected = sent[cycle - length + 1]
        if parity:
            expected = "1" if expected == "0" else "0"
        if received[cycle] != expected:
            return measured, f"shift {cycle + 1} gave {received[cycle]}, expected {expected}"
    return measured, None


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

def check():
    if len(sys.argv) != 3:
        fail("usage: scan_shift.py NETLIST WORK")
    work = Path(sys.argv[2])
    work.mkdir(parents=True, exist_ok=True)

    netlist = Netlist(sys.argv[1])
    files, directions = model_set({cell for cell, _ in netlist.cells.values()}, work)
    netlist.connect(directions)
    flops = {name for name, (cell, _) in netlist.cells.items() if cell.startswith("sg13g2_sdf")}
    if not flops:
        fail("no scan flip-flops in the netlist")
    failures = []
    plain = [name for name, (cell, _) in netlist.cells.items() if re.match(r"sg13g2_(df|dlh|dll)", cell)]
    if plain:
        failures.append(f"{len(plain)} flip-flops or latches without scan (for example {plain[0]})")

    # chains
    chains   = []
    parities = []
    lengths  = []
    for index in range(CHAINS):
        chain, parity, fault = trace_chain(netlist, index, flops)
        chains.append(chain)
        parities.append(parity)
        lengths.append(None if fault else len(chain))
        if fault:
            failures.append(f"chain {index}: {fault}")
    on_chain = [flop for chain in chains for flop in chain]
    missing = flops - set(on_chain)
    if missing:
        failures.append(f"{len(missing)} scan flops on no chain (for example {sorted(missing)[0]})")
    if len(on_chain) != len(set(on_chain)):
        failures.append("a scan flop is on more than one chain")

    # domains and ends
    for index, chain in enumerate(chains):
        stray = [flop for flop in chain if clock_root(netlist, netlist.cells[flop][1].get("CLK")) != CLOCK_OF[index]]
        if stray:
            failures.append(f"chain {index}: {len(stray)} flops not clocked from {CLOCK_OF[index]} ({stray[0]})")
        if lengths[index] and (reason := first_stage(netlist, chain[-1], flops)):
            failures.append(f"chain {index}: ends on {chain[-1]}, {reason}")
    core = [length for length in lengths[:8] if length]
    if len(core) == 8 and max(core) > (1.0 + LENGTH_SPREAD) * min(core):
        failures.append(f"core chains range from {min(core)} to {max(core)} flops, over {LENGTH_SPREAD:.0%}")

    # shift
    cycles = max(len(chain) for chain in chains) + LEAD_IN + len(MARKER) + TAIL
    sent = stream(cycles)
    (work / "stimulus.txt").write_text("\n".join(sent) + "\n")
    response = work / "response.txt"
    response.unlink(missing_ok=True)
    simulate("scan_shift_tb", TESTBENCH, netlist.path, files, work,
             {"cycles": cycles, "stimulus": work / "stimulus.txt", "response": response}, SIM_TIMEOUT)
    rows = response.read_text().split()
    if len(rows) != cycles or any(len(row) != CHAINS for row in rows):
        fail(f"{response}: expected {cycles} rows of {CHAINS} bits")

    for index in range(CHAINS):
        received = [row[CHAINS - 1 - index] for row in rows]
        measured, mismatch = compare(sent, received, lengths[index], parities[index])
        print(f"chain {index}: {CLOCK_OF[index]:4}  traced {lengths[index] or '-':>5}  shifted {measured or '-':>5}")
        if measured is None:
            failures.append(f"chain {index}: marker never reached scan_out[{index}]")
        elif lengths[index] and measured != lengths[index]:
            failures.append(f"chain {index}: shifts through {measured} flops, traced {lengths[index]}")
        if mismatch:
            failures.append(f"chain {index}: {mismatch}")
    return failures


if __name__ == "__main__":
    main(check)
