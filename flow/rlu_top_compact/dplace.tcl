# Spare-cell islands, placed and tied as the partition's are
source flow/rlu_quad/dplace.tcl
