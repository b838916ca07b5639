# CLOCKS

create_clock -name smp_clk -period 40.0 [get_ports smp_clk]
create_clock -name spi_sclk -period 100.0 [get_ports spi_sclk]

# bit_clk is defined on its pad so that the bit port is timed against the
# forwarded edge itself. The divider stretches a low phase by up to three core
# cycles to align a byte, which only lengthens the nominal period.
create_generated_clock -name bit_clk -source [get_ports core_clk] -divide_by 4 [get_ports bit_clk]

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# BOARD

set_driving_cell -lib_cell sg13g2_IOPadOut16mA -pin pad -from_pin c2p [all_inputs]
set_load 10.0 [all_outputs]
# One SPI host input and its trace.
set_load 5.0 [get_ports spi_miso]

# SAMPLE PORT

# I is launched on the rising and Q on the falling edge of smp_clk.
set_input_delay -clock smp_clk -max 9.0 [get_ports {smp_data[*]}]
set_input_delay -clock smp_clk -min 0.0 [get_ports {smp_data[*]}]
set_input_delay -clock smp_clk -clock_fall -max 9.0 -add_delay [get_ports {smp_data[*]}]
set_input_delay -clock smp_clk -clock_fall -min 0.0 -add_delay [get_ports {smp_data[*]}]
set_input_delay -clock smp_clk -max 9.0 [get_ports smp_valid]
set_input_delay -clock smp_clk -min 0.0 [get_ports smp_valid]

# BIT PORT

set_output_delay -clock bit_clk -max 14.0 [get_ports {bit_data[*] bit_valid bit_lock}]
set_output_delay -clock bit_clk -min 0.0 [get_ports {bit_data[*] bit_valid bit_lock}]

# The bit pins load only on the core edge at which bit_clk falls, two core
# cycles before its next rising edge, so the setup launch is moved back to
# that edge.
set_multicycle_path -setup -start 2 -from [get_clocks core_clk] -to [get_clocks bit_clk]
# The pins then hold until the next falling edge, two core cycles after the
# rising edge that samples them, so hold is checked against that edge.
set_multicycle_path -hold -start 3 -from [get_clocks core_clk] -to [get_clocks bit_clk]

# SPI PORT

# The host changes MOSI on the falling edge and the chip samples it on the
# next rising edge, a full period after the edge that the delay counts from.
set_input_delay -clock spi_sclk -max 50.0 [get_ports spi_mosi]
set_input_delay -clock spi_sclk -min 0.0 [get_ports spi_mosi]

# MISO is launched on the falling edge and the host samples it on the rising
# edge, so the budget counts to the next falling edge, one period on.
set_output_delay -clock spi_sclk -clock_fall -max 50.0 [get_ports spi_miso]
set_output_delay -clock spi_sclk -clock_fall -min 0.0 [get_ports spi_miso]

# spi_cs_n resets the shifter asynchronously, enters the core domain through
# a synchronizer and opens the MISO pad through gates, so it is treated as an
# asynchronous input. Its bound is far inside the 50 ns that the host leaves
# before the first spi_sclk edge.
set_max_delay $core_period -ignore_clock_latency -from [get_ports spi_cs_n] -to [all_registers]
# The MISO pad drives while spi_cs_n is low. The path to its enable is
# bounded at 5 ns, and the pad's own enable and release into 5 pF take at
# most 3.8 ns at the slow corner, so MISO follows either edge of spi_cs_n
# within 10 ns.
set_max_delay 5.0 -ignore_clock_latency -from [get_ports spi_cs_n] -to [get_pins u_pad_spi_miso/c2p_en]
# The shifter leaves reset and the synchronizer samples on later edges, so
# spi_cs_n has no hold relation to any clock.
set_false_path -hold -from [get_ports spi_cs_n]

# TEST AND STATUS PORTS

# Half the core period, rounded up to 10 ps.
set test_port_delay [expr {ceil($core_period * 50.0) / 100.0}]
set_input_delay -clock core_clk -max $test_port_delay [get_ports {scan_en scan_in[*]}]
set_input_delay -clock core_clk -min 0.0 [get_ports {scan_en scan_in[*]}]
set_output_delay -clock core_clk -max $test_port_delay [get_ports {scan_out[*] bist_done bist_fail}]
set_output_delay -clock core_clk -min 0.0 [get_ports {scan_out[*] bist_done bist_fail}]

# bist_done and bist_fail are static once set and are read by the tester long
# after, so their pad delay may spread over four core cycles. The bench
# asserts in every run that each holds for at least four core cycles after
# it changes.
set_multicycle_path -setup 4 -to [get_ports {bist_done bist_fail}]
# Keeps the hold check of the status pins on the launch edge.
set_multicycle_path -hold 3 -to [get_ports {bist_done bist_fail}]

# CROSSINGS

# The sample FIFO passes Gray pointers and held data through two-flop
# synchronizers, so only the wire delay up to the first stage is bounded.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks smp_clk] -to [get_clocks core_clk]
# Hold across the FIFO has no meaning between unrelated clocks.
set_false_path -hold -from [get_clocks smp_clk] -to [get_clocks core_clk]
# The read pointer and the datapath reset enter the sample domain through synchronizers.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks smp_clk]
# Hold across the read pointer has no meaning between unrelated clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks smp_clk]
# SPI words cross by a toggle handshake through two-flop synchronizers.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks spi_sclk] -to [get_clocks core_clk]
# Hold across the SPI handshake has no meaning between unrelated clocks.
set_false_path -hold -from [get_clocks spi_sclk] -to [get_clocks core_clk]
# The read word and the returned toggle are held stable while the shifter reads them.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks spi_sclk]
# Hold across the SPI handshake has no meaning between unrelated clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks spi_sclk]

# rst_n asserts every domain at once and is released through a synchronizer
# in each domain, so its pad path is only bounded.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
# The release of rst_n is synchronized, so it has no hold relation to any clock.
set_false_path -hold -from [get_ports rst_n]
