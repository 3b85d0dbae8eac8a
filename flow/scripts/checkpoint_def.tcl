# DEF of a checkpoint

source flow/scripts/common.tcl
load_checkpoint
write_def $::env(OUT_DEF)
