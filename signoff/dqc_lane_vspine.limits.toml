# Crewel-DQC lane partition of the vertical-spine floorplan: limits from the
# specification. The grade, corners, derates, slew limits, uncertainty, IR
# share, layers and memory power are the 1.067 GHz grade's; the lane is laid
# out anew in a landscape outline at the same utilization.
kind = "block"
kit = "asap7"
cells = 52000

[timing]
max_slew_ns = 0.150

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.937
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[limits]
ir_drop_pct = 0.8

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram_256x64 = 3.0
fakeram_256x128 = 5.0

# Outline at 53% utilization with spares, as the first floorplan's lane
[[goal]]
figure = "die_area_um2"
max = 15550
