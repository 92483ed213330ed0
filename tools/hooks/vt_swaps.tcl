# Threshold swaps by replace_cell: the router warns at each scan flop that
# it puts in, since the repairs may not choose scan flops (LPN-0157).
suppress_message LPN 157
