# The slice's spine outputs with 800 ps outside in place of 712, which leaves the slice 62 ps to its pins. The flat
# timing check must fail on it.
create_clock -name clk -period 889 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

set spine_out [get_ports {xbar_out_valid xbar_out_dest[*] xbar_out_data[*]}]
set_output_delay -clock clk -max 800 $spine_out
set_output_delay -clock clk -min 0 $spine_out
