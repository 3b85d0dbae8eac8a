# Abstract of the placed partition

source flow/scripts/common.tcl
load_checkpoint
file mkdir [file dirname $::env(OUT_LEF)]
write_abstract_lef -bloat_occupied_layers $::env(OUT_LEF)
