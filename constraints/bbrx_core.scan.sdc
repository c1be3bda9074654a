# ============================================================================
# bbrx_core.scan.sdc  --  core partition, scan shift
# ============================================================================
source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Shift clocks
# ----------------------------------------------------------------------------
# The tester drives every clock pin from one 25 MHz source, so the shift
# clocks are timed as one synchronous group.
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name fe_clk -period 40.0 [get_ports fe_clk]
create_clock -name spi_sck -period 40.0 [get_ports spi_sck]
create_generated_clock -name host_clk -source [get_ports clk] -divide_by 4 [get_ports host_clk]
foreach shift_clock {clk fe_clk spi_sck host_clk} {
  set_clock_uncertainty -setup 0.25 [get_clocks $shift_clock]
  set_clock_uncertainty -hold  0.05 [get_clocks $shift_clock]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Shift holds the scan enable high.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers, loads and variation
# ----------------------------------------------------------------------------
# as in functional mode: pad drivers in, pad inputs out
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.06 [all_outputs]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
set_max_fanout 8 [current_design]

# ----------------------------------------------------------------------------
# Chain ends
# ----------------------------------------------------------------------------
set shift_edge [at_mean_arrival clk]
set_input_delay  {*}$shift_edge -max 10.0 [get_ports {scan_in[*]}]
set_input_delay  {*}$shift_edge -min 1.0  [get_ports {scan_in[*]}]
set_output_delay {*}$shift_edge -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$shift_edge -min 0.0  [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# Functional ports during shift
# ----------------------------------------------------------------------------
# The tester holds functional inputs steady and ignores functional outputs
# while it shifts; they keep loose budgets against the shift clock.
set func_inputs [get_ports {rst_n fe_frame fe_tag[*] fe_data[*] host_ready spi_cs_n spi_mosi}]
set func_outputs [get_ports {host_data[*] host_valid host_last host_error spi_miso irq}]
set_input_delay  {*}$shift_edge -max 10.0 $func_inputs
set_input_delay  {*}$shift_edge -min 1.0 $func_inputs
set_output_delay {*}$shift_edge -max 10.0 $func_outputs
set_output_delay {*}$shift_edge -min 0.0 $func_outputs

# ----------------------------------------------------------------------------
# Functional crossings during shift
# ----------------------------------------------------------------------------
# The functional crossings between clk, fe_clk and spi_sck (synchronizer first
# stages, FIFO words, held SPI data) end on D pins of the receiving domain's
# registers. While scan_en is 1 those pins are not selected (scan flops) or
# belong to synchronizer stages that no chain passes through, so their hold
# checks against the tester's common source mean nothing; the functional mode
# bounds these paths. The chains themselves cross clocks only through lockup
# latches into SCD pins, and those checks stay.
proc crossing_d_pins {clock} {
  set pins {}
  foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered]] {
    if {[get_property $pin lib_pin_name] eq "D"} {
      lappend pins $pin
    }
  }
  return $pins
}
# From registers only: the functional inputs, timed against clk during
# shift, keep their hold checks.
set_false_path -hold -from [all_registers -clock fe_clk] -to [crossing_d_pins clk]
set_false_path -hold -from [all_registers -clock clk] -to [crossing_d_pins fe_clk]
set_false_path -hold -from [all_registers -clock spi_sck] -to [crossing_d_pins clk]
set_false_path -hold -from [all_registers -clock clk] -to [crossing_d_pins spi_sck]
