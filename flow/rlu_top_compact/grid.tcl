# Top grid, as in the frozen top: Metal1 rails, TopMetal1 and TopMetal2
# straps, Metal5 straps over the lookup SRAMs
source flow/rlu_top/grid.tcl
