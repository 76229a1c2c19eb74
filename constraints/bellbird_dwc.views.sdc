# Bellbird-DWC timing views

set_units -time ps -capacitance fF

# clocks
# Leave the ports without driving cell, delay or load. The model would count
# a clock port's driving cell into every arc, and the chip's own timing
# gives the driver and load at each pin.
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name reg_clk -period 4000 [get_ports reg_clk]
set_propagated_clock [all_clocks]

# The chip's tree gives the source latency, and the model would include it.
set_clock_latency -source 0 [all_clocks]
