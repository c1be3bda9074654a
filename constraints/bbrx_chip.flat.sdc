# ============================================================================
# bbrx_chip.flat.sdc  --  core crossings for flat chip timing
# ============================================================================

# ----------------------------------------------------------------------------
# Crossings inside the core
# ----------------------------------------------------------------------------
# Gray pointers and synchronized flags from fe_clk into clk, and held read
# data from clk into spi_sck, each bounded to one destination period.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks fe_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks fe_clk] -to [get_clocks clk]
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks spi_sck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks spi_sck]
