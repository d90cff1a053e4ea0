# bad input for scripts/clock_report.tcl: the core clock is defined on a data port, so it reaches no register
create_clock -name clk -period 889 [get_ports {slice_id[0]}]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
