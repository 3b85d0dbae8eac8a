# Spare-cell islands, as in the frozen partition
source flow/rlu_quad/dplace.tcl
