# Drohobych-BBRX core partition: limits from the specification

kind = "block"
kit  = "ihp-sg13g2"

# The specification planned about 32,000 cells. The first synthesis of the
# full RTL, with eight ACS units, gave about 86,000, which is now the planned
# size. The setting stays at 64,000: with the size ratio of 1.5 the ceiling
# is 96,000 cells.
cells = 64000

[limits]
# Static IR drop is 3% per rail for the chip; the core partition takes 2%
# and the pad ring and chip grid 1%, since the two drops add.
ir_drop_pct = 2.0

[routing]
# Signals use Metal1 to Metal5; TopMetal1 and TopMetal2 carry the grid.
top_layer = "Metal5"

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# Core clock, 133.33 MHz; uncertainty 50 ps hold, 250 ps setup
[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 7.5
uncertainty_ns = [0.05, 0.25]

# Host port clock, divided by four from the core clock (33.33 MHz)
[[timing.clock]]
name           = ["host_*"]
modes          = ["func"]
period_ns      = 30.0
uncertainty_ns = [0.05, 0.25]

# Front-end forwarded clock, 10.667 MHz, asynchronous to the core
[[timing.clock]]
name           = ["fe_clk"]
modes          = ["func"]
period_ns      = 93.75
uncertainty_ns = [0.05, 0.25]

# SPI target clock, up to 10 MHz, asynchronous to the core
[[timing.clock]]
name           = ["spi_sck"]
modes          = ["func"]
period_ns      = 100.0
uncertainty_ns = [0.05, 0.25]

# Scan shift: a divided clock, where the SDC defines one, runs at a quarter of the shift clock
[[timing.clock]]
name           = ["host_*"]
modes          = ["scan"]
period_ns      = 160.0
uncertainty_ns = [0.05, 0.25]
optional       = true

# Scan shift at 25 MHz on every clock pad
[[timing.clock]]
name           = ["*"]
modes          = ["scan"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.25]

# Outline fixed at RTL freeze: the block of 2,329.44 um by 2,075.22 um that
# 52% starting utilization gives to the frozen RTL
[[goal]]
figure = "die_area_um2"
max    = 4834101
