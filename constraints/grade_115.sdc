# CORE CLOCK

# The released grade, 115 MHz. The mode files take the core period from
# here, and the bit_clk period and every bound that follows the core clock
# are derived from it.
set core_period 8.695
