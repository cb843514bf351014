# ambr_slice scan shift mode

# Units: ps and fF, as the ASAP7 Liberty files give them.

# Scan clock, 100 MHz
create_clock -name clk -period 10000 [get_ports clk]

# Uncertainty
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SRAM derate
# The SRAM macros have a typical timing view only, so they take 10% early and late.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets count from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Every port 3 ns outside
# scan_en is data here: it switches between capture and shift at the scan clock.
set slice_inputs [get_ports {rst_n scan_en scan_in[*] in_valid in_data[*] out_credit cfg_req_valid cfg_req_write cfg_req_addr[*] cfg_req_wdata[*] tick}]
set slice_outputs [get_ports {scan_out[*] in_credit out_valid out_data[*] cfg_rsp_valid cfg_rsp_rdata[*]}]
set_input_delay {*}$core -max 3000 $slice_inputs
set_input_delay {*}$core -min 0 $slice_inputs
set_output_delay {*}$core -max 3000 $slice_outputs
set_output_delay {*}$core -min 0 $slice_outputs
