# Port-quad partition, scan shift

set period 40.0
set scan_enable 1
source [file join [file dirname [info script]] rlu_quad.sdc]

# Scan ports
set scan_in [get_ports {scan_in[*]}]
set scan_out [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max 10.0 $scan_in
set_input_delay {*}$outside -min 0.0 $scan_in
set_output_delay {*}$outside -max 10.0 $scan_out
set_output_delay {*}$outside -min 0.0 $scan_out
