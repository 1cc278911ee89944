# the top's parasitics read again on their own, after the partitions': every net across a partition edge
# then ends at the partition pin, and its loads beyond the pin have no wire
read_spef $top_spef
