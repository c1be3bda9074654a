# Drohobych-BBRX chip: limits from the specification

kind = "block"
kit  = "ihp-sg13g2"

# The chip level holds the 64 pads and the core partition; its own cells
# are the pads and their ties, planned at 70 with a ceiling of twice that.
cells = 140

[limits]
# Static IR drop is 3% per rail; the pad ring and chip grid take 1% and
# the core partition 2%, since the two drops add.
ir_drop_pct = 1.0

# The chip is delivered with seal ring and fill, so density is checked.
[decks]
density = true

# Signal routing is held to Metal5 by the flow and the floorplan check;
# no routing.top_layer here, since the chip's ports are the bond pads on TopMetal2.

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

# Front-end bus: I/Q on both edges of fe_clk, tag and frame on the rising edge
[[timing.port]]
name       = ["fe_data*"]
modes      = ["func"]
input_ns   = [2.0, 20.0]
both_edges = true

[[timing.port]]
name     = ["fe_tag*", "fe_frame"]
modes    = ["func"]
input_ns = [2.0, 20.0]

# Host port, timed against the forwarded host_clk
[[timing.port]]
name      = ["host_data*", "host_valid", "host_last", "host_error"]
modes     = ["func"]
output_ns = [-2.0, 12.0]
load_ff   = 10000.0

[[timing.port]]
name    = ["host_clk"]
modes   = ["func"]
load_ff = 10000.0

[[timing.port]]
name     = ["host_ready"]
modes    = ["func"]
input_ns = [0.0, 14.0]

# SPI target, timed against spi_sck
[[timing.port]]
name     = ["spi_cs_n", "spi_mosi"]
modes    = ["func"]
input_ns = [0.0, 20.0]

[[timing.port]]
name      = ["spi_miso"]
modes     = ["func"]
output_ns = [0.0, 22.0]

# Sustained throughput: eight channels at MCS3, 800 kb/s each
[[goal]]
figure = "bench_data_kbps"
min    = 6400

# Die fixed at RTL freeze: 3,070 um (the north pad row) by 2,816 um (the
# core block at 52% starting utilization, the pad ring and the seal ring)
[[goal]]
figure = "die_area_um2"
max    = 8645120
