# CORE CLOCK

# The 130 MHz grade.
set core_period 7.692
