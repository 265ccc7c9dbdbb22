# Partition instance parameters

# Drop the partition's parameters from its instances, because they keep their
# defaults and OpenSTA reads no parameters on a black box instance.
setparam -unset LANES -unset DEPTH_LATENCY t:froct_part
