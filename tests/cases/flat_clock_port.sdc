# Top constraints whose port delays count from the clock port, not from the registers' mean

# Units: ps and fF, as the ASAP7 Liberty files give them.
create_clock -name clk -period 1111 [get_ports clk]
create_clock -name axi_clk -period 2222 -waveform {0 1111} [get_ports axi_clk]

# Packet-buffer write bus, against the clock port
set_input_delay -clock clk -max 610 [get_ports {pb_in[*]}]
set_input_delay -clock clk -min 0 [get_ports {pb_in[*]}]
