# Antenna diodes at the partitions, as in the frozen top
source flow/rlu_top/groute.tcl
