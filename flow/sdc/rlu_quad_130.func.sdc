# Port-quad partition, function mode at 130 MHz

set grade_period 7.692
source [file join [file dirname [info script]] rlu_quad.func.sdc]
