# ============================================================================
# bbrx_chip.scan.sdc  --  chip, scan shift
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
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [all_inputs]
set_load 5.0 [all_outputs]
set_load 10.0 [get_ports {host_clk host_data[*] host_valid host_last host_error}]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
set_max_fanout 8 [current_design]

# ----------------------------------------------------------------------------
# Chain ends
# ----------------------------------------------------------------------------
set shift_edge [at_mean_arrival clk]
# The tester drives scan_in at a fixed 10 ns offset in each 40 ns shift
# cycle and holds it until the next offset, so its earliest and latest
# arrivals are both 10 ns after the shift edge; this also covers the 4 ns
# by which the core's registers are clocked after its clk pin.
set_input_delay  {*}$shift_edge -max 10.0 [get_ports {scan_in[*]}]
set_input_delay  {*}$shift_edge -min 10.0 [get_ports {scan_in[*]}]
set_output_delay {*}$shift_edge -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$shift_edge -min 0.0  [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# Functional ports during shift
# ----------------------------------------------------------------------------
# The tester holds functional inputs steady and ignores functional outputs
# while it shifts; like scan_in, the inputs change only at the tester's
# 10 ns offset in each shift cycle.
set func_inputs [get_ports {rst_n fe_frame fe_tag[*] fe_data[*] host_ready spi_cs_n spi_mosi}]
set func_outputs [get_ports {host_data[*] host_valid host_last host_error spi_miso irq}]
set_input_delay  {*}$shift_edge -max 10.0 $func_inputs
set_input_delay  {*}$shift_edge -min 10.0 $func_inputs
set_output_delay {*}$shift_edge -max 10.0 $func_outputs
set_output_delay {*}$shift_edge -min 0.0 $func_outputs
