# ============================================================================
# bbrx_chip.func.sdc  --  chip, functional mode
# ============================================================================
source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------------
create_clock -name clk -period 7.5 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# ----------------------------------------------------------------------------
# Forwarded host clock, divided by four in a clk register
# ----------------------------------------------------------------------------
create_generated_clock -name host_clk -source [get_ports clk] -divide_by 4 [get_ports host_clk]
set_clock_uncertainty -setup 0.25 [get_clocks host_clk]
set_clock_uncertainty -hold  0.05 [get_clocks host_clk]

# ----------------------------------------------------------------------------
# Asynchronous clocks
# ----------------------------------------------------------------------------
create_clock -name fe_clk -period 93.75 [get_ports fe_clk]
set_clock_uncertainty -setup 0.25 [get_clocks fe_clk]
set_clock_uncertainty -hold  0.05 [get_clocks fe_clk]

create_clock -name spi_sck -period 100.0 [get_ports spi_sck]
set_clock_uncertainty -setup 0.25 [get_clocks spi_sck]
set_clock_uncertainty -hold  0.05 [get_clocks spi_sck]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Functional mode holds the scan enable low.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers, loads and variation
# ----------------------------------------------------------------------------
# board drivers and loads: 10 pF on the host port, 5 pF elsewhere
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [all_inputs]
set_load 5.0 [all_outputs]
set_load 10.0 [get_ports {host_clk host_data[*] host_valid host_last host_error}]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
set_max_fanout 8 [current_design]

# ----------------------------------------------------------------------------
# Front-end bus
# ----------------------------------------------------------------------------
# 2 ns to 20 ns after each edge of fe_clk at the pins.
set fe_edge [at_mean_arrival fe_clk]
set fe_data_ports [get_ports {fe_data[*]}]
set fe_ctrl_ports [get_ports {fe_tag[*] fe_frame}]
set_input_delay {*}$fe_edge -min 2.0  $fe_data_ports
set_input_delay {*}$fe_edge -max 20.0 $fe_data_ports
set_input_delay {*}$fe_edge -min 2.0  -clock_fall -add_delay $fe_data_ports
set_input_delay {*}$fe_edge -max 20.0 -clock_fall -add_delay $fe_data_ports
set_input_delay {*}$fe_edge -min 2.0  $fe_ctrl_ports
set_input_delay {*}$fe_edge -max 20.0 $fe_ctrl_ports

# ----------------------------------------------------------------------------
# Host port
# ----------------------------------------------------------------------------
# 12 ns setup and 2 ns hold at the pins against the forwarded host_clk.
set host_out_ports [get_ports {host_data[*] host_valid host_last host_error}]
set_output_delay -clock host_clk -max 12.0 $host_out_ports
set_output_delay -clock host_clk -min -2.0 $host_out_ports
set_input_delay  -clock host_clk -max 14.0 [get_ports host_ready]
set_input_delay  -clock host_clk -min 0.0  [get_ports host_ready]

# Host outputs change only at the clk edge where host_clk falls, two clk
# periods before the rising edge that the host captures with (phase enable).
set_multicycle_path -setup 2 -start -from [get_clocks clk] -to [get_clocks host_clk]
# The next change comes at the following falling edge of host_clk, half a
# host period after the capture edge, so hold is checked against that edge.
set_multicycle_path -hold  3 -start -from [get_clocks clk] -to [get_clocks host_clk]

# host_ready is sampled only at the clk edge where host_clk rises, one host
# period after the host launched it (phase enable).
set_multicycle_path -setup 4 -end -from [get_clocks host_clk] -to [get_clocks clk]
# The same clk edge must not yet see the value launched at that rising edge.
set_multicycle_path -hold  3 -end -from [get_clocks host_clk] -to [get_clocks clk]

# ----------------------------------------------------------------------------
# SPI target
# ----------------------------------------------------------------------------
# Mode 0: the host changes spi_mosi and spi_cs_n at the falling edge, valid
# 20 ns later, and samples spi_miso at the rising edge. spi_miso must be
# valid 22 ns after the falling edge, which is 28 ns before the rising edge.
set spi_edge [at_mean_arrival spi_sck]
set_input_delay  {*}$spi_edge -clock_fall -max 20.0 [get_ports {spi_cs_n spi_mosi}]
set_input_delay  {*}$spi_edge -clock_fall -min  0.0 [get_ports {spi_cs_n spi_mosi}]
set_output_delay {*}$spi_edge -max 28.0 [get_ports spi_miso]
set_output_delay {*}$spi_edge -min  0.0 [get_ports spi_miso]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
# Functional mode holds scan_en low. scan_in then reaches only scan data
# pins that the scan enable deselects, and the board holds it steady, so it
# is an asynchronous input bounded to one clk period, with no hold check.
# scan_out carries the chains' last registers, which nothing reads in this
# mode: an asynchronous output, bounded to settle at the pin within two clk
# periods of the clk pad's edge (the core's 4 ns of clock insertion, its
# output path and the 4 mA pad into 5 pF exceed one period).
set clk_edge [at_mean_arrival clk]
set_max_delay 7.5 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]
set_max_delay 15.0 -to [get_ports {scan_out[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# Asynchronous inputs and crossings
# ----------------------------------------------------------------------------
# rst_n is asserted asynchronously and released through synchronizers. It is
# given a clk arrival so its paths are timed, then bounded to one clk period.
set_input_delay -clock clk 0.0 [get_ports rst_n]
set_max_delay 7.5 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# irq is a level read by software, which synchronizes it: an asynchronous
# output, bounded like scan_out to two clk periods from the clk pad's edge.
set_max_delay 15.0 -to [get_ports irq]
set_false_path -hold -to [get_ports irq]

# Crossings that the core's timing views show at this level. The fe_clk to
# clk and clk to spi_sck crossings lie wholly inside the core and are in
# bbrx_chip.flat.sdc, which only flat timing reads.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks fe_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks fe_clk]
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks spi_sck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks spi_sck] -to [get_clocks clk]

# spi_cs_n also reaches a clk synchronizer. Its arrival there already holds
# the 20 ns input budget, so the bound is that budget plus one clk period.
set_max_delay 27.5 -ignore_clock_latency -from [get_ports spi_cs_n] -to [get_clocks clk]
set_false_path -hold -from [get_ports spi_cs_n] -to [get_clocks clk]
