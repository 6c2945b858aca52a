# Geranium-JD limits from the specification

kind = "block"
kit  = "ihp-sg13g2"

# Planned size, corrected at the first synthesis: about 93,000 logic cells
# at four lanes; the setting is twice that
cells = 186000

[limits]
ir_drop_pct = 2

# TopMetal2 belongs to the chip grid
[routing]
top_layer        = "TopMetal1"
top_supply_layer = "TopMetal1"

# Functional mode: core 120 MHz, APB 50 MHz
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = "pclk"
modes          = ["func"]
period_ns      = 20.0
uncertainty_ns = [0.05, 0.25]

# Scan shift at 25 MHz on both clocks
[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = "pclk"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.25]

# Slot input interface, west
[[timing.port]]
name      = "rx_*"
modes     = ["func"]
input_ns  = [0.0, 3.3]
output_ns = [0.0, 3.3]

# Soft-symbol output interface, east
[[timing.port]]
name      = "sym_*"
modes     = ["func"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

# APB, north, against pclk
[[timing.port]]
name      = "apb_*"
modes     = ["func"]
input_ns  = [0.0, 9.0]
output_ns = [0.0, 9.0]

# Cycles from a slot's last chip to its last soft symbol, at four lanes
[[goal]]
figure = "bench_slot_cycles"
max    = 78000

# Full outline, fixed at RTL freeze: core 3,580.32 x 2,385.18 um at 43%,
# die 3,600.48 x 2,407.86 um
[[goal]]
figure = "die_area_um2"
max    = 8669500
