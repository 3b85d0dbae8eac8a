# Route lookup top, scan shift

set period 40.0
set axi_period 40.0
set scan_enable 1
set reset_delay 20.0
source [file join [file dirname [info script]] rlu_top.sdc]

# Scan ports
# Time chain 2 on axi_clk, since it holds the axi_clk registers, and the
# other chains on clk
for {set chain 0} {$chain < 15} {incr chain} {
  set launch [expr {$chain == 2 ? $outside_axi : $outside}]
  set_input_delay {*}$launch -max 10.0 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$launch -min 0.0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$launch -max 10.0 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$launch -min 0.0 [get_ports "scan_out\[$chain\]"]
}
