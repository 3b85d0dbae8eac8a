# Partition grid, as in the frozen partition: Metal1 rails, TopMetal1 straps
# and Metal5 straps over the SRAMs
source flow/rlu_quad/grid.tcl
