# Useful skew at the link SRAM's read-data registers, as in the frozen
# partition
source flow/rlu_quad/cts.tcl
