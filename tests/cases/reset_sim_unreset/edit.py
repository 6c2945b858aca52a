# ============================================================================
# edit.py : gate netlist with the sym_valid register never reset
# ============================================================================
#
# python3 tests/cases/reset_sim_unreset/edit.py NETLIST BROKEN_NETLIST

import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parents[3] / "scripts"))
from netlist_sim import Netlist, model_set

OUTPUT = "sym_valid"

netlist = Netlist(sys.argv[1])
_, directions = model_set({cell for cell, _ in netlist.cells.values()}, Path(sys.argv[2]).parent)
netlist.connect(directions)

# register behind the output buffers
net = OUTPUT
while True:
    driver = netlist.drivers.get(net)
    if driver is None:
        sys.exit(f"{net} has no driver")
    cell, pins = netlist.cells[driver[0]]
    if "RESET_B" in pins:
        break
    if not re.match(r"sg13g2_buf_\d+$", cell):
        sys.exit(f"{OUTPUT} is driven through {cell} {driver[0]}, not a register")
    net = pins["A"]

# reset pin tied off
register = driver[0]
start, end = netlist.spans[register]
instance = re.sub(r"\.RESET_B\((\\\S+\s|[^()\s]*)\s*\)", ".RESET_B(reset_cut)", netlist.text[start:end])
text = netlist.text[:start] + instance + netlist.text[end:]
header = text.index(");", text.index("module")) + 2
footer = text.rfind("endmodule")
Path(sys.argv[2]).write_text(text[:header] + "\n wire reset_cut;" + text[header:footer]
                             + " sg13g2_tiehi reset_cut_tie (.L_HI(reset_cut));\n" + text[footer:])
print(f"{register} never reset")
