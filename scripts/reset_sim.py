# ============================================================================
# reset_sim.py : four-state reset of the gate netlist
# ============================================================================
#
# python3 scripts/reset_sim.py NETLIST WORK

import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from netlist_sim import Netlist, fail, main, model_set, simulate

TESTBENCH   = Path(__file__).parents[1] / "tb" / "reset_sim_tb.sv"
SIM_TIMEOUT = 1800

# Output ports as the testbench treats them
CONTROL   = {"rx_ready", "sym_valid", "apb_pready", "apb_pslverr"}
QUALIFIED = {"sym_data", "sym_first", "sym_last", "apb_prdata"}
UNCHECKED = {"scan_out"}


def check():
    if len(sys.argv) != 3:
        fail("usage: reset_sim.py NETLIST WORK")
    work = Path(sys.argv[2])
    work.mkdir(parents=True, exist_ok=True)

    netlist = Netlist(sys.argv[1])
    outputs = {name for name, (kind, _, _) in netlist.ports.items() if kind == "output"}
    if outputs != CONTROL | QUALIFIED | UNCHECKED:
        fail(f"output ports differ from the monitored set: {sorted(outputs ^ (CONTROL | QUALIFIED | UNCHECKED))}")
    files, _ = model_set({cell for cell, _ in netlist.cells.values()}, work)

    simulate("reset_sim_tb", TESTBENCH, netlist.path, files, work, {}, SIM_TIMEOUT)
    log = (work / "vvp.log").read_text()
    done = re.search(r"^reset_sim_tb: done .* (\d+) faults$", log, re.M)
    if not done:
        fail(f"{work / 'vvp.log'}: the testbench did not finish")
    print(done.group(0))
    failures = re.findall(r"^FAIL: (.*)$", log, re.M)
    if len(failures) != int(done.group(1)):
        fail(f"{work / 'vvp.log'}: {len(failures)} fault lines for {done.group(1)} faults")
    return failures


if __name__ == "__main__":
    main(check)
