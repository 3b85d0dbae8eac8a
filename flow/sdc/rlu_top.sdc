# Route lookup top constraints

# Clocks
# axi_clk is clk divided by two outside, with coincident rising edges, so
# both are timed together as synchronous clocks
create_clock -name clk -period $period [get_ports clk]
create_clock -name axi_clk -period $axi_period [get_ports axi_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Mode
# Hold the scan enable for the mode, so that the scan flops time only the
# data input (function) or the chain input (shift) that the mode uses
set_case_analysis $scan_enable [get_ports scan_en]

# Hold test mode with the scan enable, since the tester sets both for shift
# and the SRAM enables and reset bypass follow it
set_case_analysis $scan_enable [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Resets
# Bound the asynchronous reset pins without a hold check, since each one is
# sampled by its own synchronizer (and reaches the registers directly only
# in test mode, where the tester holds it)
set resets [get_ports {rst_n axi_rst_n}]
set_max_delay $reset_delay -ignore_clock_latency -from $resets

# Drop hold on the reset pins, which no clock launches
set_false_path -hold -from $resets

# Budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Header interfaces, west
set header_in [get_ports {hdr*_in_valid hdr*_in_data[*] hdr*_out_ready}]
set header_out [get_ports {hdr*_in_ready hdr*_out_valid hdr*_out_data[*]}]
set_input_delay {*}$outside -max 3.4 $header_in
set_input_delay {*}$outside -min 0.0 $header_in
set_output_delay {*}$outside -max 3.4 $header_out
set_output_delay {*}$outside -min 0.0 $header_out

# Dequeue and discard interfaces, east
set dequeue_in [get_ports {deq*_cmd_valid deq*_cmd_queue[*] deq*_done_valid deq*_done_desc[*] dsc*_credit}]
set dequeue_out [get_ports {deq*_cmd_credit deq*_rsp_valid deq*_rsp_data[*] deq*_stat_valid deq*_stat_queue[*] deq*_stat_nonempty dsc*_valid dsc*_data[*]}]
set_input_delay {*}$outside -max 3.8 $dequeue_in
set_input_delay {*}$outside -min 0.0 $dequeue_in
set_output_delay {*}$outside -max 3.8 $dequeue_out
set_output_delay {*}$outside -min 0.0 $dequeue_out

# Packet buffer read bus, north in and south out
set read_bus_in [get_ports {rbus_in[*]}]
set read_bus_out [get_ports {rbus_out[*]}]
set_input_delay {*}$outside -max 4.3 $read_bus_in
set_input_delay {*}$outside -min 0.0 $read_bus_in
set_output_delay {*}$outside -max 4.3 $read_bus_out
set_output_delay {*}$outside -min 0.0 $read_bus_out

# AXI4-Lite register port on axi_clk, south-east
set outside_axi [at_mean_arrival axi_clk]
set axi_in [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_out [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay {*}$outside_axi -max 7.7 $axi_in
set_input_delay {*}$outside_axi -min 0.0 $axi_in
set_output_delay {*}$outside_axi -max 7.7 $axi_out
set_output_delay {*}$outside_axi -min 0.0 $axi_out
