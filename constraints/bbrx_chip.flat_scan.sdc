# ============================================================================
# bbrx_chip.flat_scan.sdc  --  core crossings for flat chip timing in shift
# ============================================================================

# ----------------------------------------------------------------------------
# Functional crossings during shift
# ----------------------------------------------------------------------------
# As in the core's scan constraints: the D pins that end the functional
# crossings between clk, fe_clk and spi_sck are not selected while scan_en
# is 1, or belong to synchronizer stages outside every chain, so their hold
# checks against the tester's common source mean nothing. The chains cross
# clocks only through lockup latches into SCD pins, and those checks stay.
proc crossing_d_pins {clock} {
  set pins {}
  foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered]] {
    if {[get_property $pin lib_pin_name] eq "D"} {
      lappend pins $pin
    }
  }
  return $pins
}
set_false_path -hold -from [all_registers -clock fe_clk] -to [crossing_d_pins clk]
set_false_path -hold -from [all_registers -clock clk] -to [crossing_d_pins fe_clk]
set_false_path -hold -from [all_registers -clock spi_sck] -to [crossing_d_pins clk]
set_false_path -hold -from [all_registers -clock clk] -to [crossing_d_pins spi_sck]
