# ============================================================================
# edit.py : gate netlist with chain 3 cut in the middle
# ============================================================================
#
# python3 tests/cases/scan_shift_broken/edit.py NETLIST BROKEN_NETLIST

import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parents[3] / "scripts"))
from netlist_sim import Netlist, model_set
from scan_shift import trace_chain

CHAIN = 3

netlist = Netlist(sys.argv[1])
_, directions = model_set({cell for cell, _ in netlist.cells.values()}, Path(sys.argv[2]).parent)
netlist.connect(directions)
flops = {name for name, (cell, _) in netlist.cells.items() if cell.startswith("sg13g2_sdf")}
chain, _, fault = trace_chain(netlist, CHAIN, flops)
if fault:
    sys.exit(f"chain {CHAIN} is already broken: {fault}")

# scan input of the middle flop tied low
victim = chain[len(chain) // 2]
start, end = netlist.spans[victim]
instance = re.sub(r"\.SCD\((\\\S+\s|[^()\s]*)\s*\)", ".SCD(scan_cut)", netlist.text[start:end])
text = netlist.text[:start] + instance + netlist.text[end:]
header = text.index(");", text.index("module")) + 2
footer = text.rfind("endmodule")
Path(sys.argv[2]).write_text(text[:header] + "\n wire scan_cut;" + text[header:footer]
                             + " sg13g2_tielo scan_cut_tie (.L_LO(scan_cut));\n" + text[footer:])
print(f"chain {CHAIN} cut at {victim}, flop {len(chain) // 2 + 1} of {len(chain)}")
