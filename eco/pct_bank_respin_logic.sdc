# Timing of the respin's logic alone, in ps
# The chosen ECN fraction comes late in the D stage, from the path choice's multiplexer, and
# the other inputs are registers. The delays only let synthesis put the late inputs last.
create_clock -name clk -period 1000
set_input_delay 0 -clock clk [all_inputs]
set_input_delay 650 -clock clk [get_ports {chosen_ecn[*]}]
set_output_delay 0 -clock clk [all_outputs]
