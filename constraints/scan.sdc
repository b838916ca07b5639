# CLOCKS

# In test mode the clock muxes put the sample and SPI domains on core_clk,
# which the tester runs at 25 MHz for shift and capture.
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name smp_clk -period 40.0 [get_ports smp_clk]
create_clock -name spi_sclk -period 100.0 [get_ports spi_sclk]
create_generated_clock -name bit_clk -source [get_ports core_clk] -divide_by 4 [get_ports bit_clk]

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Scan shift and capture, both timed since scan_en is left free.
set_case_analysis 1 [get_ports test_mode]
# The clock muxes select core_clk. The library gives their data arcs no
# condition on the select, so the functional clock arc is cut.
set_disable_timing -from A0 -to X [get_cells {u_core.u_*_mux.u_cell}]

# BOARD

set_driving_cell -lib_cell sg13g2_IOPadOut16mA -pin pad -from_pin c2p [all_inputs]
set_load 10.0 [all_outputs]
# One SPI host input and its trace.
set_load 5.0 [get_ports spi_miso]

# TESTER STROBES

set data_inputs [get_ports {smp_valid smp_data[*] spi_cs_n spi_mosi bist_en scan_en scan_in[*]}]
set_input_delay -clock core_clk -max 10.0 $data_inputs
set_input_delay -clock core_clk -min 0.0 $data_inputs

set data_outputs [get_ports {bit_valid bit_lock bit_data[*] spi_miso bist_done bist_fail scan_out[*]}]
set_output_delay -clock core_clk -max 10.0 $data_outputs
set_output_delay -clock core_clk -min 0.0 $data_outputs

# rst_n drives every asynchronous reset directly in test mode and is
# changed by the tester only while the clock is stopped.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
# The tester holds rst_n still around every clock edge, so hold is not checked.
set_false_path -hold -from [get_ports rst_n]
