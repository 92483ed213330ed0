# Slew repair of the 1.2 GHz grade's change, with a spare buffer
# The new flop's output reaches the inverter of cluster 13, 48 um away, and
# its slew reached 170 ps at all three loads against 150 ps; the x4 buffer
# of the flop's own cluster drives that far load instead.
r14_net {r141_overrun_far}
r14_connect {spare_11_strong} A {r14_overrun_n}
r14_connect {spare_11_strong} Y {r141_overrun_far}
r14_connect {spare_13_inv0} A {r141_overrun_far}
