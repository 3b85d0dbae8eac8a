# Port-quad partition, function mode

# Core clock of 117.6 MHz, or of the speed grade whose constraints set
# grade_period before they read this file
if {[info exists grade_period]} {
  set period $grade_period
} else {
  set period 8.503
}
set scan_enable 0
source [file join [file dirname [info script]] rlu_quad.sdc]

# Scan ports
# The chain inputs reach only scan data pins, which scan_en=0 shuts, so
# their delay only keeps the ports constrained
set scan_in [get_ports {scan_in[*]}]
set scan_out [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max 4.0 $scan_in
set_input_delay {*}$outside -min 0.0 $scan_in
set_output_delay {*}$outside -max 4.0 $scan_out
set_output_delay {*}$outside -min 0.0 $scan_out

# Ignore the chain outputs in function, because they carry data only while
# scan_en shifts the chains
set_false_path -to $scan_out
