# Route lookup top, function mode at 130 MHz

set grade_period 7.692
source [file join [file dirname [info script]] rlu_top.func.sdc]
