# Port-quad partition constraints

# Clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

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
# A timing view is written without the port drivers, because the top's own
# cells drive these pins and the view would otherwise count a buffer twice
if {![info exists timing_view]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# Budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Lookup request and grant
# The request keeps 1.392 ns inside the partition at either clock, because
# the arbiter's round trip to lkq_ready does not shrink with the period
set lookup_request [get_ports {lkq_valid lkq_id[*] lkq_tag[*]}]
set request_outside [format %.3f [expr {$period - 1.392}]]
set_output_delay {*}$outside -max $request_outside $lookup_request
set_output_delay {*}$outside -min 0.0 $lookup_request
set_input_delay {*}$outside -max 5.8 [get_ports lkq_ready]
set_input_delay {*}$outside -min 0.0 [get_ports lkq_ready]

# Lookup result
set lookup_result [get_ports {lkr_valid lkr_tag[*] lkr_port[*] lkr_status[*]}]
set_input_delay {*}$outside -max 5.0 $lookup_result
set_input_delay {*}$outside -min 0.0 $lookup_result

# Header interface
set header_in [get_ports {hdr_in_valid hdr_in_data[*] hdr_out_ready}]
set header_out [get_ports {hdr_in_ready hdr_out_valid hdr_out_data[*]}]
set_input_delay {*}$outside -max 4.5 $header_in
set_input_delay {*}$outside -min 0.0 $header_in
set_output_delay {*}$outside -max 4.0 $header_out
set_output_delay {*}$outside -min 0.0 $header_out

# Dequeue and discard
set dequeue_in [get_ports {deq_cmd_valid deq_cmd_queue[*] deq_done_valid deq_done_desc[*] dsc_credit}]
set dequeue_out [get_ports {deq_cmd_credit deq_rsp_valid deq_rsp_data[*] deq_stat_valid deq_stat_queue[*] deq_stat_nonempty dsc_valid dsc_data[*]}]
set_input_delay {*}$outside -max 6.0 $dequeue_in
set_input_delay {*}$outside -min 0.0 $dequeue_in
set_output_delay {*}$outside -max 6.0 $dequeue_out
set_output_delay {*}$outside -min 0.0 $dequeue_out

# Timebase, registers and reset
# The reset is the top's synchronized core reset, launched by a register of
# the top like the timebase and the register bus
set register_in [get_ports {tb_time[*] cfg_req_valid cfg_req_write cfg_req_addr[*] cfg_req_wdata[*] rst_n}]
set register_out [get_ports {cfg_rsp_valid cfg_rsp_rdata[*]}]
set_input_delay {*}$outside -max 5.0 $register_in
set_input_delay {*}$outside -min 0.0 $register_in
set_output_delay {*}$outside -max 5.0 $register_out
set_output_delay {*}$outside -min 0.0 $register_out
