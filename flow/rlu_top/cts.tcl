# Partition clock pins

# Bring each partition's registers to the mean clock arrival of the top's
# registers. The tree builder can hang one partition's clock pin on a
# shorter branch than the others, which flat timing then shows as skew
# between the levels
source flow/rlu_top/clock_balance.tcl
balance_partitions -placement
