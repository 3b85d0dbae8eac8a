# Partition clock pins

# Bring each partition's registers to the mean clock arrival of the top's
# registers, with a short chain of delay cells in front of its pin
balance_partitions -placement
