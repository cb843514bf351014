# ambr_slice functional mode

# Units: ps and fF, as the ASAP7 Liberty files give them.

# Core clock, 900 MHz
create_clock -name clk -period 1111 [get_ports clk]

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

# Scan held off
# The functional mode never shifts, so scan_en stays 0 at every clock-gate test pin and scan flop.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
# Every slice port meets a flop of the top in the spine, through its repeaters: a BUFx4 drives
# each input, and each output sees about 40 um of wire and a flop, 10 fF.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets count from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Top owns 65% of the cycle
# Each slice input and output gets 722 ps outside the slice, 65% of 1111 ps.
set slice_inputs [get_ports {rst_n scan_en scan_in[*] in_valid in_data[*] out_credit cfg_req_valid cfg_req_write cfg_req_addr[*] cfg_req_wdata[*] tick}]
set slice_outputs [get_ports {scan_out[*] in_credit out_valid out_data[*] cfg_rsp_valid cfg_rsp_rdata[*]}]
set_input_delay {*}$core -max 722 $slice_inputs
set_input_delay {*}$core -min 0 $slice_inputs
set_output_delay {*}$core -max 722 $slice_outputs
set_output_delay {*}$core -min 0 $slice_outputs
