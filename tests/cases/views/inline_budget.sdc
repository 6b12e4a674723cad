create_clock -name clk -period 1176 [get_ports clk]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set_input_delay {*}[at_mean_arrival clk] -max 588 [get_ports snd_valid]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports snd_valid]
