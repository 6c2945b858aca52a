# ============================================================================
# geranium_jd_narrow.toml : sign-off configuration of the narrow outline
# ============================================================================

include = ["signoff/geranium_jd.limits.toml", "signoff/power_sources_narrow.toml"]
design  = "design.json"

# full outline whose netlist and pins are kept, and the narrow flow variant
# whose results are judged
[vars]
full    = "base"
variant = "narroweco"

# The narrow outline is built from the full outline's scan-stitched netlist,
# so equivalence is proved against the full outline's synthesis netlist.
[files]
synth = "build/flow/results/ihp-sg13g2/geranium_jd/$full/1_2_yosys.v"
odb   = "build/flow/results/ihp-sg13g2/geranium_jd/$variant/6_final.odb"
gds   = "build/flow/results/ihp-sg13g2/geranium_jd/$variant/6_final.gds"

# Compared with the full outline's final layout, whose netlist is the start.
# The east pins (sym_data*, sym_last, sym_first, sym_ready, sym_valid) are
# exempt, because the edge they sit on moves 369.60 um west. The exception
# covers every kept item, so the east pins' order is held by the project's
# own pin order check, and the logic at their ports by equiv.
[frozen]
start  = "build/flow/results/ihp-sg13g2/geranium_jd/${full}eco/6_final.odb"
keep   = ["ports", "logic", "pin_order", "pins"]
except = ["sym_*"]
reason = "sym_*: the east pins move with the east edge, 369.60 um west, at unchanged y, layer and shape (Design Specification, section 11)"

# Power is read over the workload's busy window, with every lane working. The
# feed points are generated into the included power sources file.
[power]
mode     = "func"
workload = "test=workload"
from_ns  = "busy_start_ns"
to_ns    = "busy_end_ns"

# modes
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# drivers, loads and the budgets that the specification leaves to the block
# Scan ports take 40% of their clock's period in both modes, and in shift
# mode every other port keeps its functional budget.
[[timing.port]]
name      = "scan_*"
input_ns  = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name      = "*"
driver    = "sg13g2_buf_2"
load_ff   = 10
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

# memories
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# scan is stitched after synthesis
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped and chains stitched by location after global placement"

# crossings between clk and pclk, and the asynchronous inputs
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_bridge.request", "u_apb_bridge.acknowledge", "u_core_reset.stage*"]
reason = "four-phase handshake of the APB bridge, and the core reset state seen on pclk"

[[crossing]]
scheme   = "qualified"
from     = ["u_apb_bridge.hold_write", "u_apb_bridge.hold_address*", "u_apb_bridge.hold_data*"]
gated_by = ["u_apb_bridge.u_request_sync.q"]
reason   = "held while the request is high; taken under the synchronized request"

[[crossing]]
scheme   = "qualified"
from     = ["u_register_file.reg_rdata*"]
gated_by = ["u_apb_bridge.u_acknowledge_sync.q"]
reason   = "held while the acknowledge is high; taken under the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func"]
reason = "asserted asynchronously, released by a two-stage synchronizer in its own domain"

[[crossing]]
scheme = "other"
from   = ["rst_n", "presetn"]
modes  = ["shift"]
reason = "in test_mode the reset synchronizers are bypassed and scan drives each reset directly"

[[crossing]]
scheme = "static"
from   = ["test_mode", "scan_en"]
reason = "held constant in each mode"

# structure
[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "the registers are 32-bit words, so bits 1:0 of the byte address are ignored (Geranium-JD Interface Specification, section 2)"

# Second revision's outline: core 3,164.16 x 2,354.94 um at 48%, die
# 3,184.32 x 2,377.62 um = 7,571,102.9 um2, from the final area of run r20,
# from which the full outline is derived too (Design Specification,
# section 11)
[[goal]]
figure = "die_area_um2"
max    = 7571103

# Busy power at the typical corner over the workload's busy window, and the
# clock network's share of it (Design Specification, section 9.2)
[[goal]]
figure = "power_mw"
max    = 85

[[goal]]
figure = "clock_share_pct"
value  = "clock_power_mw / power_mw * 100"
